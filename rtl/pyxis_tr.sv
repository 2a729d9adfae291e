// ============================================================================
// pyxis_tr.sv  Pyxis-TR timing-recovery interpolator top
// ============================================================================

module pyxis_tr #(
  parameter int SCAN_CHAINS = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  input  logic                   west_valid,
  input  logic [255:0]           west_xi,
  input  logic [255:0]           west_xq,
  input  logic [255:0]           west_yi,
  input  logic [255:0]           west_yq,
  output logic                   east_valid,
  output logic [255:0]           east_xi,
  output logic [255:0]           east_xq,
  output logic [255:0]           east_yi,
  output logic [255:0]           east_yq,
  output logic                   east_slip,
  output logic [1:0]             east_slip_code,
  output logic                   east_slot_start,
  input  logic                   slot_strobe,
  input  logic                   slot_frame,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,
  input  logic                   scan_en,
  // Chains are stitched by scan insertion, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // The tile is hardened once with its default parameters, so the spine
  // takes the same tap count.
  localparam int TAPS = 5;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic compute_reset_n;
  logic fabric_reset_n;
  logic fabric_compute_reset_n;

  reset_sync u_compute_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .scan_en       (scan_en),
    .reset_n       (compute_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk           (fabric_clk),
    .async_reset_n (fabric_rst_n),
    .scan_en       (scan_en),
    .reset_n       (fabric_reset_n)
  );

  reset_sync u_fabric_compute_reset (
    .clk           (fabric_clk),
    .async_reset_n (rst_n),
    .scan_en       (scan_en),
    .reset_n       (fabric_compute_reset_n)
  );

  // --------------------------------------------------------------------------
  // Control, cache and registers
  // --------------------------------------------------------------------------

  logic [9:0]  live_phase;
  logic [13:0] live_freq;
  logic        slot_start;
  logic        slot_load;
  logic [24:0] load_phase;
  logic [13:0] load_freq;
  logic        lane_enable;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [7:0]  preamble_length;

  pyxis_control u_control (
    .clk                    (clk),
    .reset_n                (compute_reset_n),
    .fabric_clk             (fabric_clk),
    .fabric_reset_n         (fabric_reset_n),
    .fabric_compute_reset_n (fabric_compute_reset_n),
    .scan_en                (scan_en),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hburst                 (hburst),
    .hprot                  (hprot),
    .hmastlock              (hmastlock),
    .hready                 (hready),
    .hwdata                 (hwdata),
    .hreadyout              (hreadyout),
    .hresp                  (hresp),
    .hrdata                 (hrdata),
    .slot_strobe            (slot_strobe),
    .slot_frame             (slot_frame),
    .live_phase             (live_phase),
    .live_freq              (live_freq),
    .slot_start             (slot_start),
    .slot_load              (slot_load),
    .load_phase             (load_phase),
    .load_freq              (load_freq),
    .lane_enable            (lane_enable),
    .kp_shift               (kp_shift),
    .ki_shift               (ki_shift),
    .preamble_length        (preamble_length)
  );

  // --------------------------------------------------------------------------
  // West port
  // --------------------------------------------------------------------------

  logic              block_valid;
  logic [3:0][255:0] block_samples;

  pyxis_west_port u_west_port (
    .clk           (clk),
    .reset_n       (compute_reset_n),
    .lane_enable   (lane_enable),
    .west_valid    (west_valid),
    .west_samples  ({west_yq, west_yi, west_xq, west_xi}),
    .block_valid   (block_valid),
    .block_samples (block_samples)
  );

  // --------------------------------------------------------------------------
  // Timing loop
  // --------------------------------------------------------------------------

  logic [9:0]       next_phase;
  logic             next_preamble;
  logic [3:0][20:0] segment_errors;
  logic             result_valid;
  logic             result_slip;
  logic [1:0]       result_slip_code;
  logic             result_slot_start;

  // Every segment and tile sees the same valid and preamble flags, so the first
  // tile of each stream and segment 0 stand for the rest. East flags come from
  // the timing loop, and scan insertion stitches the tile chains.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       segment_error_valid;
  logic [15:0]      tile_error_valid;
  logic [15:0]      tile_result_valid;
  logic [15:0]      tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  pyxis_timing_loop u_timing_loop (
    .clk               (clk),
    .reset_n           (compute_reset_n),
    .scan_en           (scan_en),
    .block_valid       (block_valid),
    .slot_start        (slot_start),
    .slot_load         (slot_load),
    .load_phase        (load_phase),
    .load_freq         (load_freq),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .preamble_length   (preamble_length),
    .error_valid       (segment_error_valid[0]),
    .segment_errors    (segment_errors),
    .next_phase        (next_phase),
    .next_preamble     (next_preamble),
    .live_phase        (live_phase),
    .live_freq         (live_freq),
    .result_valid      (result_valid),
    .result_slip       (result_slip),
    .result_slip_code  (result_slip_code),
    .result_slot_start (result_slot_start)
  );

  // --------------------------------------------------------------------------
  // Stream segments and tiles
  // --------------------------------------------------------------------------

  logic [3:0]                       window_valid;
  logic [3:0][3:0][8*(TAPS+7)-1:0]  window_samples;
  logic [3:0][5:0]                  window_phase;
  logic [3:0]                       window_preamble;
  logic [3:0][3:0][63:0]            tile_samples;
  logic [3:0][3:0][18:0]            tile_errors;
  logic [3:0][255:0]                result_samples;

  for (genvar s = 0; s < 4; s++) begin : g_segment
    pyxis_segment #(
      .TAPS (TAPS)
    ) u_segment (
      .clk              (clk),
      .reset_n          (compute_reset_n),
      .scan_en          (scan_en),
      .block_valid      (block_valid),
      .block_samples    (block_samples[s]),
      .next_phase       (next_phase),
      .next_preamble    (next_preamble),
      .window_valid     (window_valid[s]),
      .window_samples   (window_samples[s]),
      .window_phase     (window_phase[s]),
      .window_preamble  (window_preamble[s]),
      .tile_samples     (tile_samples[s]),
      .result_samples   (result_samples[s]),
      .tile_error_valid (tile_error_valid[4*s]),
      .tile_errors      (tile_errors[s]),
      .error_valid      (segment_error_valid[s]),
      .error_sum        (segment_errors[s])
    );
  end

  // Tile t serves stream t / 4 and outputs 8 (t % 4) to 8 (t % 4) + 7.
  for (genvar t = 0; t < 16; t++) begin : g_tile
    pyxis_tile u_tile (
      .clk          (clk),
      .rst_n        (compute_reset_n),
      .win_valid    (window_valid[t/4]),
      .win_samples  (window_samples[t/4][t%4]),
      .win_phase    (window_phase[t/4]),
      .win_preamble (window_preamble[t/4]),
      .res_valid    (tile_result_valid[t]),
      .res_samples  (tile_samples[t/4][t%4]),
      .ted_valid    (tile_error_valid[t]),
      .ted_error    (tile_errors[t/4][t%4]),
      .scan_en      (scan_en),
      .scan_in      (1'b0),
      .scan_out     (tile_scan_out[t])
    );
  end

  // --------------------------------------------------------------------------
  // East port
  // --------------------------------------------------------------------------

  pyxis_east_port u_east_port (
    .clk               (clk),
    .reset_n           (compute_reset_n),
    .result_valid      (result_valid),
    .result_samples    (result_samples),
    .result_slip       (result_slip),
    .result_slip_code  (result_slip_code),
    .result_slot_start (result_slot_start),
    .east_valid        (east_valid),
    .east_samples      ({east_yq, east_yi, east_xq, east_xi}),
    .east_slip         (east_slip),
    .east_slip_code    (east_slip_code),
    .east_slot_start   (east_slot_start)
  );

  assign scan_out = '0;

endmodule
