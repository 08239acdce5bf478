// Complex product a*b or a*conj(b) of 16-bit parts, three register stages
module xtc_complex_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test_en,
  input  logic        in_valid,
  input  logic        conj_b,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [32:0] out_re,
  output logic [32:0] out_im
);

  logic [2:0]         valid_pipe;
  logic               operand_clk;
  logic               product_clk;
  logic               sum_clk;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               conj_q;
  logic               conj_q2;
  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] re_im;
  logic signed [31:0] im_re;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[2];

  // operands
  xtc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (cg_test_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_re   <= a[15:0];
    a_im   <= a[31:16];
    b_re   <= b[15:0];
    b_im   <= b[31:16];
    conj_q <= conj_b;
  end

  // partial products
  xtc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_pipe[0]),
    .test_enable (cg_test_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    re_re   <= a_re * b_re;
    im_im   <= a_im * b_im;
    re_im   <= a_re * b_im;
    im_re   <= a_im * b_re;
    conj_q2 <= conj_q;
  end

  // real and imaginary sums
  always_comb begin
    if (conj_q2) begin
      sum_re = 33'(re_re) + 33'(im_im);
      sum_im = 33'(im_re) - 33'(re_im);
    end else begin
      sum_re = 33'(re_re) - 33'(im_im);
      sum_im = 33'(im_re) + 33'(re_im);
    end
  end

  xtc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_pipe[1]),
    .test_enable (cg_test_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    out_re <= sum_re;
    out_im <= sum_im;
  end

endmodule
