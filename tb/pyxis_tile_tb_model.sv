// ============================================================================
// pyxis_tile_tb_model.sv  Edge-accurate reference model of the tile
// ============================================================================

`timescale 1ns/1ps

package pyxis_tile_tb_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int TAPS    = 5;
  localparam int OUTPUTS = 8;
  localparam int WINDOW  = TAPS + 7;
  localparam int PHASES  = 64;
  localparam int STAGES  = 4;

  typedef logic [8*WINDOW-1:0] window_t;
  typedef logic [63:0]         result_t;
  typedef logic [18:0]         error_t;
  typedef int                  coefficient_table_t [PHASES][TAPS];

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)  return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int sample(logic [8*WINDOW-1:0] bus, int index);
    return int'($signed(bus[8*index +: 8]));
  endfunction

  // ==========================================================================
  // Coefficient table from the Lagrange formula
  // ==========================================================================

  // Exact rational arithmetic, scaled by 64 so that mu = f / 64 stays whole
  function automatic coefficient_table_t lagrange_table();
    coefficient_table_t coefficients;
    int     position [TAPS];
    longint numerator;
    longint denominator;
    longint quantized;
    for (int k = 0; k < TAPS; k++)
      position[k] = k - (TAPS - 1) / 2;
    for (int f = 0; f < PHASES; f++) begin
      for (int k = 0; k < TAPS; k++) begin
        numerator   = 128;
        denominator = 1;
        for (int j = 0; j < TAPS; j++) begin
          if (j != k) begin
            numerator   = numerator * (f - PHASES * position[j]);
            denominator = denominator * PHASES * (position[k] - position[j]);
          end
        end
        if (denominator < 0) begin
          numerator   = -numerator;
          denominator = -denominator;
        end
        quantized = floor_divide(2 * numerator + denominator, 2 * denominator);
        coefficients[f][k] = int'(clamp(quantized, -256, 255));
      end
    end
    return coefficients;
  endfunction

  // ==========================================================================
  // Outputs and Gardner partial sum
  // ==========================================================================

  function automatic result_t interpolate(coefficient_table_t coefficient, window_t window, int phase);
    result_t result;
    longint  accumulator;
    longint  value;
    for (int m = 0; m < OUTPUTS; m++) begin
      accumulator = 0;
      for (int k = 0; k < TAPS; k++)
        accumulator += longint'(coefficient[phase][k]) * longint'(sample(window, m + k));
      value = clamp((accumulator + 64) >>> 7, -128, 127);
      result[8*m +: 8] = 8'(value);
    end
    return result;
  endfunction

  function automatic error_t gardner(result_t outputs);
    int total;
    total = 0;
    for (int j = 2; j <= 6; j += 2)
      total += (int'($signed(outputs[8*j +: 8])) - int'($signed(outputs[8*(j-2) +: 8])))
               * int'($signed(outputs[8*(j-1) +: 8]));
    return 19'(total);
  endfunction

  // ==========================================================================
  // Tile model
  // ==========================================================================

  class pyxis_tile_model;

    coefficient_table_t coefficient;

    // Edge history, index 0 for the latest edge
    bit      rst_sampled;
    bit      rst_known;
    bit      tracking;
    bit      resetting [STAGES];
    bit      taken     [STAGES];
    bit      preamble  [STAGES];
    window_t window    [STAGES];
    int      phase     [STAGES];

    // Expected outputs after the latest edge
    bit      res_valid;
    bit      ted_valid;
    result_t res_samples;
    error_t  ted_error;

    // Counts for the summary
    int      blocks_taken;
    int      results;
    int      errors;
    int      full_scale;
    int      reset_edges;

    function new();
      coefficient  = lagrange_table();
      rst_sampled  = 1'b1;
      rst_known    = 1'b0;
      tracking     = 1'b0;
      res_valid    = 1'b0;
      ted_valid    = 1'b0;
      res_samples  = '0;
      ted_error    = '0;
      blocks_taken = 0;
      results      = 0;
      errors       = 0;
      full_scale    = 0;
      reset_edges  = 0;
      for (int i = 0; i < STAGES; i++) begin
        resetting[i] = 1'b1;
        taken[i]     = 1'b0;
        preamble[i]  = 1'b0;
        window[i]    = '0;
        phase[i]     = 0;
      end
    endfunction

    // The tile registers rst_n once, so an edge is a reset edge when rst_n
    // was low at the edge before it. Outputs are judged only from the first
    // reset edge on, because a random start leaves them undefined until then.
    function void clock_edge(bit rst_n, bit win_valid, window_t win_samples, int win_phase,
                             bit win_preamble);
      for (int i = STAGES - 1; i > 0; i--) begin
        resetting[i] = resetting[i-1];
        taken[i]     = taken[i-1];
        preamble[i]  = preamble[i-1];
        window[i]    = window[i-1];
        phase[i]     = phase[i-1];
      end
      resetting[0] = !rst_known || !rst_sampled;
      taken[0]     = win_valid && !resetting[0];
      preamble[0]  = win_preamble;
      window[0]    = win_samples;
      phase[0]     = win_phase;
      if (rst_known && !rst_sampled)
        tracking = 1'b1;
      rst_sampled = rst_n;
      rst_known   = 1'b1;

      if (resetting[0]) begin
        reset_edges++;
        res_valid   = 1'b0;
        ted_valid   = 1'b0;
        res_samples = '0;
        ted_error   = '0;
        return;
      end

      if (taken[0])
        blocks_taken++;

      ted_valid = taken[3] && preamble[3] && !resetting[2] && !resetting[1];
      if (ted_valid) begin
        ted_error = gardner(res_samples);
        errors++;
      end

      res_valid = taken[2] && !resetting[1];
      if (res_valid) begin
        res_samples = interpolate(coefficient, window[2], phase[2]);
        results++;
        for (int m = 0; m < OUTPUTS; m++)
          if (res_samples[8*m +: 8] == 8'h7f || res_samples[8*m +: 8] == 8'h80)
            full_scale++;
      end
    endfunction

  endclass

endpackage
