// Queue heads, registered against selected
module fifo_head_check #(
  parameter int WIDTH    = 3,
  parameter int PTR_BITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop
);

  logic [WIDTH-1:0]  select_head;
  logic [WIDTH-1:0]  register_head;
  logic [PTR_BITS:0] select_count;
  logic [PTR_BITS:0] register_count;
  logic              pop_allowed;
  logic              push_allowed;

  // The users never pop an empty queue or push a full one without popping. An
  // entry that was never written differs between the two copies, so a pop of
  // an empty queue would expose it.
  assign pop_allowed  = pop & (select_count != '0);
  assign push_allowed = push & ((select_count != (PTR_BITS+1)'(1 << PTR_BITS)) | pop_allowed);

  xtc_fifo #(
    .WIDTH         (WIDTH),
    .PTR_BITS      (PTR_BITS),
    .REGISTER_HEAD (1'b0)
  ) u_select (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (1'b0),
    .flush      (flush),
    .push       (push_allowed),
    .push_data  (push_data),
    .pop        (pop_allowed),
    .head       (select_head),
    .count      (select_count)
  );

  xtc_fifo #(
    .WIDTH         (WIDTH),
    .PTR_BITS      (PTR_BITS),
    .REGISTER_HEAD (1'b1)
  ) u_register (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (1'b0),
    .flush      (flush),
    .push       (push_allowed),
    .push_data  (push_data),
    .pop        (pop_allowed),
    .head       (register_head),
    .count      (register_count)
  );

  initial assume (!rst_n);

  always @(*) begin
    if (rst_n) begin
      assert (select_count == register_count);
      assert ((select_count == '0) || (select_head == register_head));
    end
  end

endmodule
