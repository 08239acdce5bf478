// Packs bin k of two real-input spectra into one point, or the point 64-k
module xtc_bin_pack (
  input  logic [55:0] result,
  input  logic        mirror,
  output logic [31:0] point
);

  logic signed [13:0] u_re;
  logic signed [13:0] u_im;
  logic signed [13:0] v_re;
  logic signed [13:0] v_im;
  logic signed [15:0] point_re;
  logic signed [15:0] point_im;

  assign u_re = result[13:0];
  assign u_im = result[27:14];
  assign v_re = result[41:28];
  assign v_im = result[55:42];

  // P(k) = U + jV, P(64-k) = conj(U) + j conj(V)
  always_comb begin
    if (mirror) begin
      point_re = 16'(u_re) + 16'(v_im);
      point_im = 16'(v_re) - 16'(u_im);
    end else begin
      point_re = 16'(u_re) - 16'(v_im);
      point_im = 16'(u_im) + 16'(v_re);
    end
  end

  assign point = {point_im, point_re};

endmodule
