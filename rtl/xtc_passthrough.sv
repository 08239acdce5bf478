// One register stage on the sample bus to the detector
module xtc_passthrough (
  input  logic         clk,
  input  logic [127:0] pt_in,
  output logic [127:0] pt_out
);

  // No reset and no enable, so the bus keeps moving through a core reset.
  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end

endmodule
