// Clock multiplexer cell, clk_b when select is high
module xtc_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (clk_a),
    .A1 (clk_b),
    .S  (select)
  );

endmodule
