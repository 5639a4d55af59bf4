// Inclusive prefix OR, in which output bit i is the OR of input bits i down to 0.
module veu_prefix_or #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] through
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] stage;

  assign stage[0] = in_bits;

  // KOGGE-STONE OR TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_combine
        assign stage[level+1][i] = stage[level][i] | stage[level][i-(1<<level)];
      end else begin : g_pass
        assign stage[level+1][i] = stage[level][i];
      end
    end
  end

  assign through = stage[LEVELS];

endmodule
