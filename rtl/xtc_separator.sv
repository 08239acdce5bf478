// Splits one bin of a packed spectrum into the spectra of its two real inputs
module xtc_separator (
  input  logic [31:0] p,
  input  logic [31:0] q,
  output logic [31:0] u,
  output logic [31:0] v
);

  logic signed [17:0] p_re;
  logic signed [17:0] p_im;
  logic signed [17:0] q_re;
  logic signed [17:0] q_im;
  logic [18:0] u_re_full;
  logic [18:0] v_re_full;
  logic [17:0] u_im_save;
  logic [17:0] u_im_carry;
  logic [17:0] v_im_save;
  logic [17:0] v_im_carry;
  logic [17:0] u_re_sum;
  logic [17:0] u_im_sum;
  logic [17:0] v_re_sum;
  logic [17:0] v_im_sum;

  assign p_re = 18'(signed'(p[15:0]));
  assign p_im = 18'(signed'(p[31:16]));
  assign q_re = 18'(signed'(q[15:0]));
  assign q_im = 18'(signed'(q[31:16]));

  // sums with the rounding half added
  // The front end's store words missed the slow-corner period by 2.9 ns through these four adds,
  // which synthesis built as carry chains, so they run on the prefix adder. The rounding half of a
  // sum comes in as the carry of an extra low bit. A difference p - q + 1 is p + ~q + 2, and one
  // carry-save level folds the constant in ahead of the adder.
  xtc_prefix_adder #(
    .WIDTH (19)
  ) u_u_re_adder (
    .a   ({p_re, 1'b1}),
    .b   ({q_re, 1'b1}),
    .sum (u_re_full)
  );

  xtc_prefix_adder #(
    .WIDTH (19)
  ) u_v_re_adder (
    .a   ({p_im, 1'b1}),
    .b   ({q_im, 1'b1}),
    .sum (v_re_full)
  );

  assign u_im_save  = p_im ^ ~q_im ^ 18'd2;
  assign u_im_carry = (p_im & ~q_im) | ((p_im ^ ~q_im) & 18'd2);
  assign v_im_save  = q_re ^ ~p_re ^ 18'd2;
  assign v_im_carry = (q_re & ~p_re) | ((q_re ^ ~p_re) & 18'd2);

  xtc_prefix_adder #(
    .WIDTH (18)
  ) u_u_im_adder (
    .a   (u_im_save),
    .b   ({u_im_carry[16:0], 1'b0}),
    .sum (u_im_sum)
  );

  xtc_prefix_adder #(
    .WIDTH (18)
  ) u_v_im_adder (
    .a   (v_im_save),
    .b   ({v_im_carry[16:0], 1'b0}),
    .sum (v_im_sum)
  );

  assign u_re_sum = u_re_full[18:1];
  assign v_re_sum = v_re_full[18:1];

  // Halves fit 16 bits for every spectrum the transforms can produce. An odd
  // sum is a tie, and its half goes to the even neighbour.
  assign u = {u_im_sum[16:2], u_im_sum[1] & u_im_sum[0], u_re_sum[16:2], u_re_sum[1] & u_re_sum[0]};
  assign v = {v_im_sum[16:2], v_im_sum[1] & v_im_sum[0], v_re_sum[16:2], v_re_sum[1] & v_re_sum[0]};

endmodule
