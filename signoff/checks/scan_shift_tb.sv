// Scan shift through the eight chains of the final netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int MAX_CYCLES = 65536;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         wr_valid = 1'b0;
  logic [3:0]   wr_bits = '0;
  logic         rd_valid = 1'b0;
  logic [7:0]   rd_sample0 = '0;
  logic [7:0]   rd_sample1 = '0;
  logic [127:0] pt_in = '0;
  logic         cs_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;

  logic         wr_ready;
  logic         rd_ready;
  logic [127:0] pt_out;
  logic         cs_valid;
  logic [9:0]   cs_sample0;
  logic [9:0]   cs_sample1;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_out;

  xtc dut (.*);

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  logic [7:0] stimulus [MAX_CYCLES];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  // One word a cycle. The response is taken at the falling edge, before the next word is applied,
  // so a chain of N flops returns word t at cycle t + N.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL scan-shift: bench needs +stimulus, +response and +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan-shift: %0d cycles asked, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      $fwrite(response, "%h\n", scan_out);
      scan_in = stimulus[t];
    end
    $fclose(response);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
