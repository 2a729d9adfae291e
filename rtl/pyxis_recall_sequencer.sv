// ============================================================================
// pyxis_recall_sequencer.sv  Slot strobe, recall pipeline and write-back
// ============================================================================

module pyxis_recall_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        slot_strobe,
  input  logic        slot_frame,

  // schedule and cache read data
  input  logic [4:0]  scheduled_source,
  input  logic [6:0]  entry_phase,
  input  logic [13:0] entry_freq,
  input  logic [21:0] entry_stamp,

  // software entry write, for the written-by-software mark
  input  logic        entry_write,
  input  logic [4:0]  entry_write_index,

  output logic        strobe_captured,
  output logic        recall_busy,
  output logic        access_window,
  output logic        entry_stage,
  output logic        strobe_ignored,
  output logic [4:0]  next_pointer,
  output logic [4:0]  incoming_source,
  output logic [4:0]  slot_pointer,
  output logic [4:0]  current_source,
  output logic        current_valid,
  output logic        frame_locked,
  output logic [24:0] counter,
  output logic        writeback,

  output logic        slot_start,
  output logic        slot_load,
  output logic [24:0] load_phase,
  output logic [13:0] load_freq
);

  // --------------------------------------------------------------------------
  // Slot port registers
  // --------------------------------------------------------------------------

  logic frame_captured;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_captured <= 1'b0;
      frame_captured  <= 1'b0;
    end else begin
      strobe_captured <= slot_strobe;
      frame_captured  <= slot_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter <= '0;
    end else begin
      counter <= counter + 25'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Strobe acceptance and recall window
  // --------------------------------------------------------------------------

  logic       strobe_accepted;
  logic [2:0] recall_count;

  assign recall_busy     = recall_count != 3'd0;
  assign strobe_accepted = strobe_captured & !recall_busy;
  assign strobe_ignored  = strobe_captured & recall_busy;

  // Accesses wait in the accepting cycle and the 4 after it, so that none
  // lands between the schedule read at s+1 and the write-back at s+5.
  assign access_window   = strobe_accepted | (recall_count >= 3'd4);

  // Counts 7 down to 1 over the cycles s+1 to s+7 after the accepting cycle s
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recall_count <= 3'd0;
    end else if (strobe_accepted) begin
      recall_count <= 3'd7;
    end else if (recall_busy) begin
      recall_count <= recall_count - 3'd1;
    end
  end

  logic elapsed_stage;
  logic projection_stage;

  assign entry_stage      = recall_count == 3'd7;
  assign elapsed_stage    = recall_count == 3'd6;
  assign projection_stage = recall_count == 3'd5;

  // --------------------------------------------------------------------------
  // Edge s+1: pointer and schedule
  // --------------------------------------------------------------------------

  logic recall_frame;

  assign next_pointer = frame_captured ? 5'd0 : slot_pointer + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_pointer    <= '0;
      incoming_source <= '0;
      recall_frame    <= 1'b0;
    end else if (strobe_accepted) begin
      slot_pointer    <= next_pointer;
      incoming_source <= scheduled_source;
      recall_frame    <= frame_captured;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_locked <= 1'b0;
    end else if (strobe_accepted && frame_captured) begin
      frame_locked <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Edge s+2: cache entry
  // --------------------------------------------------------------------------

  // Only V[21:0] reaches the accumulator, so the phase above bit 6, the stamp
  // above bit 21 and the elapsed count and product above bit 21 are not kept.
  logic [6:0]  recalled_phase;
  logic [13:0] recalled_freq;
  logic [21:0] recalled_stamp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recalled_phase <= '0;
      recalled_freq  <= '0;
      recalled_stamp <= '0;
    end else if (entry_stage) begin
      recalled_phase <= entry_phase;
      recalled_freq  <= entry_freq;
      recalled_stamp <= entry_stamp;
    end
  end

  // --------------------------------------------------------------------------
  // Edge s+3: elapsed cycles
  // --------------------------------------------------------------------------

  // The counter runs 3 cycles behind the load edge s+5 here
  logic [21:0] elapsed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      elapsed <= '0;
    end else if (elapsed_stage) begin
      elapsed <= counter[21:0] + 22'd3 - recalled_stamp;
    end
  end

  // --------------------------------------------------------------------------
  // Edge s+4: projection and slot start
  // --------------------------------------------------------------------------

  function automatic logic [21:0] carry_row(logic [21:0] a, logic [21:0] b, logic [21:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Radix-4 Booth rows of the frequency word, each a full 22-bit row so that
  // the sum modulo 2^22 needs no sign extension
  logic [14:0] booth_bits;
  logic [21:0] booth_row [7];
  logic [6:0]  booth_negative;
  logic [21:0] booth_correction;
  logic [21:0] product_next;
  logic [21:0] product;

  assign booth_bits = {recalled_freq, 1'b0};

  for (genvar j = 0; j < 7; j++) begin : g_booth
    logic [2:0]  digit;
    logic        single;
    logic        double;
    logic [21:0] multiple;

    assign digit    = booth_bits[2*j+2:2*j];
    assign single   = digit[1] ^ digit[0];
    assign double   = (digit == 3'b011) || (digit == 3'b100);
    assign multiple = double ? {elapsed[20:0], 1'b0} : single ? elapsed : 22'd0;

    assign booth_negative[j] = digit[2];
    assign booth_row[j]      = (digit[2] ? ~multiple : multiple) << (2 * j);
  end

  always_comb begin
    booth_correction = '0;
    for (int j = 0; j < 7; j++) begin
      booth_correction[2*j] = booth_negative[j];
    end
  end

  // Carry-save tree over the eight rows, then one carry-propagate add
  logic [21:0] sum_a;
  logic [21:0] carry_a;
  logic [21:0] sum_b;
  logic [21:0] carry_b;
  logic [21:0] sum_c;
  logic [21:0] carry_c;
  logic [21:0] sum_d;
  logic [21:0] carry_d;
  logic [21:0] sum_e;
  logic [21:0] carry_e;
  logic [21:0] sum_f;
  logic [21:0] carry_f;

  assign sum_a   = booth_row[0] ^ booth_row[1] ^ booth_row[2];
  assign carry_a = carry_row(booth_row[0], booth_row[1], booth_row[2]);
  assign sum_b   = booth_row[3] ^ booth_row[4] ^ booth_row[5];
  assign carry_b = carry_row(booth_row[3], booth_row[4], booth_row[5]);
  assign sum_c   = sum_a ^ carry_a ^ sum_b;
  assign carry_c = carry_row(sum_a, carry_a, sum_b);
  assign sum_d   = carry_b ^ booth_row[6] ^ booth_correction;
  assign carry_d = carry_row(carry_b, booth_row[6], booth_correction);
  assign sum_e   = sum_c ^ carry_c ^ sum_d;
  assign carry_e = carry_row(sum_c, carry_c, sum_d);
  assign sum_f   = sum_e ^ carry_e ^ carry_d;
  assign carry_f = carry_row(sum_e, carry_e, carry_d);

  assign product_next = sum_f + carry_f;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product <= '0;
    end else if (projection_stage) begin
      product <= product_next;
    end
  end

  logic software_written;
  logic same_source;
  logic keep_phase;

  assign same_source = incoming_source == current_source;
  assign keep_phase  = current_valid & same_source & !software_written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_start <= 1'b0;
      slot_load  <= 1'b0;
      writeback  <= 1'b0;
    end else begin
      slot_start <= projection_stage;
      slot_load  <= projection_stage & (current_valid | recall_frame) & !keep_phase;
      writeback  <= projection_stage & current_valid & !software_written;
    end
  end

  logic [6:0] load_integer_fraction;

  assign load_integer_fraction = recalled_phase + product[21:15];

  assign load_phase = {3'b100, load_integer_fraction, product[14:0]};
  assign load_freq  = recalled_freq;

  // --------------------------------------------------------------------------
  // Edge s+5: current source
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_source <= '0;
      current_valid  <= 1'b0;
    end else if (slot_start) begin
      current_source <= incoming_source;
      current_valid  <= current_valid | recall_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      software_written <= 1'b0;
    end else if (slot_start) begin
      software_written <= 1'b0;
    end else if (entry_write && entry_write_index == current_source) begin
      software_written <= 1'b1;
    end
  end

endmodule
