// Reset synchronizer for assertion and release
module xtc_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // The raw reset is plain data here, so both edges of the synchronized
  // reset fall on clk edges. This needs clk running while reset is asserted.
  always_ff @(posedge clk) begin
    stage1 <= raw_reset_n;
    stage2 <= stage1;
  end

  // held released in test mode
  assign reset_n = stage2 | test_mode;

endmodule
