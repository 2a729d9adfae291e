// ============================================================================
// carry_save_sum.sv  Four-operand sum with one carry-propagate add
// ============================================================================

module carry_save_sum #(
  parameter int WIDTH = 21
) (
  input  logic [3:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]      sum
);

  // Two rows of full adders reduce the four operands to two, so that only
  // one carry chain lies on the path. Every sum is taken modulo 2^WIDTH,
  // which is exact when the operands are sign-extended far enough.
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;

  // First row
  assign first_sum   = operands[0] ^ operands[1] ^ operands[2];
  assign first_carry = {(operands[0][WIDTH-2:0] & operands[1][WIDTH-2:0])
                      | (operands[0][WIDTH-2:0] & operands[2][WIDTH-2:0])
                      | (operands[1][WIDTH-2:0] & operands[2][WIDTH-2:0]), 1'b0};

  // Second row
  assign second_sum   = first_sum ^ first_carry ^ operands[3];
  assign second_carry = {(first_sum[WIDTH-2:0] & first_carry[WIDTH-2:0])
                       | (first_sum[WIDTH-2:0] & operands[3][WIDTH-2:0])
                       | (first_carry[WIDTH-2:0] & operands[3][WIDTH-2:0]), 1'b0};

  assign sum = second_sum + second_carry;

endmodule
