// ============================================================================
// pyxis_phase_cache.sv  Phase cache entries and slot schedule
// ============================================================================

module pyxis_phase_cache (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [24:0] counter,

  // software entry write
  input  logic        entry_write,
  input  logic [4:0]  entry_write_index,
  input  logic [9:0]  entry_write_phase,
  input  logic [13:0] entry_write_freq,

  // write-back at slot start
  input  logic        writeback,
  input  logic [4:0]  writeback_index,
  input  logic [9:0]  live_phase,
  input  logic [13:0] live_freq,

  // entry read
  input  logic [4:0]  entry_read_index,
  output logic [9:0]  entry_read_phase,
  output logic [13:0] entry_read_freq,
  output logic [24:0] entry_read_stamp,

  // schedule
  input  logic        schedule_write,
  input  logic [4:0]  schedule_write_index,
  input  logic [4:0]  schedule_write_source,
  input  logic [4:0]  schedule_read_index,
  output logic [4:0]  schedule_read_source
);

  logic [9:0]  phase  [32];
  logic [13:0] freq   [32];
  logic [24:0] stamp  [32];
  logic [4:0]  source [32];

  // --------------------------------------------------------------------------
  // Entry write bus
  // --------------------------------------------------------------------------

  logic        write_any;
  logic [4:0]  write_index;
  logic [9:0]  write_phase;
  logic [13:0] write_freq;
  logic [24:0] write_stamp;

  assign write_any = entry_write | writeback;

  assign write_index = writeback ? writeback_index : entry_write_index;

  // The reset value is driven onto the shared bus, and every entry clock gate
  // is open during reset, so the entry flops need no reset gate of their own.
  always_comb begin
    if (!reset_n) begin
      write_phase = '0;
      write_freq  = '0;
      write_stamp = '0;
    end else if (writeback) begin
      write_phase = live_phase;
      write_freq  = live_freq;
      write_stamp = counter;
    end else begin
      write_phase = entry_write_phase;
      write_freq  = entry_write_freq;
      write_stamp = counter;
    end
  end

  // --------------------------------------------------------------------------
  // Cache entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic enable;
    logic entry_clk;

    assign enable = (write_any && write_index == 5'(i)) || !reset_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [9:0]  entry_phase;
    logic [13:0] entry_freq;
    logic [24:0] entry_stamp;

    always_ff @(posedge entry_clk) begin
      entry_phase <= write_phase;
      entry_freq  <= write_freq;
      entry_stamp <= write_stamp;
    end

    assign phase[i] = entry_phase;
    assign freq[i]  = entry_freq;
    assign stamp[i] = entry_stamp;
  end

  assign entry_read_phase = phase[entry_read_index];
  assign entry_read_freq  = freq[entry_read_index];
  assign entry_read_stamp = stamp[entry_read_index];

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 32; i++) begin : g_slot
    logic enable;
    logic slot_clk;

    assign enable = (schedule_write && schedule_write_index == 5'(i)) || !reset_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [4:0] slot_source;

    always_ff @(posedge slot_clk) begin
      if (!reset_n) begin
        slot_source <= 5'(i);
      end else begin
        slot_source <= schedule_write_source;
      end
    end

    assign source[i] = slot_source;
  end

  assign schedule_read_source = source[schedule_read_index];

endmodule
