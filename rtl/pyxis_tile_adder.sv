// ============================================================================
// pyxis_tile_adder.sv  Kogge-Stone carry-propagate adder
// ============================================================================

module pyxis_tile_adder #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // The carry out of the top bit is not formed, so the prefix tree spans
  // the lower WIDTH - 1 bits only.
  localparam int SPAN_BITS = WIDTH - 1;
  localparam int LEVELS    = $clog2(SPAN_BITS);

  logic [WIDTH-1:0]     propagate;
  logic [SPAN_BITS-1:0] carry;

  assign propagate = a ^ b;

  // ==========================================================================
  // Prefix levels
  // ==========================================================================

  // The carry-in is merged into the generate term of bit 0, so that
  // carry[i] is the carry out of bit i. The group terms are kept because
  // logic optimization otherwise folds the tree back into a ripple chain of
  // majority cells, which misses the clock at SS.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    (* keep *) logic [SPAN_BITS-1:0] group_generate;
    logic [SPAN_BITS-1:0] group_propagate;

    if (level == 0) begin : g_bit
      assign group_generate  = (a[SPAN_BITS-1:0] & b[SPAN_BITS-1:0])
                             | {{(SPAN_BITS - 1){1'b0}}, propagate[0] & carry_in};
      assign group_propagate = propagate[SPAN_BITS-1:0];
    end else begin : g_span
      localparam int DISTANCE = 1 << (level - 1);

      for (genvar index = 0; index < SPAN_BITS; index++) begin : g_index
        if (index < DISTANCE) begin : g_pass
          assign group_generate[index]  = g_level[level-1].group_generate[index];
          assign group_propagate[index] = g_level[level-1].group_propagate[index];
        end else begin : g_merge
          assign group_generate[index]  = g_level[level-1].group_generate[index]
                                        | (g_level[level-1].group_propagate[index]
                                           & g_level[level-1].group_generate[index-DISTANCE]);
          assign group_propagate[index] = g_level[level-1].group_propagate[index]
                                        & g_level[level-1].group_propagate[index-DISTANCE];
        end
      end
    end
  end

  // The last level needs the generate terms only
  for (genvar index = 0; index < SPAN_BITS; index++) begin : g_carry
    localparam int DISTANCE = 1 << (LEVELS - 1);

    if (index < DISTANCE) begin : g_pass
      assign carry[index] = g_level[LEVELS-1].group_generate[index];
    end else begin : g_merge
      assign carry[index] = g_level[LEVELS-1].group_generate[index]
                          | (g_level[LEVELS-1].group_propagate[index]
                             & g_level[LEVELS-1].group_generate[index-DISTANCE]);
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  assign sum = propagate ^ {carry, carry_in};

endmodule
