// Register ring node with its settings and status crossings to the core
module xtc_ring (
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               ring_in_valid,
  input  logic [7:0]         ring_in_data,
  output logic               ring_out_valid,
  output logic [7:0]         ring_out_data,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test_en,
  output logic               set_valid,
  output xtc_pkg::settings_t set_data,
  input  logic               set_request,
  input  xtc_pkg::status_t   status
);

  logic               transfer_request;
  logic               transfer_acknowledge;
  xtc_pkg::settings_t transfer_data;

  // ring_clk domain
  xtc_ring_node u_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .cg_test_en           (cg_test_en),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .transfer_request     (transfer_request),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .set_request          (set_request),
    .status               (status)
  );

  // clk domain
  xtc_settings_receiver u_receiver (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cg_test_en           (cg_test_en),
    .transfer_request     (transfer_request),
    .transfer_data        (transfer_data),
    .transfer_acknowledge (transfer_acknowledge),
    .set_valid            (set_valid),
    .set_data             (set_data)
  );

endmodule
