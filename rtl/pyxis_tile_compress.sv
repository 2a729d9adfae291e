// ============================================================================
// pyxis_tile_compress.sv  Carry-save adder tree of 3:2 levels
// ============================================================================

module pyxis_tile_compress #(
  parameter int WIDTH    = 19,
  parameter int ROWS_IN  = 14,
  parameter int ROWS_OUT = 4
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // ==========================================================================
  // Tree shape
  // ==========================================================================

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > ROWS_OUT) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ==========================================================================
  // Levels
  // ==========================================================================

  // Every group of three rows becomes a sum row and a carry row. The carry out
  // of the top bit is dropped because the tree works modulo 2^WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      assign rows = rows_in;
    end else begin : g_reduce
      localparam int GROUPS = rows_after(level - 1) / 3;
      localparam int PASSED = rows_after(level - 1) % 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                        | (a[WIDTH-2:0] & c[WIDTH-2:0])
                        | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign rows[2*group]   = a ^ b ^ c;
        assign rows[2*group+1] = {majority, 1'b0};
      end

      for (genvar extra = 0; extra < PASSED; extra++) begin : g_pass
        assign rows[2*GROUPS+extra] = g_level[level-1].rows[3*GROUPS+extra];
      end
    end
  end

  // A shorter input is padded with zero rows
  for (genvar row = 0; row < ROWS_OUT; row++) begin : g_output
    if (row < rows_after(LEVELS)) begin : g_row
      assign rows_out[row] = g_level[LEVELS].rows[row];
    end else begin : g_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
