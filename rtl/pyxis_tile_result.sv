// ============================================================================
// pyxis_tile_result.sv  Final add, rounding and saturation of one output
// ============================================================================

module pyxis_tile_result #(
  parameter int WIDTH   = 19,
  parameter int ROWS_IN = 4
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0] rows_in,
  output logic [7:0]                    sample
);

  logic [1:0][WIDTH-1:0] pair;
  logic [WIDTH-1:0]      total;
  logic                  in_range;

  // Last compressor levels
  pyxis_tile_compress #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (ROWS_IN),
    .ROWS_OUT (2)
  ) tree (
    .rows_in  (rows_in),
    .rows_out (pair)
  );

  // Carry-propagate add
  // The rounding term 64 is already in the constant row, so the sum is
  // acc + 64 and the output is taken from bit 7 up.
  pyxis_tile_adder #(
    .WIDTH (WIDTH)
  ) adder (
    .a        (pair[0]),
    .b        (pair[1]),
    .carry_in (1'b0),
    .sum      (total)
  );

  // Saturation
  assign in_range = (total[WIDTH-1:14] == '0) || (total[WIDTH-1:14] == '1);
  assign sample   = in_range ? total[14:7] : {total[WIDTH-1], {7{~total[WIDTH-1]}}};

endmodule
