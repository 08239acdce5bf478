// Splits one bin of a packed spectrum into the spectra of its two real inputs
module xtc_separator (
  input  logic [31:0] p,
  input  logic [31:0] q,
  output logic [31:0] u,
  output logic [31:0] v
);

  logic signed [15:0] p_re;
  logic signed [15:0] p_im;
  logic signed [15:0] q_re;
  logic signed [15:0] q_im;
  logic signed [17:0] u_re_sum;
  logic signed [17:0] u_im_sum;
  logic signed [17:0] v_re_sum;
  logic signed [17:0] v_im_sum;

  assign p_re = p[15:0];
  assign p_im = p[31:16];
  assign q_re = q[15:0];
  assign q_im = q[31:16];

  // sums with the rounding half added
  assign u_re_sum = 18'(p_re) + 18'(q_re) + 18'sd1;
  assign u_im_sum = 18'(p_im) - 18'(q_im) + 18'sd1;
  assign v_re_sum = 18'(p_im) + 18'(q_im) + 18'sd1;
  assign v_im_sum = 18'(q_re) - 18'(p_re) + 18'sd1;

  // Halves fit 16 bits for every spectrum the transforms can produce. An odd
  // sum is a tie, and its half goes to the even neighbour.
  assign u = {u_im_sum[16:2], u_im_sum[1] & u_im_sum[0], u_re_sum[16:2], u_re_sum[1] & u_re_sum[0]};
  assign v = {v_im_sum[16:2], v_im_sum[1] & v_im_sum[0], v_re_sum[16:2], v_re_sum[1] & v_re_sum[0]};

endmodule
