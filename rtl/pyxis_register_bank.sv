// ============================================================================
// pyxis_register_bank.sv  Register bank and compute side of handshake
// ============================================================================

module pyxis_register_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // handshake with the fabric domain
  input  logic        request_seen,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // recall state
  input  logic        access_blocked,
  input  logic        strobe_ignored,
  input  logic        frame_locked,
  input  logic        current_valid,
  input  logic [4:0]  current_source,
  input  logic [4:0]  slot_pointer,
  input  logic [9:0]  live_phase,
  input  logic [13:0] live_freq,

  // cache and schedule port
  output logic        entry_write,
  output logic [4:0]  entry_index,
  output logic [9:0]  entry_write_phase,
  output logic [13:0] entry_write_freq,
  input  logic [9:0]  entry_read_phase,
  input  logic [13:0] entry_read_freq,
  input  logic [24:0] entry_read_stamp,
  output logic        schedule_write,
  output logic [4:0]  schedule_index,
  output logic [4:0]  schedule_write_source,
  input  logic [4:0]  schedule_read_source,

  // register fields
  output logic        lane_enable,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [7:0]  preamble_length
);

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  // The fabric holds address, direction and data from before the request
  // rises until the acknowledge returns, so one capture here takes a stable
  // copy and nothing else in this domain reads the held registers.
  logic        access_pending;
  logic        capture;
  logic        apply;
  logic [9:0]  access_address;
  logic        access_write;
  // Data bits 31:30 and 15:13 hold no writable field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] access_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign capture = request_seen & !acknowledge & !access_pending;
  assign apply   = access_pending & !access_blocked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_address <= '0;
      access_write   <= 1'b0;
      access_data    <= '0;
    end else if (capture) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_pending <= 1'b0;
    end else if (capture) begin
      access_pending <= 1'b1;
    end else if (apply) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (apply) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic select_control;
  logic select_loop;
  logic select_status;
  logic select_schedule;
  logic select_entry;

  assign select_control  = access_address == 10'h001;
  assign select_loop     = access_address == 10'h002;
  assign select_status   = access_address == 10'h003;
  assign select_schedule = access_address[9:5] == 5'b00010;
  assign select_entry    = access_address[9:6] == 4'b0010 && !access_address[0];

  logic write_strobe;

  assign write_strobe = apply & access_write;

  assign schedule_index        = access_address[4:0];
  assign schedule_write        = write_strobe & select_schedule;
  assign schedule_write_source = access_data[4:0];

  assign entry_index       = access_address[5:1];
  assign entry_write       = write_strobe & select_entry;
  assign entry_write_phase = access_data[9:0];
  assign entry_write_freq  = access_data[29:16];

  // --------------------------------------------------------------------------
  // CTRL and LOOP
  // --------------------------------------------------------------------------

  logic control_enable;
  logic control_clk;
  logic loop_enable;
  logic loop_clk;

  assign control_enable = (write_strobe & select_control) | !reset_n;
  assign loop_enable    = (write_strobe & select_loop) | !reset_n;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      lane_enable <= 1'b1;
    end else begin
      lane_enable <= access_data[0];
    end
  end

  always_ff @(posedge loop_clk) begin
    if (!reset_n) begin
      kp_shift        <= 5'd10;
      ki_shift        <= 5'd18;
      preamble_length <= 8'd64;
    end else begin
      kp_shift        <= access_data[4:0];
      ki_shift        <= access_data[12:8];
      preamble_length <= access_data[23:16];
    end
  end

  // --------------------------------------------------------------------------
  // STATUS
  // --------------------------------------------------------------------------

  logic strobe_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_error <= 1'b0;
    end else if (strobe_ignored) begin
      strobe_error <= 1'b1;
    end else if (write_strobe && select_status && access_data[0]) begin
      strobe_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // ID, CTRL, LOOP, STATUS, LIVE, SCHEDULE, ENTRY and STAMP in address order
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    casez (access_address)
      10'b00_0000_0000: read_value = 32'h5059_5452;
      10'b00_0000_0001: read_value = {31'd0, lane_enable};
      10'b00_0000_0010: read_value = {8'd0, preamble_length, 3'd0, ki_shift, 3'd0, kp_shift};
      10'b00_0000_0011: read_value = {11'd0, slot_pointer, 3'd0, current_source, 5'd0, current_valid, frame_locked, strobe_error};
      10'b00_0000_0100: read_value = {2'd0, live_freq, 6'd0, live_phase};
      10'b00_010?_????: read_value = {27'd0, schedule_read_source};
      10'b00_10??_???0: read_value = {2'd0, entry_read_freq, 6'd0, entry_read_phase};
      10'b00_10??_???1: read_value = {7'd0, entry_read_stamp};
      default:          read_value = '0;
    endcase
  end

  // No reset: the fabric side completes a read whose acknowledge it has seen
  // until its synchronized view of the compute reset falls, so a compute
  // reset must leave the data of a read already applied in place. The
  // four-phase handshake applies no access while the fabric side samples it.
  always_ff @(posedge clk) begin
    if (apply && !access_write) begin
      read_data <= read_value;
    end
  end

endmodule
