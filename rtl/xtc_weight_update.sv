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

  logic               step_clk;
  logic signed [37:0] step_re;
  logic signed [37:0] step_im;
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;

  // The step shift is taken one cycle ahead, so the cycle from the weight
  // capture register to the write-data register holds only the add.
  xtc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (cg_test_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_re <= 38'(signed'(gradient[15:0])) <<< shift;
    step_im <= 38'(signed'(gradient[31:16])) <<< shift;
  end

  // saturating add
  assign sum_re = 38'(signed'(weight[31:0])) + step_re;
  assign sum_im = 38'(signed'(weight[63:32])) + step_im;

  always_comb begin
    if (sum_re[37:31] == {7{sum_re[37]}}) begin
      result[31:0] = sum_re[31:0];
    end else begin
      result[31:0] = {sum_re[37], {31{~sum_re[37]}}};
    end

    if (sum_im[37:31] == {7{sum_im[37]}}) begin
      result[63:32] = sum_im[31:0];
    end else begin
      result[63:32] = {sum_im[37], {31{~sum_im[37]}}};
    end
  end

endmodule
