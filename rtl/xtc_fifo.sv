// Small first-in first-out queue, one clock-gated register per entry
module xtc_fifo #(
  parameter int WIDTH         = 16,
  parameter int PTR_BITS      = 1,
  parameter bit REGISTER_HEAD = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cg_test_en,
  input  logic                flush,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head,
  output logic [PTR_BITS:0]   count
);

  localparam int DEPTH = 1 << PTR_BITS;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [WIDTH-1:0]    entry [DEPTH];

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == i[PTR_BITS-1:0])),
      .test_enable (cg_test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // head
  // With REGISTER_HEAD the head comes from a register that is loaded with the
  // entry that read_ptr will point at, so the entry multiplexer and the wide
  // fanout of read_ptr are off the paths behind head. Whenever count is
  // nonzero it holds the same value as entry[read_ptr].
  if (REGISTER_HEAD) begin : g_head_register
    logic [PTR_BITS-1:0] next_read_ptr;
    logic [WIDTH-1:0]    next_head;
    logic                head_clk;
    logic [WIDTH-1:0]    head_q;

    assign next_read_ptr = flush ? '0 : read_ptr + {{(PTR_BITS-1){1'b0}}, pop};
    assign next_head     = (push && (write_ptr == next_read_ptr)) ? push_data : entry[next_read_ptr];

    xtc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (push | pop | flush),
      .test_enable (cg_test_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= next_head;
    end

    assign head = head_q;
  end else begin : g_head_select
    assign head = entry[read_ptr];
  end

endmodule
