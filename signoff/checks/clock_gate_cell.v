// Behavioural model of the kit's scan clock gate for Verilator
// read_liberty drops this cell because its Liberty gives the latch as a statetable, and the kit's own
// Verilog model needs timing checks that Verilator ignores, so we describe the latch here.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
