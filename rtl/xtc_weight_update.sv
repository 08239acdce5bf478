// Weight update W + G' * 2^shift with 32-bit saturation, one part pair per word
module xtc_weight_update (
  input  logic        clk,
  input  logic        cg_test_en,
  input  logic        load,
  input  logic [31:0] gradient,
  input  logic [4:0]  shift,
  input  logic [63:0] weight,
  output logic [63:0] result
);

  // The step clamp keeps the shift at or below 31 - STEP_MIN, so the shifted
  // gradient fits this width.
  localparam int STEP_BITS = 16 + 31 - xtc_pkg::STEP_MIN;

  logic                       step_clk;
  logic signed [STEP_BITS-1:0] step_re;
  logic signed [STEP_BITS-1:0] step_im;
  logic [32:0]                 sum_re;
  logic [32:0]                 sum_im;

  // The step shift is taken one cycle ahead, so the cycle from the weight
  // capture register to the write-data register holds only the add.
  xtc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (cg_test_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_re <= STEP_BITS'(signed'(gradient[15:0])) <<< shift;
    step_im <= STEP_BITS'(signed'(gradient[31:16])) <<< shift;
  end

  // saturating add
  xtc_prefix_adder #(
    .WIDTH (33)
  ) u_add_re (
    .a   (33'(signed'(weight[31:0]))),
    .b   (33'(step_re)),
    .sum (sum_re)
  );

  xtc_prefix_adder #(
    .WIDTH (33)
  ) u_add_im (
    .a   (33'(signed'(weight[63:32]))),
    .b   (33'(step_im)),
    .sum (sum_im)
  );

  always_comb begin
    if (sum_re[32] == sum_re[31]) begin
      result[31:0] = sum_re[31:0];
    end else begin
      result[31:0] = {sum_re[32], {31{~sum_re[32]}}};
    end

    if (sum_im[32] == sum_im[31]) begin
      result[63:32] = sum_im[31:0];
    end else begin
      result[63:32] = {sum_im[32], {31{~sum_im[32]}}};
    end
  end

endmodule
