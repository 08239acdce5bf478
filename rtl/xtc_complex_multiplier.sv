// Complex product a*b or a*conj(b) of 16-bit parts with three real products,
// three register stages. We use k1 = a_re (b_re + b_im'), k2 = b_im (a_re +
// a_im) and k3 = b_re (a_im - a_re), so that re = k1 -/+ k2 and im = k1 + k3.
// The conjugate only flips the sign of b_im in k1 and of k2 in re, which
// keeps every Booth factor at 16 bits and every sum at 17.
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

  logic signed [15:0] a_re_in;
  logic signed [15:0] a_im_in;
  logic signed [15:0] b_re_in;
  logic signed [15:0] b_im_in;

  logic [15:0]        factor [3];
  logic [16:0]        sum    [3];
  logic               conj_q;
  logic [32:0]        sum_row   [3];
  logic [32:0]        carry_row [3];
  logic [32:0]        sum_q     [3];
  logic [32:0]        carry_q   [3];
  logic               conj_q2;

  logic [32:0]        minus_row [2];
  logic [32:0]        re_level1 [2];
  logic [32:0]        re_level2 [2];
  logic [32:0]        im_level1 [2];
  logic [32:0]        im_level2 [2];
  logic [32:0]        re_sum;
  logic [32:0]        im_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[2];

  // factors and pre-sums
  assign a_re_in = a[15:0];
  assign a_im_in = a[31:16];
  assign b_re_in = b[15:0];
  assign b_im_in = b[31:16];

  xtc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (cg_test_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    factor[0] <= a_re_in;
    factor[1] <= b_im_in;
    factor[2] <= b_re_in;
    sum[0]    <= conj_b ? (17'(b_re_in) - 17'(b_im_in)) : (17'(b_re_in) + 17'(b_im_in));
    sum[1]    <= 17'(a_re_in) + 17'(a_im_in);
    sum[2]    <= 17'(a_im_in) - 17'(a_re_in);
    conj_q    <= conj_b;
  end

  // partial products in carry-save form
  for (genvar i = 0; i < 3; i++) begin : g_product
    xtc_booth_multiplier u_booth (
      .multiplier   (factor[i]),
      .multiplicand (sum[i]),
      .sum_row      (sum_row[i]),
      .carry_row    (carry_row[i])
    );
  end

  xtc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_pipe[0]),
    .test_enable (cg_test_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    sum_q   <= sum_row;
    carry_q <= carry_row;
    conj_q2 <= conj_q;
  end

  // re = k1 - k2, or k1 + k2 for the conjugate. The two's complement of k2
  // needs +2 for its two rows, which goes into the free low carry bits.
  assign minus_row[0] = conj_q2 ? sum_q[1] : ~sum_q[1];
  assign minus_row[1] = conj_q2 ? carry_q[1] : ~carry_q[1];

  assign re_level1[0] = sum_q[0] ^ carry_q[0] ^ minus_row[0];
  assign re_level1[1] = {(sum_q[0][31:0] & carry_q[0][31:0]) | (sum_q[0][31:0] & minus_row[0][31:0]) | (carry_q[0][31:0] & minus_row[0][31:0]), ~conj_q2};
  assign re_level2[0] = re_level1[0] ^ re_level1[1] ^ minus_row[1];
  assign re_level2[1] = {(re_level1[0][31:0] & re_level1[1][31:0]) | (re_level1[0][31:0] & minus_row[1][31:0]) | (re_level1[1][31:0] & minus_row[1][31:0]), ~conj_q2};

  // im = k1 + k3
  assign im_level1[0] = sum_q[0] ^ carry_q[0] ^ sum_q[2];
  assign im_level1[1] = {(sum_q[0][31:0] & carry_q[0][31:0]) | (sum_q[0][31:0] & sum_q[2][31:0]) | (carry_q[0][31:0] & sum_q[2][31:0]), 1'b0};
  assign im_level2[0] = im_level1[0] ^ im_level1[1] ^ carry_q[2];
  assign im_level2[1] = {(im_level1[0][31:0] & im_level1[1][31:0]) | (im_level1[0][31:0] & carry_q[2][31:0]) | (im_level1[1][31:0] & carry_q[2][31:0]), 1'b0};

  xtc_prefix_adder #(
    .WIDTH (33)
  ) u_re_add (
    .a   (re_level2[0]),
    .b   (re_level2[1]),
    .sum (re_sum)
  );

  xtc_prefix_adder #(
    .WIDTH (33)
  ) u_im_add (
    .a   (im_level2[0]),
    .b   (im_level2[1]),
    .sum (im_sum)
  );

  xtc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_pipe[1]),
    .test_enable (cg_test_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    out_re <= re_sum;
    out_im <= im_sum;
  end

endmodule
