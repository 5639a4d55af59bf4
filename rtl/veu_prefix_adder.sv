// Kogge-Stone parallel-prefix adder, carry in zero, carry out dropped.
module veu_prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0]           half_sum;

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;
  assign half_sum = a ^ b;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_combine
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
      end
      if ((level < LEVELS - 1) && (i >= (1 << level))) begin : g_propagate
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
      end else if (level < LEVELS - 1) begin : g_propagate_pass
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
