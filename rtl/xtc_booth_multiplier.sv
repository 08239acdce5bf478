// Signed 16 x 17 product as a carry-save pair, by radix-4 Booth digits
module xtc_booth_multiplier (
  input  logic [15:0] multiplier,
  input  logic [16:0] multiplicand,
  output logic [32:0] sum_row,
  output logic [32:0] carry_row
);

  // Each partial product keeps 17 bits and an inverted sign bit. The sum of
  // the sign corrections is the constant row, together with the last digit's
  // negate bit, so no partial product is sign-extended.
  localparam logic [32:0] SIGN_CORRECTION = 33'h1_5556_0000;

  logic [16:0] digit_bits [8];
  logic [7:0]  negate;
  logic [7:0]  single;
  logic [7:0]  double;
  logic [17:0] magnitude [8];
  logic [17:0] partial [8];
  logic [32:0] row [9];
  logic [32:0] level1 [6];
  logic [32:0] level2 [4];
  logic [32:0] level3 [3];
  logic [32:0] level4 [2];

  // digits and partial products
  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic [2:0] window;

    if (i == 0) begin : g_first
      assign window = {multiplier[1:0], 1'b0};
    end else begin : g_next
      assign window = multiplier[2*i+1:2*i-1];
    end

    assign negate[i] = window[2];
    assign single[i] = window[1] ^ window[0];
    assign double[i] = (window == 3'b100) | (window == 3'b011);

    always_comb begin
      if (single[i]) begin
        magnitude[i] = {multiplicand[16], multiplicand};
      end else if (double[i]) begin
        magnitude[i] = {multiplicand, 1'b0};
      end else begin
        magnitude[i] = '0;
      end
    end

    assign partial[i] = magnitude[i] ^ {18{negate[i]}};
  end

  // rows, each negate bit placed in the gap below the next row
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = 33'({~partial[i][17], partial[i][16:0]}) << (2 * i);
      if (i > 0) begin
        row[i][2*i-2] = negate[i-1];
      end
    end
    row[8]     = SIGN_CORRECTION;
    row[8][14] = negate[7];
  end

  // carry-save reduction, nine rows to two
  for (genvar g = 0; g < 3; g++) begin : g_level1
    assign level1[2*g]   = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
    assign level1[2*g+1] = ((row[3*g] & row[3*g+1]) | (row[3*g] & row[3*g+2]) | (row[3*g+1] & row[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : g_level2
    assign level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
    assign level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
  end

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
  assign level3[2] = level2[3];

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;

  assign sum_row   = level4[0];
  assign carry_row = level4[1];

endmodule
