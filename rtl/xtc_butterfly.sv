// Radix-2 butterfly: (a + wb)/2 and (a - wb)/2 with one rounding and saturation.
// The complex product uses three multiplications, k1 = wr(br + bi), k2 = br(wi - wr)
// and k3 = bi(wr + wi), so pr = k1 - k3 and pi = k1 + k2 exactly. The first stage
// registers each product as three short products, with the twiddle-side operand cut
// at bits 6 and 12. The second stage forms the low 12-bit part of pr and pi, and the
// high part with 128*a and the rounding constant already added or subtracted, so the
// outputs need one add of the two parts before bits 33:16 are kept, rounded to even
// on a tie and saturated.
module xtc_butterfly (
  input  logic        clk,
  input  logic        cg_test_en,
  input  logic        product_en,
  input  logic        sum_en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [16:0] b_sum,
  input  logic [49:0] twiddle,
  output logic [31:0] sum,
  output logic [31:0] difference
);

  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] b_re_im;
  logic signed [3:0]  w_re_high;
  logic signed [6:0]  w_re_middle;
  logic signed [6:0]  w_re_low;
  logic signed [4:0]  w_diff_high;
  logic signed [6:0]  w_diff_middle;
  logic signed [6:0]  w_diff_low;
  logic signed [4:0]  w_sum_high;
  logic signed [6:0]  w_sum_middle;
  logic signed [6:0]  w_sum_low;

  logic signed [20:0] k1_high;
  logic signed [23:0] k1_middle;
  logic signed [23:0] k1_low;
  logic signed [20:0] k2_high;
  logic signed [22:0] k2_middle;
  logic signed [22:0] k2_low;
  logic signed [20:0] k3_high;
  logic signed [22:0] k3_middle;
  logic signed [22:0] k3_low;
  logic [31:0]        a_product;

  logic signed [21:0] a_re_scaled;
  logic signed [21:0] a_im_scaled;
  logic signed [21:0] sum_re_high;
  logic signed [21:0] sum_im_high;
  logic signed [21:0] diff_re_high;
  logic signed [21:0] diff_im_high;
  logic signed [31:0] re_low;
  logic signed [31:0] im_low;

  logic signed [33:0] sum_re_full;
  logic signed [33:0] sum_im_full;
  logic signed [33:0] diff_re_full;
  logic signed [33:0] diff_im_full;

  logic product_clk;
  logic sum_clk;

  // short products
  assign b_re          = b[15:0];
  assign b_im          = b[31:16];
  assign b_re_im       = b_sum;
  assign w_re_high     = twiddle[15:12];
  assign w_re_middle   = {1'b0, twiddle[11:6]};
  assign w_re_low      = {1'b0, twiddle[5:0]};
  assign w_diff_high   = twiddle[32:28];
  assign w_diff_middle = {1'b0, twiddle[27:22]};
  assign w_diff_low    = {1'b0, twiddle[21:16]};
  assign w_sum_high    = twiddle[49:45];
  assign w_sum_middle  = {1'b0, twiddle[44:39]};
  assign w_sum_low     = {1'b0, twiddle[38:33]};

  xtc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_en),
    .test_enable (cg_test_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    k1_high   <= b_re_im * w_re_high;
    k1_middle <= b_re_im * w_re_middle;
    k1_low    <= b_re_im * w_re_low;
    k2_high   <= b_re * w_diff_high;
    k2_middle <= b_re * w_diff_middle;
    k2_low    <= b_re * w_diff_low;
    k3_high   <= b_im * w_sum_high;
    k3_middle <= b_im * w_sum_middle;
    k3_low    <= b_im * w_sum_low;
    a_product <= a;
  end

  // parts of 32768*a + 32768 +/- p, split at bit 12
  assign a_re_scaled = (22'(signed'(a_product[15:0])) <<< 3) + 22'sd8;
  assign a_im_scaled = (22'(signed'(a_product[31:16])) <<< 3) + 22'sd8;

  xtc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_en),
    .test_enable (cg_test_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re_high  <= a_re_scaled + k1_high - k3_high;
    diff_re_high <= a_re_scaled - k1_high + k3_high;
    sum_im_high  <= a_im_scaled + k1_high + k2_high;
    diff_im_high <= a_im_scaled - k1_high - k2_high;
    re_low       <= (32'(k1_middle) <<< 6) + 32'(k1_low) - (32'(k3_middle) <<< 6) - 32'(k3_low);
    im_low       <= (32'(k1_middle) <<< 6) + 32'(k1_low) + (32'(k2_middle) <<< 6) + 32'(k2_low);
  end

  // join the halves, then saturate
  assign sum_re_full  = (34'(sum_re_high) <<< 12) + 34'(re_low);
  assign sum_im_full  = (34'(sum_im_high) <<< 12) + 34'(im_low);
  assign diff_re_full = (34'(diff_re_high) <<< 12) - 34'(re_low);
  assign diff_im_full = (34'(diff_im_high) <<< 12) - 34'(im_low);

  assign sum[15:0]         = saturate(round_even(sum_re_full));
  assign sum[31:16]        = saturate(round_even(sum_im_full));
  assign difference[15:0]  = saturate(round_even(diff_re_full));
  assign difference[31:16] = saturate(round_even(diff_im_full));

  // The half is already added, so a tie leaves the dropped bits all zero, and
  // it goes to the even result to keep the transforms free of bias.
  function automatic logic signed [17:0] round_even(input logic signed [33:0] value);
    return {value[33:17], value[16] & (value[15:0] != 16'd0)};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
