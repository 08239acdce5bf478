// Butterfly read crossbar from the bank capture registers to the operand registers.
// Each port picks one bank of the read pair (even or odd), then the low word w and its
// partner are routed to the butterfly operands. Set 0 feeds the low points (or word w
// in the distance-1 stage) and set 1 the high points (or word w^1). The sum of the
// parts of b is formed here for the three-multiplication product.
module xtc_read_crossbar (
  input  logic        clk,
  input  logic        cg_test_en,
  input  logic [63:0] bank_rdata [8],
  input  logic        select_valid,
  input  logic [1:0]  select_pair,
  input  logic        select_low_odd,
  input  logic        select_distance1,
  input  logic        select_zero_tail,
  input  logic        select_inverse,
  input  logic [4:0]  select_twiddle0,
  input  logic [4:0]  select_twiddle1,
  output logic [31:0] set0_a,
  output logic [31:0] set0_b,
  output logic [16:0] set0_b_sum,
  output logic [49:0] set0_twiddle,
  output logic [31:0] set1_a,
  output logic [31:0] set1_b,
  output logic [16:0] set1_b_sum,
  output logic [49:0] set1_twiddle
);

  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [31:0] low_upper;
  logic [31:0] high_upper;
  logic [31:0] b0;
  logic [31:0] b1;
  logic [49:0] twiddle0;
  logic [49:0] twiddle1;
  logic        operand_clk;

  // bank ports
  always_comb begin
    case (select_pair)
      2'd0: even_word = bank_rdata[0];
      2'd1: even_word = bank_rdata[2];
      2'd2: even_word = bank_rdata[4];
      default: even_word = bank_rdata[6];
    endcase
  end

  always_comb begin
    case (select_pair)
      2'd0: odd_word = bank_rdata[1];
      2'd1: odd_word = bank_rdata[3];
      2'd2: odd_word = bank_rdata[5];
      default: odd_word = bank_rdata[7];
    endcase
  end

  assign low_word  = select_low_odd ? odd_word : even_word;
  assign high_word = select_low_odd ? even_word : odd_word;

  // odd input positions read as zero in the zero-tail stage
  assign low_upper  = select_zero_tail ? 32'h0 : low_word[63:32];
  assign high_upper = select_zero_tail ? 32'h0 : high_word[63:32];

  assign b0 = select_distance1 ? low_upper : high_word[31:0];
  assign b1 = high_upper;

  xtc_twiddle_rom u_twiddle0 (
    .inverse (select_inverse),
    .index   (select_twiddle0),
    .twiddle (twiddle0)
  );

  xtc_twiddle_rom u_twiddle1 (
    .inverse (select_inverse),
    .index   (select_twiddle1),
    .twiddle (twiddle1)
  );

  // operand registers
  xtc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (cg_test_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    set0_a       <= low_word[31:0];
    set0_b       <= b0;
    set0_b_sum   <= 17'(signed'(b0[15:0])) + 17'(signed'(b0[31:16]));
    set0_twiddle <= twiddle0;
    set1_a       <= select_distance1 ? high_word[31:0] : low_upper;
    set1_b       <= b1;
    set1_b_sum   <= 17'(signed'(b1[15:0])) + 17'(signed'(b1[31:16]));
    set1_twiddle <= twiddle1;
  end

endmodule
