// Inbound valid/ready port with pin registers, registered ready and two skid entries
module xtc_skid_buffer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cg_test_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  input  logic             allow,
  input  logic             flush,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic [1:0]       held
);

  logic             port_valid;
  logic             arrived;
  logic [WIDTH-1:0] port_data;
  logic             ready_shown;
  logic             fifo_push;
  logic             fifo_pop;
  logic             fifo_empty;
  logic [WIDTH-1:0] fifo_head;
  logic [1:0]       fifo_count;
  logic [1:0]       count_next;

  // pin registers
  // The pins are captured on every cycle with no logic in front. An item is
  // accepted when the captured valid meets the ready that was shown with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid  <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      port_valid  <= in_valid;
      ready_shown <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  assign arrived = port_valid & ready_shown;

  // skid entries, bypassed when empty
  assign fifo_empty = (fifo_count == 2'd0);
  assign fifo_pop   = out_take & ~fifo_empty;
  assign fifo_push  = arrived & ~flush & ~(out_take & fifo_empty);

  xtc_fifo #(
    .WIDTH    (WIDTH),
    .PTR_BITS (1)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .flush      (flush),
    .push       (fifo_push),
    .push_data  (port_data),
    .pop        (fifo_pop),
    .head       (fifo_head),
    .count      (fifo_count)
  );

  assign out_valid = ~fifo_empty | arrived;
  assign out_data  = fifo_empty ? port_data : fifo_head;
  assign held      = fifo_count + {1'b0, arrived};

  // registered ready
  // The item shown with the current ready and the one shown with the next
  // ready may both still need an entry, so we count both against the two.
  always_comb begin
    count_next = fifo_count;
    if (flush) begin
      count_next = 2'd0;
    end else if (fifo_push && !fifo_pop) begin
      count_next = fifo_count + 2'd1;
    end else if (fifo_pop && !fifo_push) begin
      count_next = fifo_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow & ~flush & ((count_next == 2'd0) | ((count_next == 2'd1) & ~in_ready));
    end
  end

endmodule
