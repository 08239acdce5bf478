// Core side of the settings transfer from the ring
module xtc_settings_receiver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test_en,
  input  logic               transfer_request,
  input  xtc_pkg::settings_t transfer_data,
  output logic               transfer_acknowledge,
  output logic               set_valid,
  output xtc_pkg::settings_t set_data
);

  logic request_seen;
  logic capture;
  logic capture_clk;

  xtc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (transfer_request),
    .q     (request_seen)
  );

  // The acknowledge follows the synchronized request, so a new request is
  // seen exactly once, also when it is still high after a core reset.
  assign capture = request_seen && !transfer_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_acknowledge <= 1'b0;
      set_valid            <= 1'b0;
    end else begin
      transfer_acknowledge <= request_seen;
      set_valid            <= capture;
    end
  end

  // The ring holds its transfer register while the request is high, so the
  // data cross as qualified data without synchronizers.
  xtc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (cg_test_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    set_data <= transfer_data;
  end

endmodule
