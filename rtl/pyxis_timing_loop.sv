// ============================================================================
// pyxis_timing_loop.sv  Error sum, loop filter and phase accumulator
// ============================================================================

module pyxis_timing_loop (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             block_valid,
  input  logic             slot_start,
  input  logic             slot_load,
  input  logic [24:0]      load_phase,
  input  logic [13:0]      load_freq,
  input  logic [4:0]       kp_shift,
  input  logic [4:0]       ki_shift,
  input  logic [7:0]       preamble_length,
  input  logic             error_valid,
  input  logic [3:0][20:0] segment_errors,
  output logic [9:0]       next_phase,
  output logic             next_preamble,
  output logic [9:0]       live_phase,
  output logic [13:0]      live_freq,
  output logic             result_valid,
  output logic             result_slip,
  output logic [1:0]       result_slip_code,
  output logic             result_slot_start
);

  localparam logic signed [23:0] FREQ_MAX = 24'sd8191;
  localparam logic signed [23:0] FREQ_MIN = -24'sd8191;
  localparam logic signed [24:0] STEP_MAX = 25'sd2097151;
  localparam logic signed [24:0] STEP_MIN = -25'sd2097151;

  logic [24:0] phase;
  logic [13:0] frequency;
  logic [23:0] proportional;
  logic [21:0] step;
  logic        slot_tag;
  logic [7:0]  preamble_count;

  // --------------------------------------------------------------------------
  // Central error sum
  // --------------------------------------------------------------------------

  logic [3:0][22:0]   error_operands;
  logic signed [22:0] error_total;
  logic signed [22:0] integral_term;
  logic signed [22:0] proportional_term;
  logic        error_present;
  logic [5:0]  tag_delay;
  logic        error_enable;
  logic        error_clk;

  for (genvar segment = 0; segment < 4; segment++) begin : g_error_operand
    assign error_operands[segment] = {{2{segment_errors[segment][20]}}, segment_errors[segment]};
  end

  carry_save_sum #(
    .WIDTH (23)
  ) u_error_sum (
    .operands (error_operands),
    .sum      (error_total)
  );

  assign error_enable = error_valid | ~reset_n;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // The gains shift the error here, a cycle ahead of the integrator, because
  // shift and saturating subtraction together do not fit one cycle.
  always_ff @(posedge error_clk) begin
    if (!reset_n) begin
      integral_term     <= '0;
      proportional_term <= '0;
    end else begin
      integral_term     <= error_total >>> ki_shift;
      proportional_term <= error_total >>> kp_shift;
    end
  end

  // Block tags run beside the tiles so that the error of block c meets its own tag at edge c + 7.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_present <= 1'b0;
      tag_delay     <= '0;
    end else begin
      error_present <= error_valid;
      tag_delay     <= {tag_delay[4:0], slot_tag};
    end
  end

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------

  logic               error_used;
  logic               slot_load_now;
  logic signed [23:0] frequency_sum;
  logic [13:0]        frequency_filtered;
  logic [13:0]        frequency_next;
  logic [23:0]        proportional_next;
  logic signed [24:0] step_sum;
  logic [21:0]        step_filtered;
  logic [21:0]        step_next;
  logic               frequency_enable;
  logic               frequency_clk;

  assign error_used    = error_present & (tag_delay[5] == slot_tag);
  assign slot_load_now = slot_start & slot_load;

  assign frequency_sum = {{10{frequency[13]}}, frequency} - {integral_term[22], integral_term};

  always_comb begin
    if (frequency_sum > FREQ_MAX) begin
      frequency_filtered = FREQ_MAX[13:0];
    end else if (frequency_sum < FREQ_MIN) begin
      frequency_filtered = FREQ_MIN[13:0];
    end else begin
      frequency_filtered = frequency_sum[13:0];
    end
  end

  assign frequency_next    = slot_load_now ? load_freq : frequency_filtered;
  assign proportional_next = (error_used & ~slot_load_now) ? -{proportional_term[22], proportional_term} : 24'd0;

  assign step_sum = {{11{frequency[13]}}, frequency} + {proportional[23], proportional};

  always_comb begin
    if (step_sum > STEP_MAX) begin
      step_filtered = STEP_MAX[21:0];
    end else if (step_sum < STEP_MIN) begin
      step_filtered = STEP_MIN[21:0];
    end else begin
      step_filtered = step_sum[21:0];
    end
  end

  assign step_next = slot_load_now ? {{8{load_freq[13]}}, load_freq} : step_filtered;

  // F is the only loop register that holds, so it alone sits behind a gate.
  assign frequency_enable = slot_load_now | error_used | ~reset_n;

  clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (frequency_enable),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    if (!reset_n) begin
      frequency <= '0;
    end else begin
      frequency <= frequency_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      proportional <= '0;
      step         <= '0;
    end else begin
      proportional <= proportional_next;
      step         <= step_next;
    end
  end

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  logic [26:0] advanced;
  logic        above_range;
  logic        below_range;
  logic [2:0]  corrected_top;
  logic [24:0] stepped;
  logic        integer_up;
  logic        integer_down;
  logic [24:0] phase_next;
  logic        slip_next;
  logic [1:0]  slip_code_next;

  assign advanced    = {2'b00, phase} + {{5{step[21]}}, step};
  assign above_range = ~advanced[26] & advanced[25];
  assign below_range = advanced[26];

  // A range end moves the phase by one symbol (2^22) towards the middle, which only touches bits 24:22.
  always_comb begin
    if (above_range) begin
      corrected_top = advanced[24:22] - 3'd1;
    end else if (below_range) begin
      corrected_top = advanced[24:22] + 3'd1;
    end else begin
      corrected_top = advanced[24:22];
    end
  end

  assign stepped      = {corrected_top, advanced[21:0]};
  assign integer_up   = advanced[24:21] > phase[24:21];
  assign integer_down = advanced[24:21] < phase[24:21];

  always_comb begin
    if (slot_load_now) begin
      phase_next = load_phase;
    end else if (slot_start) begin
      phase_next = {3'b100, advanced[21:0]};
    end else begin
      phase_next = stepped;
    end
  end

  always_comb begin
    if (slot_start) begin
      slip_next      = 1'b0;
      slip_code_next = 2'd0;
    end else if (above_range) begin
      slip_next      = 1'b1;
      slip_code_next = 2'd3;
    end else if (below_range) begin
      slip_next      = 1'b1;
      slip_code_next = 2'd2;
    end else if (integer_down) begin
      slip_next      = 1'b1;
      slip_code_next = 2'd1;
    end else begin
      slip_next      = integer_up;
      slip_code_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 25'h1000000;
    end else begin
      phase <= phase_next;
    end
  end

  assign next_phase = phase_next[24:15];
  assign live_phase = phase[24:15];
  assign live_freq  = frequency;

  // --------------------------------------------------------------------------
  // Slot tag and preamble counter
  // --------------------------------------------------------------------------

  logic [7:0] preamble_count_next;

  always_comb begin
    if (slot_start) begin
      next_preamble       = preamble_length != 8'd0;
      preamble_count_next = next_preamble ? preamble_length - 8'd1 : 8'd0;
    end else begin
      next_preamble       = preamble_count != 8'd0;
      preamble_count_next = next_preamble ? preamble_count - 8'd1 : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_tag       <= 1'b0;
      preamble_count <= '0;
    end else begin
      slot_tag       <= slot_tag ^ slot_start;
      preamble_count <= preamble_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Block flags
  // --------------------------------------------------------------------------

  logic [3:0]      valid_delay;
  logic [3:0]      slip_delay;
  logic [3:0][1:0] slip_code_delay;
  logic [3:0]      slot_start_delay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_delay       <= '0;
      slip_delay        <= '0;
      slip_code_delay   <= '0;
      slot_start_delay  <= '0;
      result_valid      <= 1'b0;
      result_slip       <= 1'b0;
      result_slip_code  <= 2'd0;
      result_slot_start <= 1'b0;
    end else begin
      valid_delay       <= {valid_delay[2:0], block_valid};
      slip_delay        <= {slip_delay[2:0], slip_next};
      slip_code_delay   <= {slip_code_delay[2:0], slip_code_next};
      slot_start_delay  <= {slot_start_delay[2:0], slot_start};
      result_valid      <= valid_delay[3];
      result_slip       <= slip_delay[3] & valid_delay[3];
      result_slip_code  <= slip_code_delay[3] & {2{valid_delay[3]}};
      result_slot_start <= slot_start_delay[3] & valid_delay[3];
    end
  end

endmodule
