// Verb ALU that forms the address, the length and the branch decision in the X cycle.
module veu_alu (
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  input  logic [31:0] offset,
  input  logic [31:0] compare_immediate,
  input  logic [15:0] length_immediate,
  input  logic        length_from_b,
  input  logic [2:0]  compare,
  output logic [63:0] address,
  output logic [15:0] length,
  output logic        branch_taken
);

  localparam logic [2:0] COMPARE_ALWAYS = 3'd1;
  localparam logic [2:0] COMPARE_EQUAL = 3'd2;
  localparam logic [2:0] COMPARE_NOT_EQUAL = 3'd3;
  localparam logic [2:0] COMPARE_LESS = 3'd4;
  localparam logic [2:0] COMPARE_GREATER_EQUAL = 3'd5;

  // ADDRESS
  veu_prefix_adder #(
    .WIDTH (64)
  ) u_adder (
    .a   (operand_a),
    .b   ({{32{offset[31]}}, offset}),
    .sum (address)
  );

  // LENGTH
  assign length = length_from_b ? operand_b[15:0] : length_immediate;

  // COMPARE
  // The immediate is zero-extended, so any set bit in the upper half of
  // register B makes it unequal and greater.
  logic upper_zero;
  logic lower_equal;
  logic lower_less;
  logic equal;
  logic less;

  assign upper_zero = (operand_b[63:32] == 32'd0);
  assign lower_equal = (operand_b[31:0] == compare_immediate);
  assign lower_less = (operand_b[31:0] < compare_immediate);
  assign equal = upper_zero && lower_equal;
  assign less = upper_zero && lower_less;

  always_comb begin
    case (compare)
      COMPARE_ALWAYS: branch_taken = 1'b1;
      COMPARE_EQUAL: branch_taken = equal;
      COMPARE_NOT_EQUAL: branch_taken = !equal;
      COMPARE_LESS: branch_taken = less;
      COMPARE_GREATER_EQUAL: branch_taken = !less;
      default: branch_taken = 1'b0;
    endcase
  end

endmodule
