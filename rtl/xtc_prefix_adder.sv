// Kogge-Stone adder, sum modulo 2^WIDTH
module xtc_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // levels of the tree, enough for up to 64 bits
  localparam int LEVELS = (WIDTH > 32) ? 6 : (WIDTH > 16) ? 5 : (WIDTH > 8) ? 4 : (WIDTH > 4) ? 3 : (WIDTH > 2) ? 2 : 1;

  logic [WIDTH-1:0] generate_bits  [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  // We spell the prefix tree out because synthesis builds a plain add as a
  // Brent-Kung tree, whose extra levels miss the slow-corner period on the
  // accumulator and weight-update paths.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign generate_bits[level+1][i]  = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
      end else begin : g_pass
        assign generate_bits[level+1][i]  = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
