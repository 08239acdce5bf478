// Radix-2 butterfly: (a + wb)/2 and (a - wb)/2 with one rounding and saturation.
// We form the product with three multiplications, k1 = wr(br + bi), k2 = br(wi - wr)
// and k3 = bi(wr + wi), so that pr = k1 - k3 and pi = k1 + k2. The first stage Booth
// codes them and registers pr and pi as carry-save pairs, the second stage finishes
// them with prefix adders, and the outputs add a + 1 to the upper part of p before
// rounding and saturation.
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

  // product trees
  logic [15:0] coded [3];
  logic [16:0] multiplicand [3];
  logic [2:0]  negate;

  logic [31:0] product_sum [3];
  logic [31:0] product_carry [3];

  logic [63:0] re_rows;
  logic [63:0] im_rows;
  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;
  logic [16:0] a_re_next;
  logic [16:0] a_im_next;
  logic [16:0] a_re_plus;
  logic [16:0] a_im_plus;

  logic [31:0] re_product;
  logic [31:0] im_product;
  logic [16:0] re_upper;
  logic [16:0] im_upper;
  logic        re_rest_nonzero;
  logic        im_rest_nonzero;
  logic [16:0] a_re_late;
  logic [16:0] a_im_late;

  logic [18:0] sum_re_full;
  logic [18:0] sum_im_full;
  logic [18:0] diff_re_full;
  logic [18:0] diff_im_full;

  logic product_clk;
  logic sum_clk;

  // Booth operands
  assign coded[0]        = twiddle[15:0];
  assign multiplicand[0] = b_sum;
  assign negate[0]       = 1'b0;
  assign coded[1]        = b[15:0];
  assign multiplicand[1] = twiddle[32:16];
  assign negate[1]       = 1'b0;
  assign coded[2]        = b[31:16];
  assign multiplicand[2] = twiddle[49:33];
  assign negate[2]       = 1'b1;

  // Rows are 32 bits wide and carries out of bit 31 are dropped. This is exact
  // because no twiddle part exceeds 32767, which keeps pr and pi below 2^31.
  // The digits of k3 are negated, so the tree gives -k3 directly. The +1 that
  // completes each negation goes into the empty low bits of the next row, and
  // the last one into a row of its own.
  for (genvar product = 0; product < 3; product++) begin : g_product
    logic [16:0] window_bits;
    logic [7:0]  negative;
    logic [8:0][31:0] rows;

    assign window_bits = {coded[product], 1'b0};

    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
      logic [31:0] selected;

      assign negative[digit] = window_bits[2*digit+2] ^ negate[product];
      assign selected        = booth_select(window_bits[2*digit+2:2*digit], multiplicand[product]) ^ {32{negative[digit]}};

      if (digit == 0) begin : g_first
        assign rows[digit] = selected;
      end else begin : g_next
        assign rows[digit] = (selected << (2 * digit)) | (32'(negative[digit-1]) << (2 * digit - 2));
      end
    end

    assign rows[8] = 32'(negative[7]) << 14;

    assign {product_carry[product], product_sum[product]} = compress_nine(rows);
  end

  // pr = k1 - k3, pi = k1 + k2
  assign re_rows = compress_four(product_sum[0], product_carry[0], product_sum[2], product_carry[2]);
  assign im_rows = compress_four(product_sum[0], product_carry[0], product_sum[1], product_carry[1]);

  assign a_re_next = 17'(signed'(a[15:0])) + 17'sd1;
  assign a_im_next = 17'(signed'(a[31:16])) + 17'sd1;

  xtc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_en),
    .test_enable (cg_test_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    re_carry  <= re_rows[63:32];
    re_sum    <= re_rows[31:0];
    im_carry  <= im_rows[63:32];
    im_sum    <= im_rows[31:0];
    a_re_plus <= a_re_next;
    a_im_plus <= a_im_next;
  end

  // final product adds
  xtc_prefix_adder #(
    .WIDTH (32)
  ) u_re_adder (
    .a   (re_sum),
    .b   (re_carry),
    .sum (re_product)
  );

  xtc_prefix_adder #(
    .WIDTH (32)
  ) u_im_adder (
    .a   (im_sum),
    .b   (im_carry),
    .sum (im_product)
  );

  xtc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_en),
    .test_enable (cg_test_en),
    .gated_clk   (sum_clk)
  );

  // Only bits 31:15 of p reach the adds with a + 1, because 32768*(a + 1) has no
  // lower bits. The lower 15 bits matter only through the tie check.
  always_ff @(posedge sum_clk) begin
    re_upper        <= re_product[31:15];
    re_rest_nonzero <= re_product[14:0] != 15'd0;
    im_upper        <= im_product[31:15];
    im_rest_nonzero <= im_product[14:0] != 15'd0;
    a_re_late       <= a_re_plus;
    a_im_late       <= a_im_plus;
  end

  // Bits 18:1 of each adder are bits 32:15 of 32768*(a + 1) +/- p, and bit 0
  // is a carry input. For a - p it carries the +1 of the negation, which
  // reaches bit 15 only when the lower 15 bits of p are zero.
  xtc_prefix_adder #(
    .WIDTH (19)
  ) u_sum_re_adder (
    .a   ({a_re_late[16], a_re_late, 1'b0}),
    .b   ({re_upper[16], re_upper, 1'b0}),
    .sum (sum_re_full)
  );

  xtc_prefix_adder #(
    .WIDTH (19)
  ) u_sum_im_adder (
    .a   ({a_im_late[16], a_im_late, 1'b0}),
    .b   ({im_upper[16], im_upper, 1'b0}),
    .sum (sum_im_full)
  );

  xtc_prefix_adder #(
    .WIDTH (19)
  ) u_diff_re_adder (
    .a   ({a_re_late[16], a_re_late, 1'b1}),
    .b   ({~re_upper[16], ~re_upper, ~re_rest_nonzero}),
    .sum (diff_re_full)
  );

  xtc_prefix_adder #(
    .WIDTH (19)
  ) u_diff_im_adder (
    .a   ({a_im_late[16], a_im_late, 1'b1}),
    .b   ({~im_upper[16], ~im_upper, ~im_rest_nonzero}),
    .sum (diff_im_full)
  );

  // round, then saturate
  assign sum[15:0]         = saturate(round_even(sum_re_full[18:1], re_rest_nonzero));
  assign sum[31:16]        = saturate(round_even(sum_im_full[18:1], im_rest_nonzero));
  assign difference[15:0]  = saturate(round_even(diff_re_full[18:1], re_rest_nonzero));
  assign difference[31:16] = saturate(round_even(diff_im_full[18:1], im_rest_nonzero));

  // The half is already added, so a tie leaves the dropped bits all zero, and
  // it goes to the even result to keep the transforms free of bias.
  function automatic logic [16:0] round_even(input logic [17:0] upper, input logic rest_nonzero);
    return {upper[17:2], upper[1] & (upper[0] | rest_nonzero)};
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end else if (value[16]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // radix-4 Booth digit times the multiplicand, before negation
  function automatic logic [31:0] booth_select(input logic [2:0] window, input logic [16:0] value);
    logic        one;
    logic        two;
    logic [31:0] extended;

    one      = window[1] ^ window[0];
    two      = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    extended = {{15{value[16]}}, value};
    return ({32{one}} & extended) | ({32{two}} & {extended[30:0], 1'b0});
  endfunction

  // full adders across a row, carries returned in the upper half
  function automatic logic [63:0] carry_save(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] carry;

    carry = (x & y) | (x & z) | (y & z);
    return {carry[30:0], 1'b0, x ^ y ^ z};
  endfunction

  // nine rows to two in four levels
  function automatic logic [63:0] compress_nine(input logic [8:0][31:0] rows);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [63:0] fourth;
    logic [63:0] fifth;
    logic [63:0] sixth;

    first  = carry_save(rows[0], rows[1], rows[2]);
    second = carry_save(rows[3], rows[4], rows[5]);
    third  = carry_save(rows[6], rows[7], rows[8]);
    fourth = carry_save(first[31:0], first[63:32], second[31:0]);
    fifth  = carry_save(second[63:32], third[31:0], third[63:32]);
    sixth  = carry_save(fourth[31:0], fourth[63:32], fifth[31:0]);
    return carry_save(sixth[31:0], sixth[63:32], fifth[63:32]);
  endfunction

  // two carry-save pairs to one
  function automatic logic [63:0] compress_four(input logic [31:0] first_sum, input logic [31:0] first_carry, input logic [31:0] second_sum, input logic [31:0] second_carry);
    logic [63:0] partial;

    partial = carry_save(first_sum, first_carry, second_sum);
    return carry_save(partial[31:0], partial[63:32], second_carry);
  endfunction

endmodule
