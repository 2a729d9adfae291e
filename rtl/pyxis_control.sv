// ============================================================================
// pyxis_control.sv  Phase cache, recall, registers and AHB-Lite
// ============================================================================

module pyxis_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,
  input  logic        fabric_compute_reset_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // Every beat is taken as a single transfer, so burst, protection and lock
  // are not used.
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // slot ports
  input  logic        slot_strobe,
  input  logic        slot_frame,

  // timing loop
  input  logic [9:0]  live_phase,
  input  logic [13:0] live_freq,
  output logic        slot_start,
  output logic        slot_load,
  output logic [24:0] load_phase,
  output logic [13:0] load_freq,

  // register fields
  output logic        lane_enable,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [7:0]  preamble_length
);

  // --------------------------------------------------------------------------
  // Clock-domain crossing
  // --------------------------------------------------------------------------

  logic        request;
  logic        request_seen;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] read_data;

  sync_cell u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_seen)
  );

  sync_cell u_acknowledge_sync (
    .clk     (fabric_clk),
    .reset_n (fabric_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Fabric domain
  // --------------------------------------------------------------------------

  pyxis_ahb_slave u_ahb_slave (
    .fabric_clk             (fabric_clk),
    .fabric_reset_n         (fabric_reset_n),
    .fabric_compute_reset_n (fabric_compute_reset_n),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hready                 (hready),
    .hwdata                 (hwdata),
    .hreadyout              (hreadyout),
    .hresp                  (hresp),
    .hrdata                 (hrdata),
    .request                (request),
    .request_address        (request_address),
    .request_write          (request_write),
    .request_data           (request_data),
    .acknowledge_seen       (acknowledge_seen),
    .read_data              (read_data)
  );

  // --------------------------------------------------------------------------
  // Compute domain
  // --------------------------------------------------------------------------

  logic        strobe_captured;
  logic        recall_busy;
  logic        access_window;
  logic        entry_stage;
  logic        strobe_ignored;
  logic [4:0]  next_pointer;
  logic [4:0]  incoming_source;
  logic [4:0]  slot_pointer;
  logic [4:0]  current_source;
  logic        current_valid;
  logic        frame_locked;
  logic [24:0] counter;
  logic        writeback;

  logic        entry_write;
  logic [4:0]  entry_index;
  logic [9:0]  entry_write_phase;
  logic [13:0] entry_write_freq;
  logic [4:0]  entry_read_index;
  logic [9:0]  entry_read_phase;
  logic [13:0] entry_read_freq;
  logic [24:0] entry_read_stamp;

  logic        schedule_write;
  logic [4:0]  schedule_index;
  logic [4:0]  schedule_write_source;
  logic [4:0]  schedule_read_index;
  logic [4:0]  schedule_read_source;

  // Register accesses are never applied in the accepting cycle or the 4 after
  // it, so the recall and the registers share one read port each on the
  // schedule and on the cache.
  assign schedule_read_index = (strobe_captured && !recall_busy) ? next_pointer : schedule_index;
  assign entry_read_index    = entry_stage ? incoming_source : entry_index;

  pyxis_recall_sequencer u_recall_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .slot_strobe       (slot_strobe),
    .slot_frame        (slot_frame),
    .scheduled_source  (schedule_read_source),
    .entry_phase       (entry_read_phase[6:0]),
    .entry_freq        (entry_read_freq),
    .entry_stamp       (entry_read_stamp[21:0]),
    .entry_write       (entry_write),
    .entry_write_index (entry_index),
    .strobe_captured   (strobe_captured),
    .recall_busy       (recall_busy),
    .access_window     (access_window),
    .entry_stage       (entry_stage),
    .strobe_ignored    (strobe_ignored),
    .next_pointer      (next_pointer),
    .incoming_source   (incoming_source),
    .slot_pointer      (slot_pointer),
    .current_source    (current_source),
    .current_valid     (current_valid),
    .frame_locked      (frame_locked),
    .counter           (counter),
    .writeback         (writeback),
    .slot_start        (slot_start),
    .slot_load         (slot_load),
    .load_phase        (load_phase),
    .load_freq         (load_freq)
  );

  pyxis_phase_cache u_phase_cache (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .counter               (counter),
    .entry_write           (entry_write),
    .entry_write_index     (entry_index),
    .entry_write_phase     (entry_write_phase),
    .entry_write_freq      (entry_write_freq),
    .writeback             (writeback),
    .writeback_index       (current_source),
    .live_phase            (live_phase),
    .live_freq             (live_freq),
    .entry_read_index      (entry_read_index),
    .entry_read_phase      (entry_read_phase),
    .entry_read_freq       (entry_read_freq),
    .entry_read_stamp      (entry_read_stamp),
    .schedule_write        (schedule_write),
    .schedule_write_index  (schedule_index),
    .schedule_write_source (schedule_write_source),
    .schedule_read_index   (schedule_read_index),
    .schedule_read_source  (schedule_read_source)
  );

  pyxis_register_bank u_register_bank (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .request_seen          (request_seen),
    .request_address       (request_address),
    .request_write         (request_write),
    .request_data          (request_data),
    .acknowledge           (acknowledge),
    .read_data             (read_data),
    .access_blocked        (access_window),
    .strobe_ignored        (strobe_ignored),
    .frame_locked          (frame_locked),
    .current_valid         (current_valid),
    .current_source        (current_source),
    .slot_pointer          (slot_pointer),
    .live_phase            (live_phase),
    .live_freq             (live_freq),
    .entry_write           (entry_write),
    .entry_index           (entry_index),
    .entry_write_phase     (entry_write_phase),
    .entry_write_freq      (entry_write_freq),
    .entry_read_phase      (entry_read_phase),
    .entry_read_freq       (entry_read_freq),
    .entry_read_stamp      (entry_read_stamp),
    .schedule_write        (schedule_write),
    .schedule_index        (schedule_index),
    .schedule_write_source (schedule_write_source),
    .schedule_read_source  (schedule_read_source),
    .lane_enable           (lane_enable),
    .kp_shift              (kp_shift),
    .ki_shift              (ki_shift),
    .preamble_length       (preamble_length)
  );

endmodule
