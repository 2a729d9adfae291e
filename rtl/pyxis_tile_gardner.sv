// ============================================================================
// pyxis_tile_gardner.sv  Gardner partial sum of three symbol terms
// ============================================================================

module pyxis_tile_gardner (
  input  logic [2:0][3:0][2:0] selects,
  input  logic [2:0][8:0]      difference,
  output logic [18:0]          error
);

  localparam int TERMS  = 3;
  localparam int DIGITS = 4;
  localparam int ROWS   = TERMS * DIGITS;
  localparam int WIDTH  = 19;

  // Sign weights of all rows, taken out of the rows by inverting each sign bit
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - WIDTH'(TERMS << (9 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [ROWS:0][WIDTH-1:0]         partial_rows;
  logic [TERMS-1:0][DIGITS-1:0]     negative;
  logic [1:0][WIDTH-1:0]            pair;
  logic                             top_sum;
  logic                             top_carry;

  // ==========================================================================
  // Booth partial products
  // ==========================================================================

  // The Booth digits of each middle sample multiply its difference
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic             one;
      logic             two;
      logic [9:0]       extended;
      logic [9:0]       magnitude;
      logic [9:0]       value;
      logic [WIDTH-1:0] row;

      assign {negative[term][digit], two, one} = selects[term][digit];

      assign extended  = {difference[term][8], difference[term]};
      assign magnitude = ({10{one}} & extended) | ({10{two}} & {extended[8:0], 1'b0});
      assign value     = magnitude ^ {10{negative[term][digit]}};

      // The +1 of the digit below sits in the two free bits under this row
      if (digit == 0) begin : g_first
        assign row = {{(WIDTH - 10){1'b0}}, ~value[9], value[8:0]};
        assign partial_rows[term] = row;
      end else begin : g_next
        assign row = {{(WIDTH - 12){1'b0}}, ~value[9], value[8:0], 1'b0, negative[term][digit-1]};
        assign partial_rows[digit*TERMS+term] = row << (2 * digit - 2);
      end
    end
  end

  // The +1 of the three top digits share one column, so they are counted
  // first and enter the constant row as a sum and a carry bit.
  assign top_sum   = negative[0][DIGITS-1] ^ negative[1][DIGITS-1] ^ negative[2][DIGITS-1];
  assign top_carry = (negative[0][DIGITS-1] & negative[1][DIGITS-1])
                   | (negative[0][DIGITS-1] & negative[2][DIGITS-1])
                   | (negative[1][DIGITS-1] & negative[2][DIGITS-1]);

  assign partial_rows[ROWS] = SIGN_CONSTANT | WIDTH'({top_carry, top_sum, 6'b0});

  // ==========================================================================
  // Sum
  // ==========================================================================

  pyxis_tile_compress #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (ROWS + 1),
    .ROWS_OUT (2)
  ) tree (
    .rows_in  (partial_rows),
    .rows_out (pair)
  );

  pyxis_tile_adder #(
    .WIDTH (WIDTH)
  ) adder (
    .a        (pair[0]),
    .b        (pair[1]),
    .carry_in (1'b0),
    .sum      (error)
  );

endmodule
