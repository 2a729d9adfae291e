// ============================================================================
// pyxis_tr_tb_model.sv  Cycle-accurate reference model of the compute domain
// ============================================================================

`timescale 1ns/1ps

package pyxis_tr_tb_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int TAPS            = 5;
  localparam int STREAMS         = 4;
  localparam int BLOCK_SAMPLES   = 32;
  localparam int HISTORY_SAMPLES = TAPS + 14;
  localparam int PHASES          = 64;
  localparam int SOURCES         = 32;
  localparam int RESULT_STAGES   = 5;
  localparam int PHASE_MASK      = (1 << 25) - 1;
  localparam int STEP_LIMIT      = (1 << 21) - 1;
  localparam int FREQ_LIMIT      = 8191;

  localparam logic [31:0] ID_VALUE = 32'h5059_5452;

  typedef logic [255:0] stream_bus_t;

  typedef struct {
    stream_bus_t stream [STREAMS];
  } block_t;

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

  function automatic int sign_extend_14(int value);
    return (value & 14'h2000) != 0 ? (value & 14'h3fff) - 16384 : (value & 14'h3fff);
  endfunction

  function automatic int sample(stream_bus_t bus, int index);
    return int'($signed(bus[8*index +: 8]));
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class pyxis_model;

    int coefficient [PHASES][TAPS];

    // Control registers
    bit     lane_enable;
    int     kp_shift;
    int     ki_shift;
    int     preamble_length;
    bit     strobe_error;

    // Phase cache and schedule
    int     entry_phase    [SOURCES];
    int     entry_freq     [SOURCES];
    int     entry_stamp    [SOURCES];
    bit     stamp_unknown  [SOURCES];
    int     schedule       [SOURCES];
    int     slot_pointer;
    int     current_source;
    bit     current_valid;
    bit     frame_seen;
    bit     software_mark;
    int     counter;

    // Strobe port and recall sequencer
    bit     strobe_q;
    bit     frame_q;
    bit     recall_active;
    int     recall_age;
    int     incoming_source;
    int     recall_phase;
    int     recall_freq;
    int     recall_stamp;
    int     recall_elapsed;
    int     recall_product;
    int     accepted_counter [$];

    // Timing loop
    int     phase;
    int     freq;
    longint proportional;
    int     step;
    bit     slot_tag;
    int     preamble_count;
    int     error_value [8];
    bit     error_valid [8];
    bit     error_tag   [8];

    // Data path
    bit     port_valid;
    block_t port_block;
    block_t segment_block;
    bit     stage_valid [RESULT_STAGES];
    block_t stage_data  [RESULT_STAGES];
    bit     stage_slip  [RESULT_STAGES];
    int     stage_code  [RESULT_STAGES];
    bit     stage_start [RESULT_STAGES];

    // East port
    bit          east_valid;
    block_t      east_data;
    bit          east_slip;
    logic [1:0]  east_slip_code;
    bit          east_slot_start;

    // Last block produced, for the latency search
    bit     block_valid;
    block_t block_result;

    // Event counts
    int     slot_starts;
    int     loads;
    int     continues;
    int     write_backs;
    int     slips [4];
    int     strobe_errors;
    int     errors_used;
    int     freq_at_high;
    int     freq_at_low;
    int     step_at_high;
    int     step_at_low;
    int     longest_elapsed;
    int     model_errors;

    function new();
      build_coefficients();
      reset();
      slot_starts     = 0;
      loads           = 0;
      continues       = 0;
      write_backs     = 0;
      slips           = '{0, 0, 0, 0};
      strobe_errors   = 0;
      errors_used     = 0;
      freq_at_high    = 0;
      freq_at_low     = 0;
      step_at_high    = 0;
      step_at_low     = 0;
      longest_elapsed = 0;
      model_errors    = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Coefficient table from the Lagrange formula
    // ------------------------------------------------------------------------

    function void build_coefficients();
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
          coefficient[f][k] = int'(clamp(quantized, -256, 255));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Compute reset
    // ------------------------------------------------------------------------

    function void reset();
      lane_enable     = 1'b1;
      kp_shift        = 10;
      ki_shift        = 18;
      preamble_length = 64;
      strobe_error    = 1'b0;
      for (int i = 0; i < SOURCES; i++) begin
        entry_phase[i]   = 0;
        entry_freq[i]    = 0;
        entry_stamp[i]   = 0;
        stamp_unknown[i] = 1'b0;
        schedule[i]      = i;
      end
      slot_pointer    = 0;
      current_source  = 0;
      current_valid   = 1'b0;
      frame_seen      = 1'b0;
      software_mark   = 1'b0;
      counter         = 0;
      strobe_q        = 1'b0;
      frame_q         = 1'b0;
      recall_active   = 1'b0;
      recall_age      = 0;
      incoming_source = 0;
      recall_phase    = 0;
      recall_freq     = 0;
      recall_stamp    = 0;
      recall_elapsed  = 0;
      recall_product  = 0;
      accepted_counter.delete();
      phase           = 1 << 24;
      freq            = 0;
      proportional    = 0;
      step            = 0;
      slot_tag        = 1'b0;
      preamble_count  = 0;
      for (int i = 0; i < 8; i++) begin
        error_value[i] = 0;
        error_valid[i] = 1'b0;
        error_tag[i]   = 1'b0;
      end
      port_valid = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        port_block.stream[s]    = '0;
        segment_block.stream[s] = '0;
        east_data.stream[s]     = '0;
        block_result.stream[s]  = '0;
      end
      for (int i = 0; i < RESULT_STAGES; i++) begin
        stage_valid[i] = 1'b0;
        stage_slip[i]  = 1'b0;
        stage_code[i]  = 0;
        stage_start[i] = 1'b0;
        for (int s = 0; s < STREAMS; s++)
          stage_data[i].stream[s] = '0;
      end
      east_valid      = 1'b0;
      east_slip       = 1'b0;
      east_slip_code  = 2'd0;
      east_slot_start = 1'b0;
      block_valid     = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Interpolation and Gardner sum of one block
    // ------------------------------------------------------------------------

    function void interpolate(input block_t current, input block_t previous,
                              input int phase_value, output block_t result,
                              output int gardner);
      int window_offset;
      int fraction;
      int extended [HISTORY_SAMPLES + BLOCK_SAMPLES];
      int output_sample [BLOCK_SAMPLES];
      int accumulator;
      window_offset = phase_value >> 21;
      fraction      = (phase_value >> 15) & 63;
      gardner       = 0;
      for (int s = 0; s < STREAMS; s++) begin
        for (int i = 0; i < HISTORY_SAMPLES; i++)
          extended[i] = sample(previous.stream[s], BLOCK_SAMPLES - HISTORY_SAMPLES + i);
        for (int i = 0; i < BLOCK_SAMPLES; i++)
          extended[HISTORY_SAMPLES + i] = sample(current.stream[s], i);
        for (int n = 0; n < BLOCK_SAMPLES; n++) begin
          accumulator = 0;
          for (int k = 0; k < TAPS; k++)
            accumulator += coefficient[fraction][k] * extended[n + window_offset + k];
          output_sample[n] = int'(clamp(longint'((accumulator + 64) >>> 7), -128, 127));
          result.stream[s][8*n +: 8] = output_sample[n][7:0];
        end
        for (int q = 0; q < 4; q++)
          for (int j = 2; j <= 6; j += 2)
            gardner += (output_sample[8*q + j] - output_sample[8*q + j - 2])
                       * output_sample[8*q + j - 1];
      end
    endfunction

    // ------------------------------------------------------------------------
    // One clock edge, with the inputs driven during the cycle before it
    // ------------------------------------------------------------------------

    function void step_edge(input bit reset_active, input bit west_valid,
                            input block_t west_block, input bit slot_strobe,
                            input bit slot_frame);
      bit     accept;
      bit     slot_start;
      bit     load;
      bit     write_back;
      longint sum;
      int     next_phase;
      int     next_freq;
      longint next_proportional;
      int     next_step;
      bit     slip;
      int     code;
      bit     use_error;
      bit     block_preamble;
      int     gardner;
      longint value;
      block_t result;

      if (reset_active) begin
        reset();
        return;
      end

      // Strobe acceptance
      accept = strobe_q && !(recall_active && recall_age >= 1 && recall_age <= 7);
      if (strobe_q && !accept) begin
        strobe_error = 1'b1;
        strobe_errors++;
      end
      if (accept) begin
        recall_active = 1'b1;
        recall_age    = 0;
        accepted_counter.push_back(counter);
        if (accepted_counter.size() > 64)
          void'(accepted_counter.pop_front());
      end

      // Recall sequence
      slot_start = 1'b0;
      load       = 1'b0;
      write_back = 1'b0;
      if (recall_active) begin
        case (recall_age)
          0: begin
            slot_pointer    = frame_q ? 0 : (slot_pointer + 1) % SOURCES;
            incoming_source = schedule[slot_pointer];
            if (frame_q)
              frame_seen = 1'b1;
          end
          1: begin
            recall_phase = entry_phase[incoming_source];
            recall_freq  = entry_freq[incoming_source];
            recall_stamp = entry_stamp[incoming_source];
            if (stamp_unknown[incoming_source] && recall_freq != 0) begin
              $display("model: source %0d recalled before its stamp was read back",
                       incoming_source);
              model_errors++;
            end
          end
          2: begin
            recall_elapsed = (counter + 3 - recall_stamp) & PHASE_MASK;
            if (recall_elapsed > longest_elapsed)
              longest_elapsed = recall_elapsed;
          end
          3: recall_product = int'((longint'(recall_freq) * longint'(recall_elapsed)) & PHASE_MASK);
          4: begin
            slot_start = 1'b1;
            if (!frame_seen) begin
              load = 1'b0;
            end else if (current_valid && incoming_source == current_source && !software_mark) begin
              load       = 1'b0;
              write_back = 1'b1;
            end else begin
              load       = 1'b1;
              write_back = current_valid && !software_mark;
            end
          end
          default: ;
        endcase
      end

      // Error of block n - 7 against the slot tag of this cycle
      use_error = error_valid[6] && (error_tag[6] == slot_tag);

      // Frequency and proportional terms
      next_step = int'(clamp(longint'(freq) + proportional, -STEP_LIMIT, STEP_LIMIT));
      if (use_error) begin
        next_freq         = int'(clamp(longint'(freq) - longint'(error_value[6] >>> ki_shift),
                                       -FREQ_LIMIT, FREQ_LIMIT));
        next_proportional = -longint'(error_value[6] >>> kp_shift);
        errors_used++;
      end else begin
        next_freq         = freq;
        next_proportional = 0;
      end

      // Phase accumulator
      sum  = longint'(phase) + longint'(step);
      slip = 1'b0;
      code = 0;
      if (slot_start) begin
        slot_starts++;
        if (load) begin
          value             = (longint'(recall_phase) << 15) + longint'(recall_product);
          next_phase        = (1 << 24) | int'(value & 64'h3f_ffff);
          next_freq         = recall_freq;
          next_proportional = 0;
          next_step         = recall_freq;
          loads++;
        end else begin
          next_phase = (1 << 24) | int'(sum & 64'h3f_ffff);
          continues++;
        end
      end else if (sum >= (longint'(1) << 25)) begin
        next_phase = int'(sum - (1 << 22));
        slip       = 1'b1;
        code       = 3;
      end else if (sum < 0) begin
        next_phase = int'(sum + (1 << 22));
        slip       = 1'b1;
        code       = 2;
      end else begin
        next_phase = int'(sum);
        if ((next_phase >> 21) > (phase >> 21)) begin
          slip = 1'b1;
          code = 0;
        end else if ((next_phase >> 21) < (phase >> 21)) begin
          slip = 1'b1;
          code = 1;
        end
      end
      if (slip)
        slips[code]++;

      // Write-back of the outgoing source
      if (write_back) begin
        entry_phase[current_source]   = phase >> 15;
        entry_freq[current_source]    = freq;
        entry_stamp[current_source]   = counter;
        stamp_unknown[current_source] = 1'b0;
        write_backs++;
      end
      if (slot_start) begin
        current_source = incoming_source;
        if (frame_seen)
          current_valid = 1'b1;
        software_mark = 1'b0;
      end

      // Slot tag and preamble window of block n
      if (slot_start) begin
        slot_tag       = !slot_tag;
        block_preamble = preamble_length != 0;
        preamble_count = preamble_length == 0 ? 0 : preamble_length - 1;
      end else begin
        block_preamble = preamble_count != 0;
        if (preamble_count != 0)
          preamble_count--;
      end

      // Block n through the tiles
      if (port_valid) begin
        interpolate(port_block, segment_block, next_phase, result, gardner);
        block_result = result;
      end else begin
        result  = stage_data[0];
        gardner = 0;
      end
      block_valid = port_valid;

      // East port and result stages
      east_valid      = stage_valid[RESULT_STAGES-1];
      east_data       = stage_data[RESULT_STAGES-1];
      east_slip       = stage_valid[RESULT_STAGES-1] && stage_slip[RESULT_STAGES-1];
      east_slip_code  = stage_valid[RESULT_STAGES-1] ? stage_code[RESULT_STAGES-1][1:0] : 2'd0;
      east_slot_start = stage_valid[RESULT_STAGES-1] && stage_start[RESULT_STAGES-1];
      for (int i = RESULT_STAGES - 1; i > 0; i--) begin
        stage_valid[i] = stage_valid[i-1];
        stage_data[i]  = stage_data[i-1];
        stage_slip[i]  = stage_slip[i-1];
        stage_code[i]  = stage_code[i-1];
        stage_start[i] = stage_start[i-1];
      end
      stage_valid[0] = port_valid;
      stage_data[0]  = result;
      stage_slip[0]  = slip;
      stage_code[0]  = code;
      stage_start[0] = slot_start;

      // Error pipeline
      for (int i = 7; i > 0; i--) begin
        error_value[i] = error_value[i-1];
        error_valid[i] = error_valid[i-1];
        error_tag[i]   = error_tag[i-1];
      end
      error_value[0] = gardner;
      error_valid[0] = port_valid && block_preamble;
      error_tag[0]   = slot_tag;

      // Register updates
      phase        = next_phase;
      freq         = next_freq;
      proportional = next_proportional;
      step         = next_step;
      if (freq == FREQ_LIMIT)   freq_at_high++;
      if (freq == -FREQ_LIMIT)  freq_at_low++;
      if (step == STEP_LIMIT)   step_at_high++;
      if (step == -STEP_LIMIT)  step_at_low++;

      segment_block = port_block;
      port_block    = west_block;
      port_valid    = west_valid && lane_enable;
      strobe_q      = slot_strobe;
      frame_q       = slot_frame;
      counter       = (counter + 1) & PHASE_MASK;
      if (recall_active) begin
        recall_age++;
        if (recall_age > 7)
          recall_active = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register access, applied between two edges
    // ------------------------------------------------------------------------

    // True in the cycle that accepts a strobe and in the 4 cycles after it
    function bit in_recall_window();
      bit accepting;
      accepting = strobe_q && !(recall_active && recall_age >= 1 && recall_age <= 7);
      return accepting || (recall_active && recall_age >= 1 && recall_age <= 4);
    endfunction

    // Counter value of the strobe whose recall window holds the given cycle, or -1
    function int recall_window_owner(int value);
      foreach (accepted_counter[i])
        if (((value - accepted_counter[i]) & PHASE_MASK) <= 4)
          return accepted_counter[i];
      return -1;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      int index;
      if (address >= 12'h100 && address < 12'h180) begin
        index = (address - 12'h100) >> 2;
        return 32'(schedule[index]);
      end
      if (address >= 12'h200 && address < 12'h300) begin
        index = (address - 12'h200) >> 3;
        if (address[2])
          return 32'(entry_stamp[index]);
        return {2'b00, 14'(entry_freq[index]), 6'b0, 10'(entry_phase[index])};
      end
      case (address)
        12'h000: return ID_VALUE;
        12'h004: return {31'b0, lane_enable};
        12'h008: return {8'b0, 8'(preamble_length), 3'b0, 5'(ki_shift), 3'b0, 5'(kp_shift)};
        12'h00c: return {11'b0, 5'(slot_pointer), 3'b0, 5'(current_source), 5'b0,
                         current_valid, frame_seen, strobe_error};
        12'h010: return {2'b00, 14'(freq), 6'b0, 10'(phase >> 15)};
        default: return 32'b0;
      endcase
    endfunction

    // The stamp is the counter of this cycle when the bench knows that the
    // write is applied now, else it stays open until STAMP is read back
    function void write(logic [11:0] address, logic [31:0] data, bit applied_now = 1'b0);
      int index;
      if (address >= 12'h100 && address < 12'h180) begin
        index = (address - 12'h100) >> 2;
        schedule[index] = int'(data[4:0]);
      end else if (address >= 12'h200 && address < 12'h300) begin
        if (!address[2]) begin
          index = (address - 12'h200) >> 3;
          entry_phase[index]   = int'(data[9:0]);
          entry_freq[index]    = sign_extend_14(int'(data[29:16]));
          entry_stamp[index]   = applied_now ? counter : 0;
          stamp_unknown[index] = !applied_now;
          if (index == current_source)
            software_mark = 1'b1;
        end
      end else begin
        case (address)
          12'h004: lane_enable = data[0];
          12'h008: begin
            kp_shift        = int'(data[4:0]);
            ki_shift        = int'(data[12:8]);
            preamble_length = int'(data[23:16]);
          end
          12'h00c: if (data[0]) strobe_error = 1'b0;
          default: ;
        endcase
      end
    endfunction

    function void resolve_stamp(int index, int value);
      entry_stamp[index]   = value;
      stamp_unknown[index] = 1'b0;
    endfunction

  endclass

endpackage
