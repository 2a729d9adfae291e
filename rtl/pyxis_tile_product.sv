// ============================================================================
// pyxis_tile_product.sv  Booth partial products and first compressor levels
// ============================================================================

module pyxis_tile_product #(
  parameter int                     TAPS     = 4,
  parameter int                     DIGITS   = 5,
  parameter int                     WIDTH    = 19,
  parameter int                     ROWS     = 13,
  parameter int                     ROWS_OUT = 4,
  parameter logic [TAPS*DIGITS-1:0] ACTIVE   = '1
) (
  input  logic [TAPS-1:0][7:0]           samples,
  input  logic [ROWS-1:0][2:0]           selects,
  input  logic [WIDTH-1:0]               constant_row,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // Rows are numbered digit by digit, so that rows of equal weight meet in
  // the same 3:2 groups.
  function automatic int row_position(input int tap, input int digit);
    int position;
    position = 0;
    for (int scan_digit = 0; scan_digit < DIGITS; scan_digit++) begin
      for (int scan_tap = 0; scan_tap < TAPS; scan_tap++) begin
        if (scan_digit < digit || (scan_digit == digit && scan_tap < tap)) begin
          position += int'(ACTIVE[scan_tap*DIGITS+scan_digit]);
        end
      end
    end
    return position;
  endfunction

  logic [ROWS:0][WIDTH-1:0] partial_rows;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      if (ACTIVE[tap*DIGITS+digit]) begin : g_row
        localparam int ROW = row_position(tap, digit);

        logic             one;
        logic             two;
        logic             negative;
        logic [8:0]       extended;
        logic [8:0]       magnitude;
        logic [8:0]       term;
        logic [WIDTH-1:0] row;

        assign {negative, two, one} = selects[ROW];
        assign extended  = {samples[tap][7], samples[tap]};
        assign magnitude = ({9{one}} & extended) | ({9{two}} & {extended[7:0], 1'b0});
        assign term      = magnitude ^ {9{negative}};

        // The sign bit is inverted and its weight is moved into the
        // constant row. The +1 of a negative digit is there as well.
        assign row = {{(WIDTH - 9){1'b0}}, ~term[8], term[7:0]};
        assign partial_rows[ROW] = row << (2 * digit);
      end
    end
  end

  assign partial_rows[ROWS] = constant_row;

  // ==========================================================================
  // Compressor levels
  // ==========================================================================

  pyxis_tile_compress #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (ROWS + 1),
    .ROWS_OUT (ROWS_OUT)
  ) tree (
    .rows_in  (partial_rows),
    .rows_out (rows_out)
  );

endmodule
