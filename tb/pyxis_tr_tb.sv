// ============================================================================
// pyxis_tr_tb.sv  Self-checking top-level testbench of Pyxis-TR
// ============================================================================

`timescale 1ns/1ps

module pyxis_tr_tb;

  import pyxis_tr_tb_model_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b1;
  logic         fabric_clk   = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic         west_valid   = 1'b0;
  logic [255:0] west_xi      = '0;
  logic [255:0] west_xq      = '0;
  logic [255:0] west_yi      = '0;
  logic [255:0] west_yq      = '0;
  logic         east_valid;
  logic [255:0] east_xi;
  logic [255:0] east_xq;
  logic [255:0] east_yi;
  logic [255:0] east_yq;
  logic         east_slip;
  logic [1:0]   east_slip_code;
  logic         east_slot_start;
  logic         slot_strobe  = 1'b0;
  logic         slot_frame   = 1'b0;
  logic         hsel         = 1'b0;
  logic [11:0]  haddr        = '0;
  logic [1:0]   htrans       = 2'b00;
  logic         hwrite       = 1'b0;
  logic [2:0]   hsize        = 3'b010;
  logic [2:0]   hburst       = 3'b000;
  logic [3:0]   hprot        = 4'b0011;
  logic         hmastlock    = 1'b0;
  logic         hready;
  logic [31:0]  hwdata       = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en      = 1'b0;
  logic [19:0]  scan_in      = '0;
  logic [19:0]  scan_out;

  bit           hready_low   = 1'b0;

  assign hready = hready_low ? 1'b0 : hreadyout;

  pyxis_tr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .west_valid      (west_valid),
    .west_xi         (west_xi),
    .west_xq         (west_xq),
    .west_yi         (west_yi),
    .west_yq         (west_yq),
    .east_valid      (east_valid),
    .east_xi         (east_xi),
    .east_xq         (east_xq),
    .east_yi         (east_yi),
    .east_yq         (east_yq),
    .east_slip       (east_slip),
    .east_slip_code  (east_slip_code),
    .east_slot_start (east_slot_start),
    .slot_strobe     (slot_strobe),
    .slot_frame      (slot_frame),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hready          (hready),
    .hwdata          (hwdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run options and bookkeeping
  // ==========================================================================

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int  FABRIC_PERIOD_PS = 2500;
  localparam real EDGE_MARGIN_NS   = 0.06;
  localparam int  TRACE_LINES      = 16384;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_LOOP   = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_LIVE   = 12'h010;

  string        test_name    = "workload";
  string        trace_name   = "model_trace";
  int           seed         = 1;
  real          period_ns    = 0.941;
  int           clk_period_ps = 941;
  int           clk_high_ps  = 470;
  int           clk_low_ps   = 471;
  real          clk_origin_ns = 1.0;
  int           fabric_origin_ps = 1300;
  real          fabric_next_rise = 0.0;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  int           error_count  = 0;
  int           max_errors   = 10;
  int           cycle        = -1;
  real          last_rise_time = 0.0;
  bit           finished     = 1'b0;

  pyxis_model   model;
  bit           model_running = 1'b0;
  bit           model_defined = 1'b0;
  bit           reset_seen    = 1'b0;
  int           model_notes   = 0;

  function automatic string stream_name(int s);
    case (s)
      0: return "east_xi";
      1: return "east_xq";
      2: return "east_yi";
      default: return "east_yq";
    endcase
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    report_figures();
    $display("SUMMARY test=%s cycles=%0d slot_starts=%0d loads=%0d continues=%0d write_backs=%0d",
             test_name, cycle, model.slot_starts, model.loads, model.continues, model.write_backs);
    $display("SUMMARY slips=%0d/%0d/%0d/%0d strobe_errors=%0d errors_used=%0d freq_limits=%0d/%0d step_limits=%0d/%0d longest_elapsed=%0d",
             model.slips[0], model.slips[1], model.slips[2], model.slips[3], model.strobe_errors,
             model.errors_used, model.freq_at_high, model.freq_at_low, model.step_at_high,
             model.step_at_low, model.longest_elapsed);
    $display("SUMMARY transfers applied=%0d dropped=%0d uncertain=%0d (landed %0d) error_responses=%0d okay_after_fall=%0d",
             outcome_count[OUTCOME_APPLIED], outcome_count[OUTCOME_DROPPED],
             outcome_count[OUTCOME_UNCERTAIN], cut_writes_landed, error_responses, okay_after_fall);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  always @(posedge clk)
    if (error_count >= max_errors)
      finish_run();

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The fabric edges carry a deterministic jitter of up to 20 ps, so that the
  // reset helpers can find every future edge.
  function automatic longint fabric_rise_ps(longint index);
    longint spread;
    spread = ((index * 7919 + longint'(seed) * 104729) % 41) - 20;
    return longint'(fabric_origin_ps) + index * FABRIC_PERIOD_PS + spread;
  endfunction

  // The time is copied to a real first, because Verilator 5.046 takes
  // $realtime in whole nanoseconds inside a product
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.941;
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps   = clk_period_ps / 2;
    clk_low_ps    = clk_period_ps - clk_high_ps;
    #(clk_origin_ns);
    forever begin
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
      #(clk_low_ps / 1000.0);
    end
  end

  initial begin
    longint index;
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    fabric_origin_ps = 1100 + ((seed * 377) % FABRIC_PERIOD_PS);
    index = 0;
    forever begin
      #((fabric_rise_ps(index) - now_ps()) / 1000.0);
      fabric_clk       = 1'b1;
      fabric_next_rise = fabric_rise_ps(index + 1) / 1000.0;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      index++;
    end
  end

  function automatic bit near_clk_rise(real time_ns);
    longint offset;
    offset = (longint'(time_ns * 1000.0) - longint'(clk_origin_ns * 1000.0)) % clk_period_ps;
    if (offset < 0)
      offset += clk_period_ps;
    return offset < EDGE_MARGIN_NS * 1000.0 || offset > clk_period_ps - EDGE_MARGIN_NS * 1000.0;
  endfunction

  function automatic bit near_fabric_rise(real time_ns);
    longint target;
    longint index;
    longint distance;
    target = longint'(time_ns * 1000.0);
    index  = (target - fabric_origin_ps) / FABRIC_PERIOD_PS;
    for (longint i = index - 1; i <= index + 1; i++) begin
      distance = target - fabric_rise_ps(i);
      if (distance < 0)
        distance = -distance;
      if (distance < EDGE_MARGIN_NS * 1000.0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Index of the last rising fabric_clk edge at or before a time
  function automatic longint fabric_edge_index(real time_ns);
    longint time_ps;
    longint index;
    time_ps = longint'(time_ns * 1000.0);
    index   = (time_ps - fabric_origin_ps) / FABRIC_PERIOD_PS + 1;
    while (fabric_rise_ps(index) > time_ps)
      index--;
    return index;
  endfunction

  // Rising fabric_clk edges after one time, up to and including another
  function automatic int fabric_edges_between(real start_ns, real end_ns);
    return int'(fabric_edge_index(end_ns) - fabric_edge_index(start_ns));
  endfunction

  function automatic real fabric_edge_after(real time_ns, int count);
    return real'(fabric_rise_ps(fabric_edge_index(time_ns) + count)) / 1000.0;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  typedef struct {
    real fall;
    real rise;
  } reset_interval_t;

  reset_interval_t compute_resets [$];
  reset_interval_t fabric_resets  [$];

  // Both edges of rst_n are kept clear of every rising edge of both clocks,
  // because rst_n also enters a reset synchronizer on fabric_clk.
  function automatic bit reset_time_safe(real start, bit compute, real compute_ns,
                                         bit fabric, real fabric_ns);
    if (compute) begin
      if (near_clk_rise(start) || near_clk_rise(start + compute_ns))
        return 1'b0;
      if (near_fabric_rise(start) || near_fabric_rise(start + compute_ns))
        return 1'b0;
    end
    if (fabric)
      if (near_fabric_rise(start) || near_fabric_rise(start + fabric_ns))
        return 1'b0;
    return 1'b1;
  endfunction

  // Safe start nearest to a planned time, searched in 13 ps steps both ways
  function automatic real reset_start_near(real target, bit compute, real compute_ns,
                                           bit fabric, real fabric_ns);
    real candidate;
    for (int step = 0; step < 12; step++)
      for (int side = 0; side < 2; side++) begin
        candidate = side == 0 ? target - 0.013 * step : target + 0.013 * step;
        if (candidate > $realtime && reset_time_safe(candidate, compute, compute_ns, fabric, fabric_ns))
          return candidate;
      end
    return -1.0;
  endfunction

  task automatic pulse_reset(input bit compute, input real compute_ns,
                             input bit fabric, input real fabric_ns,
                             input real fall_near = 0.0);
    real start;
    real first_release;
    start = -1.0;
    if (fall_near > 0.0) begin
      start = reset_start_near(fall_near, compute, compute_ns, fabric, fabric_ns);
      if (start < 0.0)
        fail($sformatf("no reset start clear of the clock edges near %0.3f ns", fall_near));
    end
    if (start < 0.0) begin
      start = $realtime + 0.011;
      while (!reset_time_safe(start, compute, compute_ns, fabric, fabric_ns))
        start += 0.013;
    end
    #(start - $realtime);

    // start, not $realtime: Verilator 5.046 puts $realtime in whole
    // nanoseconds into an assignment pattern
    if (compute) begin
      rst_n      = 1'b0;
      reset_seen = 1'b1;
      compute_resets.push_back('{fall: start, rise: 1.0e9});
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
      fabric_resets.push_back('{fall: start, rise: 1.0e9});
    end
    if (compute && fabric) begin
      first_release = compute_ns < fabric_ns ? compute_ns : fabric_ns;
      #(first_release);
      if (compute_ns <= fabric_ns) begin
        rst_n = 1'b1;
        compute_resets[$].rise = $realtime;
      end
      if (fabric_ns <= compute_ns) begin
        fabric_rst_n = 1'b1;
        fabric_resets[$].rise = $realtime;
      end
      if (compute_ns != fabric_ns) begin
        #((compute_ns > fabric_ns ? compute_ns : fabric_ns) - first_release);
        if (compute_ns > fabric_ns) begin
          rst_n = 1'b1;
          compute_resets[$].rise = $realtime;
        end else begin
          fabric_rst_n = 1'b1;
          fabric_resets[$].rise = $realtime;
        end
      end
    end else if (compute) begin
      #(compute_ns);
      rst_n = 1'b1;
      compute_resets[$].rise = $realtime;
    end else begin
      #(fabric_ns);
      fabric_rst_n = 1'b1;
      fabric_resets[$].rise = $realtime;
    end
  endtask

  // Copy of the two-flop compute reset synchronizer, used only to step the model
  logic reset_q1 = 1'b0;
  logic reset_q2 = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_q1 <= 1'b0;
      reset_q2 <= 1'b0;
    end else begin
      reset_q1 <= 1'b1;
      reset_q2 <= reset_q1;
    end

  // ==========================================================================
  // Compute-domain stimulus state
  // ==========================================================================

  typedef struct {
    int  spacing;
    bit  frame;
    bit  ignore_hold;
    real after_time;
  } strobe_request_t;

  strobe_request_t strobe_plan [$];
  int           strobe_timer   = 1000;
  int           strobe_hold    = 0;
  int           traffic_percent = 0;
  int           data_mode      = 0;
  int           symbol_carry [STREAMS] = '{0, 0, 0, 0};
  bit           trace_active   = 1'b0;
  int           trace_length   = 0;
  int           trace_start    = 0;
  logic [1027:0] trace_in  [TRACE_LINES];
  logic [1031:0] trace_out [TRACE_LINES];

  bit           drive_valid    = 1'b0;
  block_t       drive_block;
  bit           drive_strobe   = 1'b0;
  bit           drive_frame    = 1'b0;

  int           switch_slot    = 0;
  int           frame_length   = 32;

  bit           pin_armed      = 1'b0;
  bit           pin_write      = 1'b0;
  logic [11:0]  pin_address    = '0;
  logic [31:0]  pin_data       = '0;
  int           pin_after      = 0;
  int           pin_strobe     = -1;

  int           port_range_ends = 0;

  // ==========================================================================
  // Figures
  // ==========================================================================

  typedef struct {
    bit     valid;
    int     capture;
    block_t data;
  } block_record_t;

  block_record_t block_ring [16];
  int           latency_min       = 1000;
  int           latency_max       = -1;
  int           latency_measured  = 0;
  int           accepted_strobes [$];
  int           recall_max        = -1;
  int           recall_measured   = 0;
  bit           workload_window   = 1'b0;
  int           workload_first    = -1;
  int           workload_last     = -1;
  int           workload_blocks   = 0;
  int           slot_start_seen   = 0;
  block_t       last_valid_east;
  bit           last_valid_known  = 1'b0;

  task automatic report_figures();
    if (test_name == "workload" && workload_blocks > 0) begin
      if (workload_blocks == workload_last - workload_first + 1)
        $display("FIGURE samples_per_cycle %0d", BLOCK_SAMPLES);
      else
        $display("FIGURE samples_per_cycle %0.2f",
                 real'(workload_blocks * BLOCK_SAMPLES) / real'(workload_last - workload_first + 1));
    end
    if (latency_measured > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (recall_measured > 0)
      $display("FIGURE recall_cycles %0d", recall_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Model stepping at the compute clock edge
  // ==========================================================================

  always @(posedge clk) begin
    if (model_running) begin
      if (!reset_q2 && reset_seen)
        model_defined = 1'b1;
      model.step_edge(!reset_q2, drive_valid, drive_block, drive_strobe, drive_frame);
      if (!reset_q2) begin
        accepted_strobes.delete();
        for (int s = 0; s < STREAMS; s++)
          last_valid_east.stream[s] = '0;
        last_valid_known = model_defined;
      end
      else if (model.recall_active && model.recall_age == 1)
        accepted_strobes.push_back(cycle);
      block_ring[(cycle + 16) % 16].valid   = model.block_valid && model_defined;
      block_ring[(cycle + 16) % 16].capture = cycle;
      block_ring[(cycle + 16) % 16].data    = model.block_result;
    end
    cycle++;
    last_rise_time = $realtime;
  end

  // ==========================================================================
  // Output checks, figures and stimulus at the falling edge of clk
  // ==========================================================================

  function automatic void check_outputs();
    logic [255:0] seen [STREAMS];
    seen[0] = east_xi;
    seen[1] = east_xq;
    seen[2] = east_yi;
    seen[3] = east_yq;
    if (east_valid !== model.east_valid)
      fail($sformatf("east_valid expected %0b seen %0b", model.east_valid, east_valid));
    if (east_slip !== model.east_slip || east_slip_code !== model.east_slip_code)
      fail($sformatf("east_slip/east_slip_code expected %0b/%0d seen %0b/%0d",
                     model.east_slip, model.east_slip_code, east_slip, east_slip_code));
    if (east_slot_start !== model.east_slot_start)
      fail($sformatf("east_slot_start expected %0b seen %0b", model.east_slot_start, east_slot_start));
    for (int s = 0; s < STREAMS; s++)
      if (seen[s] !== model.east_data.stream[s])
        for (int k = 0; k < BLOCK_SAMPLES; k++)
          if (seen[s][8*k +: 8] !== model.east_data.stream[s][8*k +: 8]) begin
            fail($sformatf("%s sample %0d expected %0d seen %0d (phase %0d.%0d)",
                           stream_name(s), k, $signed(model.east_data.stream[s][8*k +: 8]),
                           $signed(seen[s][8*k +: 8]), model.phase >> 21, (model.phase >> 15) & 63));
            break;
          end
  endfunction

  // Port-level rules that hold whatever the model says
  function automatic void check_port_rules();
    logic [255:0] seen [STREAMS];
    seen[0] = east_xi;
    seen[1] = east_xq;
    seen[2] = east_yi;
    seen[3] = east_yq;
    if (east_valid === 1'b1) begin
      for (int s = 0; s < STREAMS; s++)
        last_valid_east.stream[s] = seen[s];
      last_valid_known = 1'b1;
      if (east_slip === 1'b1 && east_slip_code[1] === 1'b1)
        port_range_ends++;
    end else begin
      if (east_slip !== 1'b0 || east_slip_code !== 2'd0 || east_slot_start !== 1'b0)
        fail("east_slip, east_slip_code or east_slot_start raised without east_valid");
      if (last_valid_known)
        for (int s = 0; s < STREAMS; s++)
          if (seen[s] !== last_valid_east.stream[s]) begin
            fail($sformatf("%s changed while east_valid is 0", stream_name(s)));
            break;
          end
    end
  endfunction

  function automatic void measure_figures();
    logic [255:0] seen [STREAMS];
    int match_count;
    int lag;
    bit equal;
    block_record_t record;
    if (east_valid !== 1'b1)
      return;
    seen[0] = east_xi;
    seen[1] = east_xq;
    seen[2] = east_yi;
    seen[3] = east_yq;

    // West-to-east latency by search over the blocks captured earlier
    match_count = 0;
    lag     = 0;
    for (int d = 1; d < 16; d++) begin
      record = block_ring[(cycle - d + 16) % 16];
      if (record.valid && record.capture == cycle - d) begin
        equal = 1'b1;
        for (int s = 0; s < STREAMS; s++)
          if (seen[s] !== record.data.stream[s])
            equal = 1'b0;
        if (equal) begin
          match_count++;
          lag = d;
        end
      end
    end
    if (match_count == 1) begin
      latency_measured++;
      if (lag < latency_min) latency_min = lag;
      if (lag > latency_max) latency_max = lag;
    end

    // Recall from the strobe capture edge to the east slot-start block
    if (east_slot_start === 1'b1) begin
      slot_start_seen++;
      while (accepted_strobes.size() > 0 && accepted_strobes[0] < cycle - 20)
        void'(accepted_strobes.pop_front());
      if (accepted_strobes.size() == 0) begin
        fail("east_slot_start without an accepted strobe");
      end else begin
        recall_measured++;
        if (cycle - accepted_strobes[0] - 4 > recall_max)
          recall_max = cycle - accepted_strobes[0] - 4;
        void'(accepted_strobes.pop_front());
      end
    end

    if (workload_window) begin
      if (workload_first < 0)
        workload_first = cycle;
      workload_last = cycle;
      workload_blocks++;
    end
  endfunction

  function automatic void make_block(output block_t block);
    int symbol [17];
    int value;
    for (int s = 0; s < STREAMS; s++) begin
      if (data_mode == 1) begin
        symbol[0] = symbol_carry[s];
        for (int k = 1; k < 17; k++)
          symbol[k] = 64 * random_range(0, 3) - 96;
        symbol_carry[s] = symbol[16];
        for (int k = 0; k < 16; k++) begin
          value = symbol[k] + random_range(-3, 3);
          block.stream[s][16*k +: 8] = value[7:0];
          value = (symbol[k] + symbol[k+1]) / 2 + random_range(-3, 3);
          block.stream[s][16*k + 8 +: 8] = value[7:0];
        end
      end else if (data_mode == 2) begin
        block.stream[s] = drive_block.stream[s];
      end else begin
        for (int k = 0; k < 8; k++)
          block.stream[s][32*k +: 32] = random32();
      end
    end
  endfunction

  // Read data candidates: the register value in every compute cycle in which
  // a waiting read could have been applied. None is taken once rst_n is low,
  // because an access applied after the fall is never acknowledged.
  bit           read_watch        = 1'b0;
  logic [11:0]  read_watch_address = '0;
  real          read_watch_time   = 0.0;
  logic [31:0]  read_candidates [$];

  always @(negedge clk) begin
    logic [31:0] value;
    bit strobe_now;
    bit frame_now;
    block_t block;

    // Outputs of this cycle
    if (model_running && model_defined && !trace_active)
      check_outputs();
    if (model_running && model_defined)
      check_port_rules();
    if (model_running && model_defined && !trace_active)
      measure_figures();
    if (model_running && model.model_errors > model_notes) begin
      fail("reference model reports an inconsistency");
      model_notes = model.model_errors;
    end

    // Pinned access, in cycle s + 5 of the first strobe accepted after it was issued
    if (pin_armed && model_running)
      foreach (model.accepted_counter[i])
        if (pin_armed && model.accepted_counter[i] >= pin_after
            && model.counter == model.accepted_counter[i] + 5) begin
          if (pin_write)
            model.write(pin_address, pin_data, 1'b1);
          pin_strobe = model.accepted_counter[i];
          pin_armed  = 1'b0;
        end

    if (read_watch && rst_n && last_rise_time > read_watch_time && !model.in_recall_window()) begin
      value = model.read(read_watch_address);
      if (read_candidates.size() == 0 || read_candidates[$] != value)
        read_candidates.push_back(value);
    end

    // Inputs of this cycle
    strobe_now = 1'b0;
    frame_now  = 1'b0;
    if (trace_active) begin
      // The cycle that starts the replay has no line yet, and an index
      // below 0 reads random bits from a random start.
      if (cycle >= trace_start && cycle - trace_start < trace_length) begin
        {rst_n, west_valid, slot_strobe, slot_frame, west_yq, west_yi, west_xq, west_xi}
          = trace_in[cycle - trace_start];
        if (!rst_n)
          reset_seen = 1'b1;
        fabric_rst_n = rst_n;
        drive_valid  = west_valid;
        drive_block.stream[0] = west_xi;
        drive_block.stream[1] = west_xq;
        drive_block.stream[2] = west_yi;
        drive_block.stream[3] = west_yq;
        drive_strobe = slot_strobe;
        drive_frame  = slot_frame;
      end
    end else begin
      if (strobe_timer < 1000)
        strobe_timer++;
      if (strobe_plan.size() > 0 && strobe_timer >= strobe_plan[0].spacing
          && (strobe_hold == 0 || strobe_plan[0].ignore_hold)
          && ($realtime + clk_low_ps / 1000.0 > strobe_plan[0].after_time + EDGE_MARGIN_NS)) begin
        strobe_now   = 1'b1;
        frame_now    = strobe_plan[0].frame;
        strobe_timer = 0;
        void'(strobe_plan.pop_front());
      end
      make_block(block);
      drive_block  = block;
      drive_valid  = random_range(0, 99) < traffic_percent;
      drive_strobe = strobe_now;
      drive_frame  = frame_now;
      west_valid   = drive_valid;
      west_xi      = block.stream[0];
      west_xq      = block.stream[1];
      west_yi      = block.stream[2];
      west_yq      = block.stream[3];
      slot_strobe  = strobe_now;
      slot_frame   = frame_now;
    end
  end

  // ==========================================================================
  // Trace replay check
  // ==========================================================================

  int trace_checked  = 0;
  int trace_disagree = 0;

  always @(negedge clk) begin
    logic [1031:0] expected;
    logic [1031:0] seen;
    logic [1031:0] predicted;
    int line;
    if (trace_active) begin
      line = cycle - trace_start;
      if (line >= 0 && line < trace_length) begin
        expected = trace_out[line];
        seen = {1'b1, 2'b00, east_valid, east_slip, east_slip_code, east_slot_start,
                east_yq, east_yi, east_xq, east_xi};
        if (expected[1031]) begin
          trace_checked++;
          if (seen[1030:0] !== expected[1030:0])
            fail($sformatf("trace line %0d: expected valid/slip/code/start %0b/%0b/%0d/%0b, seen %0b/%0b/%0d/%0b, data %s",
                           line, expected[1028], expected[1027], expected[1026:1025], expected[1024],
                           seen[1028], seen[1027], seen[1026:1025], seen[1024],
                           seen[1023:0] === expected[1023:0] ? "equal" : "differs"));
          if (model_defined) begin
            predicted = {1'b1, 2'b00, model.east_valid, model.east_slip, model.east_slip_code,
                         model.east_slot_start, model.east_data.stream[3], model.east_data.stream[2],
                         model.east_data.stream[1], model.east_data.stream[0]};
            if (predicted[1030:0] !== expected[1030:0]) begin
              trace_disagree++;
              if (trace_disagree <= 3)
                $display("NOTE trace line %0d: the bench reference model differs from the trace", line);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    int          waits;
    real         address_time;
    real         done_time;
    int          counter_address;
    int          counter_done;
  } transfer_t;

  // Bound of the Interface Definition, section 7.2. It holds as well for a
  // transfer taken while the acknowledge of the one before is returning, for
  // which the model checks allow 12 because they use a wider clock ratio.
  localparam int WAIT_LIMIT = 10;

  // Bounds for every transfer, including one taken while the acknowledge of
  // the one before is returning. An ERROR counts its first cycle, in which
  // hreadyout is also 0.
  localparam int OKAY_WAIT_LIMIT  = 12;
  localparam int ERROR_WAIT_LIMIT = 14;

  // Address edge of the transfer being driven, for resets placed against it
  event address_driven;
  real  address_edge_time = 0.0;

  bit bus_busy        = 1'b0;
  bit strobe_at_address = 1'b0;
  bit strobe_at_address_frame = 1'b0;

  function automatic void idle_bus();
    hsel      = random_range(0, 3) == 0;
    htrans    = 2'b00;
    haddr     = 12'(random32());
    hwrite    = random32() % 2;
    hsize     = 3'b010;
    hburst    = 3'(random32());
    hprot     = 4'(random32());
    hmastlock = 1'b0;
  endfunction

  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, input logic [2:0] size,
                              input bit back_to_back, output transfer_t result);
    bit error_first;
    if (!back_to_back)
      @(negedge fabric_clk);

    // Address phase
    hsel      = 1'b1;
    haddr     = address;
    htrans    = 2'b10;
    hwrite    = write;
    hsize     = size;
    hburst    = 3'(random32());
    hprot     = 4'(random32());
    hmastlock = random32() % 8 == 0;
    bus_busy               = 1'b1;
    result.address_time    = fabric_next_rise;
    result.counter_address = model.counter;
    address_edge_time      = fabric_next_rise;
    -> address_driven;
    if (strobe_at_address) begin
      strobe_plan.push_back('{spacing: 1, frame: strobe_at_address_frame, ignore_hold: 1'b1,
                              after_time: fabric_next_rise});
      strobe_at_address = 1'b0;
    end
    if (!write) begin
      read_candidates.delete();
      read_watch_address = address;
      read_watch_time    = fabric_next_rise;
      read_watch         = 1'b1;
    end

    // Data phase
    @(negedge fabric_clk);
    idle_bus();
    hwdata = write ? data : random32();
    result.waits = 0;
    error_first  = 1'b0;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1)
        error_first = 1'b1;
      else if (error_first)
        fail("hresp dropped between the two ERROR cycles");
      result.waits++;
      if (result.waits > 400) begin
        fail($sformatf("AHB transfer to 0x%03h never completed", address));
        break;
      end
      @(negedge fabric_clk);
    end
    if (hresp === 1'b1 && !error_first)
      fail("ERROR response without its first cycle");
    if (hresp !== 1'b1 && error_first)
      fail("first ERROR cycle not followed by the second");
    result.error        = hresp === 1'b1;
    result.rdata        = hrdata;
    result.done_time    = fabric_next_rise;
    result.counter_done = model.counter;
    read_watch = 1'b0;
    bus_busy   = 1'b0;
  endtask

  // Monitor: OKAY with no wait outside a data phase, and while in fabric reset
  bit fabric_reset_at_rise = 1'b0;
  bit fabric_reset_seen    = 1'b0;
  bit data_phase           = 1'b0;

  // A netlist starts from any state, so the port is judged only once a
  // fabric reset has been sampled.
  always @(posedge fabric_clk) begin
    fabric_reset_at_rise <= !fabric_rst_n;
    if (!fabric_rst_n)
      fabric_reset_seen <= 1'b1;
    data_phase           <= bus_busy;
  end

  always @(negedge fabric_clk) begin
    if (fabric_reset_at_rise && !fabric_rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("hreadyout/hresp not 1/0 while the fabric domain is in reset");
    if (fabric_reset_seen && !data_phase && fabric_rst_n && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("hreadyout/hresp not 1/0 outside a data phase");
  end

  // ==========================================================================
  // Register access with the expected outcome
  // ==========================================================================

  localparam int OUTCOME_APPLIED   = 0;
  localparam int OUTCOME_DROPPED   = 1;
  localparam int OUTCOME_UNCERTAIN = 2;

  int outcome_count [3] = '{0, 0, 0};
  int error_responses   = 0;
  int cut_writes_landed = 0;

  function automatic bit legal_size(logic [11:0] address, logic [2:0] size);
    return size == 3'b010 && address[1:0] == 2'b00;
  endfunction

  // Names for messages, as functions because Verilator pads a choice
  // between two string literals to the longer one
  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // View of the compute reset in the AHB-Lite slave: it falls at the second
  // or third fabric_clk edge after rst_n falls, and rises at the fourth or
  // fifth after rst_n rises (reset_sync, then sync_cell). A decision at an
  // edge uses the view from before it.
  localparam int VIEW_FALL_EARLY = 2;
  localparam int VIEW_FALL_LATE  = 3;
  localparam int VIEW_RISE_EARLY = 4;
  localparam int VIEW_RISE_LATE  = 5;

  int okay_after_fall = 0;

  // Classify a transfer against the reset intervals logged so far
  task automatic judge_transfer(input bit write, input logic [11:0] address,
                                input logic [31:0] data, input logic [2:0] size,
                                input transfer_t t, input bit check_read,
                                input bit model_write, output int outcome,
                                output bit cleared);
    real shadow;
    bit  fabric_at_address;
    bit  fabric_during;
    bit  fabric_shadow;
    bit  compute_known;
    real compute_fall;
    real compute_rise;
    bit  compute_cut;
    bit  compute_held;
    bit  compute_shadow;
    int  address_edge;
    int  done_edge;
    int  release_edge;
    int  error_first;
    int  error_last;
    shadow = 3.0 * FABRIC_PERIOD_NS + 0.1;
    fabric_at_address = 1'b0;
    fabric_during     = 1'b0;
    fabric_shadow     = 1'b0;
    foreach (fabric_resets[i]) begin
      if (fabric_resets[i].fall < t.address_time && fabric_resets[i].rise > t.address_time)
        fabric_at_address = 1'b1;
      if (fabric_resets[i].fall > t.address_time && fabric_resets[i].fall < t.done_time)
        fabric_during = 1'b1;
      if (fabric_resets[i].rise <= t.address_time && t.address_time < fabric_resets[i].rise + shadow)
        fabric_shadow = 1'b1;
    end

    // Latest compute reset that fell before the transfer ended, in fabric
    // edges from its fall and its rise
    compute_known = 1'b0;
    compute_fall  = 0.0;
    compute_rise  = 0.0;
    foreach (compute_resets[i])
      if (compute_resets[i].fall < t.done_time) begin
        compute_known = 1'b1;
        compute_fall  = compute_resets[i].fall;
        compute_rise  = compute_resets[i].rise;
      end
    compute_cut    = 1'b0;
    compute_held   = 1'b0;
    compute_shadow = 1'b0;
    address_edge   = 0;
    done_edge      = 0;
    if (compute_known) begin
      done_edge = fabric_edges_between(compute_fall, t.done_time);
      if (compute_fall > t.address_time) begin
        compute_cut = 1'b1;
      end else begin
        address_edge = fabric_edges_between(compute_fall, t.address_time);
        release_edge = compute_rise < t.address_time
                       ? fabric_edges_between(compute_rise, t.address_time) : 0;
        if (release_edge <= VIEW_RISE_EARLY)
          compute_held = 1'b1;
        else if (release_edge <= VIEW_RISE_LATE)
          compute_shadow = 1'b1;
      end
    end

    outcome = OUTCOME_DROPPED;
    cleared = 1'b0;
    if (t.error)
      error_responses++;
    if (t.error && t.waits > ERROR_WAIT_LIMIT)
      fail($sformatf("transfer to 0x%03h: ERROR after %0d cycles with hreadyout 0, at most %0d allowed",
                     address, t.waits, ERROR_WAIT_LIMIT));
    if (!t.error && t.waits > OKAY_WAIT_LIMIT)
      fail($sformatf("transfer to 0x%03h: OKAY after %0d wait states, at most %0d allowed",
                     address, t.waits, OKAY_WAIT_LIMIT));
    if (fabric_at_address) begin
      if (t.error || t.waits != 0)
        fail($sformatf("transfer to 0x%03h in fabric reset was not a zero-wait OKAY", address));
    end else if (fabric_during) begin
      outcome = (t.waits == 0 && !t.error) ? OUTCOME_DROPPED : OUTCOME_UNCERTAIN;
    end else if (fabric_shadow && t.waits == 0 && !t.error) begin
      outcome = OUTCOME_DROPPED;
    end else if (!legal_size(address, size)) begin
      if (!t.error || t.waits != 1)
        fail($sformatf("transfer to 0x%03h size %0d: %s after %0d cycles, expected ERROR at once",
                       address, size, response_name(t.error), t.waits));
    end else if (t.error && (compute_cut || compute_held || compute_shadow)) begin

      // The first ERROR cycle follows the edge at which the slave's view
      // falls, or the address edge if that is later
      error_first = address_edge > VIEW_FALL_EARLY + 1 ? address_edge : VIEW_FALL_EARLY + 1;
      error_last  = address_edge > VIEW_FALL_LATE + 1 ? address_edge : VIEW_FALL_LATE + 1;
      if (done_edge - 2 < error_first || done_edge - 2 > error_last)
        fail($sformatf("transfer to 0x%03h: first ERROR cycle at fabric edge %0d after rst_n fell, expected %0d to %0d",
                       address, done_edge - 2, error_first, error_last));
    end else if (compute_held) begin
      fail($sformatf("transfer to 0x%03h taken %0d fabric edges after rst_n fell was not answered with ERROR",
                     address, address_edge));
    end else if (compute_cut && done_edge > VIEW_FALL_LATE + 1) begin
      fail($sformatf("transfer to 0x%03h met a compute reset and ended with OKAY at fabric edge %0d after rst_n fell, at most %0d allowed",
                     address, done_edge, VIEW_FALL_LATE + 1));
    end else if (compute_cut) begin

      // Applied and acknowledged before the slave saw the reset, which then
      // cleared whatever it wrote
      outcome = OUTCOME_APPLIED;
      cleared = 1'b1;
      okay_after_fall++;
      if (!write && check_read)
        check_read_data(address, t.rdata);
    end else begin
      if (t.error)
        fail($sformatf("transfer to 0x%03h size %0d: response ERROR, expected OKAY", address, size));
      else if (t.waits == 0)
        fail($sformatf("transfer to 0x%03h completed with no wait state, so it was not taken", address));
      else begin
        outcome = OUTCOME_APPLIED;
        if (write && model_write)
          model.write(address, data);
        if (!write && address == ADDRESS_STATUS && t.rdata[1] != t.rdata[2])
          fail($sformatf("STATUS 0x%08h: FRAME_LOCKED and CURRENT_VALID differ", t.rdata));
        if (!write && check_read)
          check_read_data(address, t.rdata);
      end
    end
    outcome_count[outcome]++;
  endtask

  function automatic void check_read_data(logic [11:0] address, logic [31:0] rdata);
    foreach (read_candidates[i])
      if (read_candidates[i] == rdata)
        return;
    fail($sformatf("read of 0x%03h returned 0x%08h, expected %s", address, rdata,
                   read_candidates.size() > 0 ? $sformatf("0x%08h", read_candidates[$])
                                              : "no compute cycle"));
  endfunction

  // ==========================================================================
  // Transfer executor
  // ==========================================================================

  // Every access runs through this one process, so that the transfer and its
  // judgement exist once in the compiled bench.

  localparam int KIND_WRITE   = 0;
  localparam int KIND_READ    = 1;
  localparam int KIND_ENTRY   = 2;
  localparam int KIND_STAMP   = 3;
  localparam int KIND_RESOLVE = 4;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] previous_word;
    logic [2:0]  size;
    bit          back_to_back;
    bit          check;
    bit          hold;
    bit          pinned;
    int          counter_low;
    int          counter_high;
  } request_t;

  request_t    request_queue [$];
  int          requests_issued    = 0;
  int          requests_done      = 0;
  transfer_t   completed_transfer;
  int          completed_outcome  = OUTCOME_DROPPED;
  logic [31:0] completed_rdata    = '0;

  function automatic logic [11:0] schedule_address(int slot);
    return 12'h100 + 12'(4 * slot);
  endfunction

  function automatic logic [11:0] entry_address(int source);
    return 12'h200 + 12'(8 * source);
  endfunction

  function automatic logic [11:0] stamp_address(int source);
    return 12'h204 + 12'(8 * source);
  endfunction

  function automatic logic [31:0] entry_word(int phase_value, int freq_value);
    return {2'b00, 14'(freq_value), 6'b0, 10'(phase_value)};
  endfunction

  // The stamp of a software write tells the cycle in which it was applied
  function automatic void check_stamp(int source, logic [31:0] stamp, int counter_low,
                                      int counter_high);
    int low_distance;
    int high_distance;
    low_distance  = (int'(stamp) - counter_low) & PHASE_MASK;
    high_distance = (counter_high - int'(stamp)) & PHASE_MASK;
    if (stamp[31:25] != 0 || low_distance == 0 || low_distance > 100000 || high_distance > 100000)
      fail($sformatf("STAMP[%0d] = %0d outside the write's cycles %0d to %0d", source, stamp,
                     counter_low, counter_high));
    else if (model.recall_window_owner(int'(stamp)) >= 0)
      fail($sformatf("write to ENTRY[%0d] applied at counter %0d, inside the recall window of the strobe accepted at counter %0d",
                     source, stamp, model.recall_window_owner(int'(stamp))));
    model.resolve_stamp(source, int'(stamp));
  endfunction

  initial begin
    request_t  request;
    transfer_t t;
    int        outcome;
    bit        cleared;
    int        step;
    int        source;
    bit        done;
    bit        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    bit        check;
    forever begin
      wait (request_queue.size() > 0);
      request = request_queue.pop_front();
      source  = (request.address - 12'h200) >> 3;
      if (request.hold)
        strobe_hold++;
      step = 0;
      done = 1'b0;
      while (!done) begin

        // Transfer of this step
        write   = 1'b0;
        address = request.address;
        data    = request.data;
        size    = step == 0 ? request.size : 3'b010;
        check   = 1'b0;
        case (request.kind)
          KIND_WRITE: write = 1'b1;
          KIND_READ:  check = request.check;
          KIND_ENTRY: begin
            write   = step == 0;
            address = step == 0 ? request.address : stamp_address(source);
          end
          KIND_STAMP: address = stamp_address(source);
          default:    address = step == 0 ? request.address : stamp_address(source);
        endcase
        ahb_transfer(write, address, data, size, step == 0 && request.back_to_back, t);
        judge_transfer(write, address, data, size, t, check, !(request.pinned && step == 0), outcome,
                       cleared);
        if (request.pinned && step == 0 && outcome != OUTCOME_APPLIED)
          fail($sformatf("access to 0x%03h pinned to a strobe was not applied", address));
        if (step == 0) begin
          completed_transfer = t;
          completed_outcome  = outcome;
          completed_rdata    = t.rdata;
        end

        // Follow-up
        done = 1'b1;
        if ((request.kind != KIND_WRITE && request.kind != KIND_READ) && !write
            && outcome != OUTCOME_APPLIED)
          fail($sformatf("read of 0x%03h for a stamp or a cut write was not taken", address));
        case (request.kind)
          KIND_ENTRY:
            if (step == 0 && outcome == OUTCOME_APPLIED && !cleared)
              done = 1'b0;
            else if (step == 1)
              check_stamp(source, t.rdata, completed_transfer.counter_address,
                          completed_transfer.counter_done);
          KIND_STAMP:
            check_stamp(source, t.rdata, request.counter_low, request.counter_high);
          KIND_RESOLVE:
            if (step == 0) begin
              if (t.rdata == request.data) begin
                cut_writes_landed++;
                model.write(request.address, request.data);
                request.counter_high = model.counter;
                done = 1'b0;
              end else if (t.rdata != request.previous_word) begin
                fail($sformatf("ENTRY[%0d] = 0x%08h after a cut write, neither 0x%08h nor 0x%08h",
                               source, t.rdata, request.previous_word, request.data));
              end
            end else begin
              check_stamp(source, t.rdata, request.counter_low, request.counter_high);
            end
          default: ;
        endcase
        step++;
      end
      if (request.hold)
        strobe_hold--;
      requests_done++;
    end
  end

  task automatic bus_request(input int kind, input logic [11:0] address,
                             input logic [31:0] data, input logic [2:0] size,
                             input bit back_to_back, input bit check, input bit hold,
                             input logic [31:0] previous_word = '0,
                             input int counter_low = 0, input int counter_high = 0,
                             input bit pinned = 1'b0);
    int ticket;
    ticket = requests_issued;
    requests_issued++;
    request_queue.push_back('{kind: kind, address: address, data: data,
                              previous_word: previous_word, size: size,
                              back_to_back: back_to_back, check: check, hold: hold,
                              pinned: pinned, counter_low: counter_low,
                              counter_high: counter_high});
    wait (requests_done > ticket);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           output transfer_t t, output int outcome,
                           input logic [2:0] size = 3'b010, input bit back_to_back = 1'b0);
    bus_request(KIND_WRITE, address, data, size, back_to_back, 1'b0, 1'b0);
    t       = completed_transfer;
    outcome = completed_outcome;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input bit check = 1'b1, input logic [2:0] size = 3'b010,
                          input bit back_to_back = 1'b0);
    bus_request(KIND_READ, address, 32'b0, size, back_to_back, check, 1'b0);
    data = completed_rdata;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    bus_request(KIND_WRITE, address, data, 3'b010, 1'b0, 1'b0, 1'b1);
  endtask

  task automatic read(input logic [11:0] address);
    bus_request(KIND_READ, address, 32'b0, 3'b010, 1'b0, 1'b1, 1'b0);
  endtask

  task automatic write_entry_word(input int source, input logic [31:0] word);
    bus_request(KIND_ENTRY, entry_address(source), word, 3'b010, 1'b0, 1'b0, 1'b1);
  endtask

  task automatic write_entry(input int source, input int phase_value, input int freq_value);
    write_entry_word(source, entry_word(phase_value, freq_value));
  endtask

  task automatic write_schedule(input int slot, input int source);
    write(schedule_address(slot), 32'(source));
  endtask

  // After a write cut by a reset: read the stamp of an applied write, or find
  // out whether an uncertain one landed whole
  task automatic settle_cut_write(input int source, input logic [31:0] previous_word,
                                  input logic [31:0] written, input transfer_t t,
                                  input int outcome);
    if (outcome == OUTCOME_UNCERTAIN)
      bus_request(KIND_RESOLVE, entry_address(source), written, 3'b010, 1'b0, 1'b0, 1'b0,
                  previous_word, t.counter_address, 0);
    else if (outcome == OUTCOME_APPLIED)
      bus_request(KIND_STAMP, entry_address(source), 32'b0, 3'b010, 1'b0, 1'b0, 1'b0,
                  32'b0, t.counter_address, t.counter_done);
  endtask

  // ==========================================================================
  // Slot helpers
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic queue_slot(input int spacing);
    strobe_plan.push_back('{spacing: spacing, frame: switch_slot == 0, ignore_hold: 1'b0,
                            after_time: 0.0});
    switch_slot = (switch_slot + 1) % frame_length;
  endtask

  task automatic wait_strobes();
    wait (strobe_plan.size() == 0);
    @(negedge clk);
  endtask

  task automatic run_slots(input int count, input int shortest, input int longest);
    int spacing;
    for (int i = 0; i < count; i++) begin
      spacing = random_range(shortest, longest);
      queue_slot(spacing);
      wait_strobes();
    end
    cycles(spacing);
  endtask

  // Strobe placed at the first clk edge after the address phase of the next transfer
  task automatic strobe_with_next_transfer();
    strobe_at_address       = 1'b1;
    strobe_at_address_frame = switch_slot == 0;
    switch_slot = (switch_slot + 1) % frame_length;
  endtask

  task automatic start_with_reset();
    model_running = 1'b1;
    idle_bus();
    cycles(3);
    pulse_reset(1'b1, 20.0, 1'b1, 30.0);
    cycles(6);
  endtask

  task automatic expect_count(input string what, input int value, input int minimum);
    if (value < minimum)
      fail($sformatf("scenario reached %s %0d times, at least %0d needed", what, value, minimum));
  endtask

  // Accesses back to back from the first fabric cycle after a reset ends:
  // writes of schedule slots that no frame reaches, each read back at once
  task automatic access_after_reset(input bit compute);
    transfer_t t;
    int outcome;
    logic [31:0] value;
    int applied;
    applied = 0;
    strobe_hold++;
    for (int i = 0; i < 8; i++) begin
      reg_write(schedule_address(24 + i), 32'(random_range(0, 31)), t, outcome, 3'b010, i > 0);
      if (outcome == OUTCOME_APPLIED)
        applied++;
      reg_read(schedule_address(24 + i), value, 1'b1, 3'b010, 1'b1);
    end
    strobe_hold--;
    if (applied == 0)
      fail($sformatf("no access accepted within 8 transfers after the %s reset",
                     compute ? "compute" : "fabric"));
  endtask

  // ==========================================================================
  // Accesses pinned to a strobe, and phase checks
  // ==========================================================================

  // A strobe captured 3.4 ns after the address edge is accepted 1 or 2 cycles
  // before the request reaches the compute domain. The access then waits out
  // the recall window and is applied in cycle s + 5 exactly, which is where
  // the reference model applies it.
  localparam real PIN_OFFSET_NS = 3.4;

  function automatic void plan_strobe(real after_time, bit frame, int spacing = 1);
    strobe_plan.push_back('{spacing: spacing, frame: frame, ignore_hold: 1'b1,
                            after_time: after_time});
  endfunction

  function automatic bit next_frame();
    bit frame;
    frame       = switch_slot == 0;
    switch_slot = (switch_slot + 1) % frame_length;
    return frame;
  endfunction

  // Address edge of a transfer requested at a falling fabric edge
  function automatic real next_address_edge();
    return fabric_next_rise + FABRIC_PERIOD_NS;
  endfunction

  function automatic longint fabric_rise_after(longint time_ps);
    longint index;
    index = (time_ps - fabric_origin_ps) / FABRIC_PERIOD_PS;
    for (longint i = index - 1; i <= index + 2; i++)
      if (fabric_rise_ps(i) > time_ps)
        return fabric_rise_ps(i);
    return fabric_rise_ps(index + 3);
  endfunction

  // Strobe time for a transfer requested at a falling fabric edge, so that
  // the strobe is accepted the given number of cycles after the request is
  // captured. The request rises at the second fabric edge after the address
  // edge and passes a two-flop synchronizer. This places a strobe against
  // a request in a given cycle whatever the phase of the two clocks.
  function automatic real strobe_after_capture(int offset);
    longint period;
    longint origin;
    longint request_ps;
    longint first_ps;
    period     = longint'(clk_period_ps);
    origin     = longint'(clk_origin_ns * 1000.0);
    request_ps = now_ps();
    repeat (4)
      request_ps = fabric_rise_after(request_ps);
    first_ps = origin + ((request_ps - origin) / period + 1) * period;
    return real'(first_ps + longint'(1 + offset) * period - period / 2) / 1000.0;
  endfunction

  // Access applied in cycle s + 5 of its own strobe. A second strobe can
  // follow the first by a given spacing; below 8 it is ignored and does not
  // move the switch.
  task automatic pinned_access(input bit write, input logic [11:0] address,
                               input logic [31:0] data, input int follow_spacing = 0);
    logic [31:0] stamp;
    repeat (3) @(negedge fabric_clk);
    pin_armed   = 1'b1;
    pin_write   = write;
    pin_address = address;
    pin_data    = data;
    pin_after   = model.counter;
    plan_strobe(next_address_edge() + PIN_OFFSET_NS, next_frame());
    if (follow_spacing > 0)
      plan_strobe(0.0, follow_spacing >= 8 ? next_frame() : 1'b0, follow_spacing);
    bus_request(write ? KIND_WRITE : KIND_READ, address, data, 3'b010, 1'b0, 1'b1, 1'b0,
                32'b0, 0, 0, 1'b1);
    if (pin_armed) begin
      fail($sformatf("access to 0x%03h pinned to a strobe: no strobe accepted", address));
      pin_armed = 1'b0;
    end else if (write && address >= 12'h200 && address < 12'h300 && !address[2]) begin
      reg_read(address + 12'h4, stamp);
      if (stamp != 32'(pin_strobe + 5))
        fail($sformatf("STAMP at 0x%03h = %0d, expected %0d, cycle s + 5 of the strobe at %0d",
                       address + 12'h4, stamp, pin_strobe + 5, pin_strobe));
    end
  endtask

  // Accumulator at the load edge L for an entry recalled with its stamp
  function automatic int recalled_phase(int entry_phase, int entry_freq, int stamp, int load);
    longint value;
    value = (longint'(entry_phase) << 15)
            + longint'(entry_freq) * longint'((load - stamp) & PHASE_MASK);
    return (1 << 24) | int'(value & 64'h3f_ffff);
  endfunction

  // LIVE against an accumulator that moves by freq every cycle after the
  // load (loop idle), read in one of the cycles first to last
  function automatic void check_live(string what, logic [31:0] live, int phase_at_load,
                                     int freq, int load, int first, int last);
    longint phase;
    for (int n = (first > load ? first : load); n <= last; n++) begin
      phase = longint'(phase_at_load) + longint'(freq) * longint'(n - load);
      if (live == {2'b00, 14'(freq), 6'b0, 10'(phase >> 15)})
        return;
    end
    fail($sformatf("%s: LIVE 0x%08h, expected phase 0x%03h and frequency %0d from the load at counter %0d",
                   what, live, phase_at_load >> 15, freq, load));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained traffic over many slot changes, with the figures
  task automatic test_workload();
    start_with_reset();
    frame_length = 20;
    for (int slot = 0; slot < 20; slot++)
      write_schedule(slot, slot == 5 ? 7 : random_range(0, 11));
    for (int i = 0; i < 12; i++)
      write_entry(i, random_range(0, 1023), random_range(-2500, 2500));
    data_mode       = 1;
    traffic_percent = 100;
    cycles(20);
    workload_window = 1'b1;
    for (int i = 0; i < 44; i++) begin
      queue_slot(random_range(48, 110));
      wait_strobes();
      cycles(random_range(10, 30));
      case (i % 4)
        0: read(ADDRESS_LIVE);
        1: read(ADDRESS_STATUS);
        2: read(entry_address(random_range(0, 11)));
        default: read(stamp_address(random_range(0, 11)));
      endcase
    end
    cycles(100);
    workload_window = 1'b0;
    traffic_percent = 0;
    cycles(10);
    expect_count("slot starts", model.slot_starts, 40);
    expect_count("loads", model.loads, 16);
    expect_count("write-backs", model.write_backs, 16);
  endtask

  // Replay of the model trace
  task automatic test_trace();
    int in_file;
    int out_file;
    string in_path;
    string out_path;
    if ($value$plusargs("trace=%s", trace_name) == 0)
      trace_name = "model_trace";
    in_path  = {"tests/cases/", trace_name, "_in.hex"};
    out_path = {"tests/cases/", trace_name, "_out.hex"};
    in_file  = $fopen(in_path, "r");
    out_file = $fopen(out_path, "r");
    if (in_file == 0 || out_file == 0) begin
      fail($sformatf("trace files %s and %s are missing; model/make_trace.py generates them",
                     in_path, out_path));
      return;
    end
    $fclose(in_file);
    $fclose(out_file);
    for (int i = 0; i < TRACE_LINES; i++) begin
      trace_in[i]  = '1;
      trace_out[i] = '1;
    end
    $readmemh(in_path, trace_in);
    $readmemh(out_path, trace_out);
    trace_length = 0;
    while (trace_length < TRACE_LINES && trace_out[trace_length][1030:1029] == 2'b00)
      trace_length++;
    if (trace_length == 0 || trace_in[trace_length-1] === '1 || trace_length == TRACE_LINES)
      fail($sformatf("trace files do not hold matching line counts (%0d output lines)", trace_length));
    model_running = 1'b1;
    rst_n         = 1'b0;
    fabric_rst_n  = 1'b0;
    reset_seen    = 1'b1;
    trace_start   = cycle + 1;
    trace_active  = 1'b1;
    cycles(trace_length + 2);
    trace_active = 1'b0;
    if (trace_checked < trace_length / 2)
      fail($sformatf("only %0d of %0d trace lines carry the check bit", trace_checked, trace_length));
    $display("trace %s: %0d lines, %0d checked, reference model differs on %0d",
             trace_name, trace_length, trace_checked, trace_disagree);
  endtask

  int          frame_source [20];
  logic [31:0] frame_word   [20];
  int          frame_stamp  [20];

  // Schedule and entries of a 20-slot frame, with the stamps read back
  task automatic write_frame();
    for (int slot = 0; slot < 20; slot++) begin
      frame_source[slot] = (3 * slot + 5) % 32;
      frame_word[slot]   = entry_word(random_range(0, 1023), random_range(-3000, 3000));
      write_schedule(slot, frame_source[slot]);
      write_entry_word(frame_source[slot], frame_word[slot]);
      frame_stamp[slot] = model.entry_stamp[frame_source[slot]];
    end
  endtask

  // Compute reset alone: in mid-traffic, at minimum length during a write,
  // the pointer following slot_frame again, and accesses right after
  task automatic test_reset_compute();
    transfer_t t;
    int outcome;
    logic [31:0] value;
    logic [11:0] address;
    int load;
    int source;
    int okay_reads;
    int error_reads;
    int release_edges [4] = '{1, 4, 5, 6};
    string lead_names [3] = '{"from idle", "after an OKAY", "after an ERROR"};
    string side_names [2] = '{"before", "after"};
    real planned;
    int taken_edge;
    real fall_leads [3] = '{3.0, 3.75, 4.5};
    int capture_errors [2] = '{0, 0};
    start_with_reset();
    frame_length = 8;
    for (int slot = 0; slot < 8; slot++)
      write_schedule(slot, (5 * slot + 3) % 32);
    for (int slot = 0; slot < 8; slot++)
      write_entry((5 * slot + 3) % 32, random_range(0, 1023), random_range(-3000, 3000));
    data_mode       = 1;
    traffic_percent = 100;
    run_slots(12, 40, 80);

    // Reset in slot 4 with a read waiting and the switch still running
    queue_slot(60);
    queue_slot(60);
    fork
      begin
        cycles(30);
        fork
          read(ADDRESS_LIVE);
          begin
            #(3.0);
            pulse_reset(1'b1, 10.0, 1'b0, 0.0);
          end
        join
        access_after_reset(1'b1);
      end
      wait_strobes();
    join

    // Preload before the first strobe after reset; the switch is at slot 6
    for (int slot = 0; slot < 8; slot++)
      write_schedule(slot, (7 * slot + 11) % 32);
    for (int slot = 0; slot < 8; slot++)
      write_entry((7 * slot + 11) % 32, random_range(0, 1023), random_range(-3000, 3000));
    read(ADDRESS_STATUS);
    run_slots(2, 40, 60);
    for (int slot = 0; slot < 8; slot++)
      read(entry_address((7 * slot + 11) % 32));
    run_slots(12, 40, 80);
    read(ADDRESS_STATUS);
    if (model.current_source != model.schedule[switch_slot == 0 ? frame_length - 1 : switch_slot - 1])
      fail("current source does not follow the switch after the frame marker");
    for (int slot = 0; slot < 8; slot++)
      read(entry_address((7 * slot + 11) % 32));

    // Minimum-length compute reset in each phase of a write handshake
    for (int k = 0; k < 16; k++) begin
      fork
        begin
          strobe_hold++;
          reg_write(entry_address(k), entry_word(100 + k, 50 * k - 400), t, outcome);
          strobe_hold--;
        end
        begin
          @(negedge fabric_clk);
          #(1.25 + 0.61 * k);
          pulse_reset(1'b1, 10.0, 1'b0, 0.0);
        end
      join
      access_after_reset(1'b1);
      read(entry_address(k));
      read(stamp_address(k));
    end
    run_slots(10, 40, 80);
    expect_count("slot starts", model.slot_starts, 20);

    // Minimum-length reset starting in each of the three fabric cycles after
    // the address phase of a CTRL or ENTRY write, at six phases of each
    traffic_percent = 0;
    for (int k = 0; k < 18; k++) begin
      address = k % 2 == 0 ? ADDRESS_CTRL : entry_address(k);
      strobe_hold++;
      fork
        reg_write(address, k % 2 == 0 ? 32'h0 : entry_word(100 + k, 300 * k - 2500), t, outcome);
        begin
          @(negedge fabric_clk);
          #(1.25 + 2.5 * (k % 3) + 0.15 + 0.41 * (k / 3));
          pulse_reset(1'b1, 10.0, 1'b0, 0.0);
        end
      join
      strobe_hold--;
      if (!t.error)
        fail($sformatf("write to 0x%03h cut by rst_n in data-phase cycle %0d ended with OKAY",
                       address, k % 3 + 1));
      repeat (6) @(negedge fabric_clk);
      reg_read(ADDRESS_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads 0x%08h in the first read after the reset that cut a write", value));
      reg_read(address, value);
      if (value !== (k % 2 == 0 ? 32'h1 : 32'h0))
        fail($sformatf("0x%03h reads 0x%08h after the reset that cut its write", address, value));

      // STATUS read swept across the first frame strobe
      switch_slot = 0;
      @(negedge fabric_clk);
      plan_strobe(next_address_edge() - 0.5 + 0.55 * k, next_frame());
      read(ADDRESS_STATUS);
      cycles(10);
    end

    // LIVE read waiting for its acknowledge, with rst_n falling 0.2 ns before
    // each fabric edge of the wait. Each read follows a recall with a nonzero
    // frequency, so that LIVE changes in every cycle of the wait.
    okay_reads = okay_after_fall;
    error_reads = 0;
    for (int k = 1; k <= 8; k++) begin
      switch_slot = 0;
      write_entry(0, random_range(0, 1023),
                  k % 2 == 0 ? random_range(900, 3000) : random_range(-3000, -900));
      queue_slot(1);
      wait_strobes();
      cycles(8);
      strobe_hold++;
      fork
        reg_read(ADDRESS_LIVE, value);
        begin
          @(address_driven);
          pulse_reset(1'b1, 10.0, 1'b0, 0.0, fabric_edge_after(address_edge_time, k) - 0.2);
        end
      join
      strobe_hold--;
      if (completed_transfer.error)
        error_reads++;
      repeat (6) @(negedge fabric_clk);
    end
    expect_count("LIVE reads ending OKAY after rst_n fell", okay_after_fall - okay_reads, 1);
    expect_count("LIVE reads cut with ERROR", error_reads, 1);

    // Transfers taken at the fabric edge next to the fall of rst_n, from
    // idle and back to back after an OKAY and after an ERROR, with the fall
    // 0.2 ns before and after that edge
    for (int side = 0; side < 2; side++)
      for (int lead = 0; lead < 3; lead++)
        for (int kind = 0; kind < 2; kind++) begin
          fork
            begin
              if (lead == 1)
                reg_read(ADDRESS_STATUS, value);
              else if (lead == 2)
                reg_read(ADDRESS_STATUS + 12'h2, value);
              if (kind == 0) begin
                reg_write(schedule_address(29), 32'(3 * side + lead + 1), t, outcome, 3'b010,
                          lead > 0);
              end else begin
                reg_read(ADDRESS_LIVE, value, 1'b1, 3'b010, lead > 0);
                t = completed_transfer;
              end
            end
            begin
              repeat (lead > 0 ? 2 : 1) @(address_driven);
              pulse_reset(1'b1, 10.0, 1'b0, 0.0, address_edge_time + (side == 0 ? -0.2 : 0.2));
            end
          join
          if (!t.error)
            fail($sformatf("%s taken %s, with rst_n falling just %s its address edge, ended with OKAY",
                           access_name(kind == 0), lead_names[lead], side_names[side]));
          repeat (6) @(negedge fabric_clk);
        end

    // Transfers taken at the fabric edge at which the slave's view of the
    // compute reset falls, with rst_n falling 1.2 to 1.8 fabric periods
    // before the address edge. An ERROR after 2 cycles with hreadyout 0
    // shows that the view fell while the transfer was in its capture cycle.
    foreach (fall_leads[i])
      for (int kind = 0; kind < 2; kind++) begin
        planned = next_address_edge() + FABRIC_PERIOD_NS;
        fork
          begin
            @(negedge fabric_clk);
            if (kind == 0) begin
              reg_write(schedule_address(29), 32'(i + 7), t, outcome);
            end else begin
              reg_read(ADDRESS_LIVE, value);
              t = completed_transfer;
            end
          end
          pulse_reset(1'b1, 10.0, 1'b0, 0.0, planned - fall_leads[i]);
        join
        taken_edge = fabric_edges_between(compute_resets[$].fall, t.address_time);
        if (taken_edge != VIEW_FALL_EARLY)
          fail($sformatf("%s planned for fabric edge %0d after rst_n fell was taken at edge %0d",
                         access_name(kind == 0), VIEW_FALL_EARLY, taken_edge));
        else if (!t.error)
          fail($sformatf("%s taken %0.2f ns after rst_n fell ended with OKAY",
                         access_name(kind == 0), fall_leads[i]));
        else if (t.waits == 2)
          capture_errors[kind]++;
        repeat (6) @(negedge fabric_clk);
      end
    expect_count("writes ending with ERROR after the capture cycle", capture_errors[0], 1);
    expect_count("reads ending with ERROR after the capture cycle", capture_errors[1], 1);
    read(schedule_address(29));

    // Access at a chosen fabric edge after rst_n rises: ERROR up to the
    // fourth edge, either at the fifth, OKAY from the sixth
    foreach (release_edges[i])
      for (int kind = 0; kind < 2; kind++) begin
        fork
          pulse_reset(1'b1, 10.0, 1'b0, 0.0);
          begin
            wait (rst_n === 1'b0);
            planned = fabric_edge_after($realtime + 10.0, release_edges[i]);
            #(planned - FABRIC_PERIOD_NS + 0.1 - $realtime);
            if (kind == 0) begin
              reg_write(schedule_address(30), 32'(release_edges[i]), t, outcome);
            end else begin
              reg_read(ADDRESS_LIVE, value);
              t = completed_transfer;
            end
          end
        join
        taken_edge = fabric_edges_between(compute_resets[$].rise, t.address_time);
        if (taken_edge != release_edges[i])
          fail($sformatf("access planned for fabric edge %0d after rst_n rose was taken at edge %0d",
                         release_edges[i], taken_edge));
        else if (taken_edge <= VIEW_RISE_EARLY && !t.error)
          fail($sformatf("%s at fabric edge %0d after rst_n rose ended with OKAY",
                         access_name(kind == 0), taken_edge));
        else if (taken_edge > VIEW_RISE_LATE && t.error)
          fail($sformatf("%s at fabric edge %0d after rst_n rose ended with ERROR",
                         access_name(kind == 0), taken_edge));
        else if (taken_edge > VIEW_RISE_EARLY)
          $display("%s at fabric edge %0d after rst_n rose: %s", access_name(kind == 0),
                   taken_edge, response_name(t.error));
        repeat (6) @(negedge fabric_clk);
        read(schedule_address(30));
      end

    // Reset in slot 16 of a 20-slot frame. Slots 17 to 19 follow without
    // slot_frame and recall nothing, then slot 0 realigns the pointer.
    // Traffic runs only in the slots, to keep the run short.
    frame_length = 20;
    switch_slot  = 0;
    write_frame();
    traffic_percent = 100;
    run_slots(17, 20, 30);
    pulse_reset(1'b1, 10.0, 1'b0, 0.0);
    traffic_percent = 0;
    repeat (6) @(negedge fabric_clk);
    write_frame();
    traffic_percent = 100;
    for (int slot = 17; slot < 20; slot++) begin
      queue_slot(1);
      wait_strobes();
      cycles(12);
      reg_read(ADDRESS_STATUS, value);
      if (value[2:1] != 2'b00)
        fail($sformatf("STATUS 0x%08h after the strobe of slot %0d, before any slot_frame", value, slot));
    end
    traffic_percent = 0;
    for (int slot = 0; slot < 20; slot++) begin
      reg_read(entry_address(frame_source[slot]), value);
      if (value != frame_word[slot])
        fail($sformatf("ENTRY[%0d] = 0x%08h, written 0x%08h, changed before the frame marker",
                       frame_source[slot], value, frame_word[slot]));
    end
    traffic_percent = 100;
    for (int slot = 0; slot < 4; slot++) begin
      pinned_access(1'b0, ADDRESS_LIVE, 32'b0);
      load   = pin_strobe + 5;
      source = frame_source[slot];
      check_live($sformatf("slot %0d, source %0d", slot, source), completed_rdata,
                 recalled_phase(frame_word[slot][9:0], sign_extend_14(frame_word[slot][29:16]),
                                frame_stamp[slot], load),
                 sign_extend_14(frame_word[slot][29:16]), load, load, load);
      reg_read(ADDRESS_STATUS, value);
      if (value[2:1] != 2'b11 || value[12:8] != 5'(source) || value[20:16] != 5'(slot))
        fail($sformatf("STATUS 0x%08h in slot %0d, expected source %0d, valid and locked",
                       value, slot, source));
      if (slot > 0) begin
        reg_read(stamp_address(frame_source[slot - 1]), value);
        if (value != 32'(load - 1))
          fail($sformatf("STAMP[%0d] = %0d, expected the write-back stamp %0d",
                         frame_source[slot - 1], value, load - 1));
      end
      cycles(20);
    end
    run_slots(4, 20, 40);
  endtask

  // Fabric reset alone: compute keeps running, a cut write lands whole or not
  task automatic test_reset_fabric();
    transfer_t t;
    int outcome;
    logic [31:0] previous_word;
    logic [31:0] written;
    logic [31:0] value;
    int source;
    int cut_source  [6] = '{8, 9, 11, 12, 14, 15};
    int read_source [6] = '{2, 3, 5, 6, 17, 18};
    start_with_reset();
    frame_length = 8;
    for (int slot = 0; slot < 8; slot++)
      write_schedule(slot, (3 * slot + 1) % 32);
    for (int slot = 0; slot < 8; slot++)
      write_entry((3 * slot + 1) % 32, random_range(0, 1023), random_range(-3000, 3000));
    data_mode       = 1;
    traffic_percent = 100;
    run_slots(10, 40, 80);

    // Reset in mid-traffic while the switch keeps stepping
    fork
      run_slots(6, 40, 70);
      begin
        cycles(25);
        pulse_reset(1'b0, 0.0, 1'b1, 20.0);
        access_after_reset(1'b0);
      end
    join

    // A write during the reset is not taken
    fork
      pulse_reset(1'b0, 0.0, 1'b1, 20.0);
      begin
        #(6.0);
        strobe_hold++;
        reg_write(schedule_address(2), 32'd30, t, outcome);
        strobe_hold--;
      end
    join
    cycles(10);
    read(schedule_address(2));

    // Reset one fabric cycle after the request rises, with the write held by
    // a strobe accepted as the request arrives. The read taken at the third
    // fabric edge after the reset must return its own entry.
    foreach (read_source[k])
      write_entry(read_source[k], 40 * k + 7, 500 * k - 1300);
    for (int k = 0; k < 6; k++) begin
      source        = cut_source[k];
      previous_word = model.read(entry_address(source));
      written       = entry_word(random_range(0, 1023), random_range(-4000, 4000));
      if (written == previous_word)
        written ^= 32'h1;
      repeat (3) @(negedge fabric_clk);
      strobe_hold++;
      plan_strobe(strobe_after_capture(k % 2), next_frame());
      fork
        reg_write(entry_address(source), written, t, outcome);
        begin
          @(negedge fabric_clk);
          #(1.25 + 7.6 + 0.9 * (k / 3));
          pulse_reset(1'b0, 0.0, 1'b1, 20.0);
        end
      join
      @(posedge fabric_clk);
      @(posedge fabric_clk);
      @(negedge fabric_clk);
      reg_read(entry_address(read_source[k]), value, 1'b1, 3'b010, 1'b1);
      if (completed_transfer.waits == 0 || completed_transfer.error
          || value != model.read(entry_address(read_source[k])))
        fail($sformatf("read of ENTRY[%0d] at the third fabric edge after reset: 0x%08h with %0d wait states and hresp %0b, expected 0x%08h",
                       read_source[k], value, completed_transfer.waits, completed_transfer.error,
                       model.read(entry_address(read_source[k]))));
      settle_cut_write(source, previous_word, written, t, outcome);
      strobe_hold--;
      read(entry_address(source));
    end

    // Minimum-length fabric reset in each phase of a write handshake
    for (int k = 0; k < 20; k++) begin
      source  = 16 + (k % 8);
      previous_word  = model.read(entry_address(source));
      written = entry_word(random_range(0, 1023), random_range(-4000, 4000));
      if (written == previous_word)
        written ^= 32'h1;
      strobe_hold++;
      fork
        reg_write(entry_address(source), written, t, outcome);
        begin
          @(negedge fabric_clk);
          #(1.25 + 0.61 * k);
          pulse_reset(1'b0, 0.0, 1'b1, 20.0);
        end
      join
      repeat (4) @(negedge fabric_clk);
      settle_cut_write(source, previous_word, written, t, outcome);
      strobe_hold--;
      read(entry_address(source));
    end

    // The same with the write held over a recall window, the longest time
    // a request can wait in the compute domain
    for (int k = 0; k < 16; k++) begin
      source        = 24 + (k % 8);
      previous_word = model.read(entry_address(source));
      written       = entry_word(random_range(0, 1023), random_range(-4000, 4000));
      if (written == previous_word)
        written ^= 32'h1;
      cycles(12);
      strobe_hold++;
      strobe_with_next_transfer();
      fork
        reg_write(entry_address(source), written, t, outcome);
        begin
          @(negedge fabric_clk);
          #(1.25 + 0.61 * k);
          pulse_reset(1'b0, 0.0, 1'b1, 20.0);
        end
      join
      repeat (4) @(negedge fabric_clk);
      settle_cut_write(source, previous_word, written, t, outcome);
      strobe_hold--;
      read(entry_address(source));
    end
    run_slots(10, 40, 80);
    for (int i = 0; i < 16; i++)
      read(entry_address(16 + i));
  endtask

  // Both resets from a random start, at minimum length, together and in
  // each phase of a write handshake
  task automatic test_reset_both();
    transfer_t t;
    int outcome;
    model_running = 1'b1;
    idle_bus();
    data_mode       = 0;
    traffic_percent = 50;
    cycles(4);
    traffic_percent = 0;
    pulse_reset(1'b1, 10.0, 1'b1, 20.0);
    cycles(30);
    read(ADDRESS_ID);
    read(ADDRESS_CTRL);
    read(ADDRESS_LOOP);
    read(ADDRESS_STATUS);
    read(ADDRESS_LIVE);
    read(schedule_address(31));
    read(entry_address(31));
    read(stamp_address(31));

    frame_length = 4;
    traffic_percent = 100;
    data_mode = 1;
    write_entry(0, 300, 1200);
    write_entry(2, 700, -900);
    run_slots(8, 30, 60);

    // Both in mid-traffic
    fork
      run_slots(3, 30, 40);
      begin
        cycles(20);
        pulse_reset(1'b1, 10.0, 1'b1, 20.0);
        access_after_reset(1'b1);
      end
    join
    run_slots(8, 30, 60);

    for (int k = 0; k < 16; k++) begin
      strobe_hold++;
      fork
        reg_write(entry_address(5), entry_word(200 + k, 100 * k - 800), t, outcome);
        begin
          @(negedge fabric_clk);
          #(1.25 + 0.61 * k);
          pulse_reset(1'b1, 10.0, 1'b1, 20.0);
        end
      join
      strobe_hold--;
      access_after_reset(1'b1);
      read(entry_address(5));
      read(stamp_address(5));
    end
    run_slots(6, 30, 60);
  endtask

  // Both range ends from large recalled frequencies, the loop driven into
  // frequency saturation, and slot starts recentred from a low phase
  task automatic test_range();
    int stamp;
    int load;
    int next_load;
    int start_phase;
    int drifted;
    int range_ends;
    start_with_reset();
    frame_length = 3;
    write(ADDRESS_LOOP, {8'd0, 3'b0, 5'd18, 3'b0, 5'd10});
    write_schedule(0, 1);
    write_schedule(1, 2);
    write_schedule(2, 3);
    write_entry(1, 1000, 8191);
    write_entry(2, 24, -8191);
    write_entry(3, 512, 4000);
    data_mode       = 1;
    traffic_percent = 100;
    queue_slot(1);
    wait_strobes();
    cycles(3000);
    queue_slot(1);
    wait_strobes();
    cycles(3200);
    expect_count("range end code 3 (symbol repeated)", model.slips[3], 2);
    expect_count("range end code 2 (symbol dropped)", model.slips[2], 1);
    read(ADDRESS_LIVE);

    // Integral gain of 1 and a long preamble on random samples
    queue_slot(1);
    wait_strobes();
    cycles(40);
    write(ADDRESS_LOOP, {8'd255, 3'b0, 5'd0, 3'b0, 5'd0});
    data_mode = 0;
    for (int i = 0; i < 6; i++) begin
      queue_slot(random_range(150, 300));
      wait_strobes();
      if (i % 2 == 0)
        read(ADDRESS_LIVE);
    end
    cycles(200);
    expect_count("frequency at +8191", model.freq_at_high, 1);
    expect_count("frequency at -8191", model.freq_at_low, 1);
    for (int code = 0; code < 4; code++)
      expect_count($sformatf("slip code %0d", code), model.slips[code], 1);

    // Phase of 0.25 samples with F = -200 recalled about 1,920 cycles after
    // its write, so at 8.07 samples, then the same source continued at 7.87,
    // which is recentred to 9.87. Neither slot of 2,000 cycles may repeat or
    // drop a symbol.
    traffic_percent = 0;
    cycles(20);
    write(ADDRESS_LOOP, {8'd0, 3'b0, 5'd18, 3'b0, 5'd10});
    frame_length = 1;
    switch_slot  = 0;
    write_schedule(0, 6);
    write_entry(6, 16, -200);
    stamp = model.entry_stamp[6];
    cycles(1900);

    // Traffic starts with the load, so that the range ends of the slot
    // before are not counted
    fork
      pinned_access(1'b0, ADDRESS_LIVE, 32'b0);
      begin
        wait (pin_armed);
        wait (!pin_armed);
        range_ends      = port_range_ends;
        traffic_percent = 100;
      end
    join
    load        = pin_strobe + 5;
    start_phase = recalled_phase(16, -200, stamp, load);
    check_live("load of 0.25 samples with F = -200", completed_rdata, start_phase, -200,
               load, load, load);
    cycles(2000);
    pinned_access(1'b0, ADDRESS_LIVE, 32'b0);
    next_load = pin_strobe + 5;
    drifted   = start_phase - 200 * (next_load - load);
    check_live("continue of the same source", completed_rdata, (1 << 24) | (drifted & 32'h3f_ffff),
               -200, next_load, next_load, next_load);
    cycles(2000);
    traffic_percent = 0;
    cycles(10);
    if (port_range_ends != range_ends)
      fail($sformatf("%0d symbols repeated or dropped in slots that start recentred",
                     port_range_ends - range_ends));
  endtask

  // Projection over varied absences, from write-backs and software stamps,
  // and from entry writes close to the recall
  task automatic test_projection();
    int order [7] = '{3, 9, 3, 17, 9, 25, 3};
    int distance [6] = '{3, 4, 6, 11, 40, 250};
    int freq [6] = '{2900, -3100, 1700, -2600, 3900, -1200};
    logic [31:0] word;
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] old_stamp;
    int stamp;
    int load;
    start_with_reset();
    frame_length = 7;
    write(ADDRESS_LOOP, {8'd6, 3'b0, 5'd18, 3'b0, 5'd10});
    for (int slot = 0; slot < 7; slot++)
      write_schedule(slot, order[slot]);
    write_entry(3, 37, 1500);
    write_entry(9, 990, -2200);
    write_entry(17, 512, 37);
    write_entry(25, 5, -8191);
    write_entry(30, 777, 6000);
    data_mode       = 1;
    traffic_percent = 100;
    for (int i = 0; i < 28; i++) begin
      queue_slot(random_range(12, 400));
      wait_strobes();
      if (i == 9)
        write_schedule(4, 30);
      if (i % 5 == 2) begin
        read(entry_address(order[i % 7]));
        read(stamp_address(order[(i + 3) % 7]));
      end
    end
    cycles(300);
    expect_count("loads", model.loads, 20);
    expect_count("write-backs", model.write_backs, 20);

    // Entry writes at several distances before the strobe that recalls the
    // source, with the loop idle so that LIVE follows the loaded frequency
    write(ADDRESS_LOOP, {8'd0, 3'b0, 5'd18, 3'b0, 5'd10});
    frame_length = 2;
    switch_slot  = 0;
    write_schedule(0, 20);
    write_schedule(1, 21);
    write_entry(21, 300, 900);
    queue_slot(1);
    wait_strobes();
    cycles(20);
    foreach (distance[k]) begin
      word = entry_word(random_range(0, 1023), freq[k]);
      pinned_access(1'b1, entry_address(20), word, 5 + distance[k]);
      stamp = pin_strobe + 5;
      wait_strobes();
      cycles(12);
      load = model.accepted_counter[$] + 5;
      reg_read(ADDRESS_LIVE, value);
      check_live($sformatf("recall %0d cycles after the write", distance[k]), value,
                 recalled_phase(word[9:0], freq[k], stamp, load), freq[k], load,
                 completed_transfer.counter_address, completed_transfer.counter_done);
      cycles(10);
    end

    // Write applied in cycle s + 5 of the strobe that recalls the source.
    // That recall uses the old entry, the write-back at the end of the slot
    // is skipped, and the next recall loads the written values.
    queue_slot(1);
    wait_strobes();
    cycles(20);
    reg_read(entry_address(20), old_word);
    reg_read(stamp_address(20), old_stamp);
    word = entry_word(77, -2222);
    pinned_access(1'b1, entry_address(20), word);
    stamp = pin_strobe + 5;
    reg_read(ADDRESS_LIVE, value);
    check_live("recall before a write in cycle s + 5", value,
               recalled_phase(old_word[9:0], sign_extend_14(old_word[29:16]), old_stamp, stamp),
               sign_extend_14(old_word[29:16]), stamp,
               completed_transfer.counter_address, completed_transfer.counter_done);
    queue_slot(1);
    wait_strobes();
    cycles(20);
    reg_read(entry_address(20), value);
    if (value != word)
      fail($sformatf("ENTRY[20] = 0x%08h, written 0x%08h during its slot", value, word));
    reg_read(stamp_address(20), value);
    if (value != 32'(stamp))
      fail($sformatf("STAMP[20] = %0d, written in cycle %0d", value, stamp));
    queue_slot(1);
    wait_strobes();
    cycles(12);
    load = model.accepted_counter[$] + 5;
    reg_read(ADDRESS_LIVE, value);
    check_live("recall after a write in cycle s + 5", value,
               recalled_phase(77, -2222, stamp, load), -2222, load,
               completed_transfer.counter_address, completed_transfer.counter_done);
  endtask

  // Schedule, cache and STATUS writes against the recall and the write-back
  task automatic test_collision();
    logic [31:0] word;
    logic [31:0] value;
    int offset;
    int load;
    int applied_at [10] = '{default: 0};
    start_with_reset();
    frame_length = 4;
    switch_slot  = 3;
    data_mode       = 1;
    traffic_percent = 100;

    // Preload before the first strobe after reset
    write_schedule(0, 2);
    write_schedule(1, 5);
    write_schedule(2, 9);
    write_schedule(3, 12);
    write_entry(2, 100, 700);
    write_entry(5, 300, -650);
    write_entry(9, 500, 1900);
    write_entry(12, 900, -40);
    write_entry(20, 640, 2500);

    // Strobe before the frame, then the frame
    queue_slot(1);
    wait_strobes();
    cycles(40);
    read(entry_address(5));
    read(entry_address(2));
    read(ADDRESS_STATUS);
    queue_slot(60);
    wait_strobes();
    cycles(30);

    // Slot 0 of source 2: schedule write for the next slot during the slot
    write_schedule(1, 9);
    queue_slot(60);
    wait_strobes();
    cycles(30);

    // Slot 1 of source 9: rewrite its own schedule entry, then slot 2 is
    // source 9 again
    write_schedule(1, 20);
    queue_slot(60);
    wait_strobes();
    cycles(30);
    read(entry_address(20));
    read(entry_address(9));

    // Slot 2 of source 9: software write to the current entry
    write_entry(9, 11, -1234);
    queue_slot(60);
    wait_strobes();
    cycles(30);
    read(entry_address(9));

    // Slot 3 of source 12: schedule write at the strobe of slot 0
    cycles(40);
    strobe_with_next_transfer();
    write_schedule(0, 12);
    cycles(60);

    // Slot 0 of source 2: entry write of the incoming source at the strobe
    strobe_with_next_transfer();
    write_entry(20, 333, -777);
    cycles(60);
    read(entry_address(2));

    // Slot 1 of source 20: entry write of the outgoing source at the strobe
    strobe_with_next_transfer();
    write_entry(20, 444, 3210);
    cycles(60);
    read(entry_address(20));

    // Slot 2 of source 9: software write, then the same source again
    write_schedule(3, 9);
    write_entry(9, 600, 150);
    queue_slot(1);
    wait_strobes();
    cycles(60);
    read(entry_address(9));

    // A read waiting over a strobe, and the rewritten schedule coming round
    strobe_with_next_transfer();
    read(ADDRESS_LIVE);
    run_slots(10, 30, 70);
    for (int i = 0; i < 4; i++)
      read(schedule_address(i));
    read(ADDRESS_STATUS);
    expect_count("loads", model.loads, 6);

    // Entry write of the outgoing source with the strobe swept across the
    // handshake, so that the write arrives in each cycle from s - 2 to s + 9.
    // Arrivals in s to s + 4 wait for s + 5.
    write(ADDRESS_LOOP, {8'd0, 3'b0, 5'd18, 3'b0, 5'd10});
    frame_length = 2;
    switch_slot  = 0;
    write_schedule(0, 14);
    write_schedule(1, 15);
    write_entry(15, 700, -1500);
    queue_slot(1);
    wait_strobes();
    cycles(20);
    for (int arrival = -2; arrival <= 9; arrival++) begin
      word = entry_word(random_range(0, 1023), random_range(-3000, 3000));
      repeat (3) @(negedge fabric_clk);
      plan_strobe(strobe_after_capture(1 - arrival), next_frame());
      write_entry_word(14, word);
      offset = model.entry_stamp[14] - model.accepted_counter[$];
      if (offset >= 0 && offset <= 4)
        fail($sformatf("ENTRY[14] write applied in cycle s + %0d, inside the recall window", offset));
      else if (offset >= -1 && offset <= 8)
        applied_at[offset + 1]++;
      reg_read(entry_address(14), value);
      if (value != word)
        fail($sformatf("ENTRY[14] = 0x%08h after a write of 0x%08h applied %0d cycles after the strobe",
                       value, word, offset));
      read(ADDRESS_STATUS);

      // Next recall of source 14
      pinned_access(1'b0, ADDRESS_LIVE, 32'b0);
      load = pin_strobe + 5;
      check_live($sformatf("recall after a write applied %0d cycles after the strobe", offset),
                 completed_rdata,
                 recalled_phase(word[9:0], sign_extend_14(word[29:16]), model.entry_stamp[14], load),
                 sign_extend_14(word[29:16]), load, load, load);
      cycles(10);
    end
    foreach (applied_at[i])
      if ((i == 0 || i >= 6) && applied_at[i] == 0)
        fail($sformatf("no write of the sweep was applied %0d cycles after the strobe", i - 1));

    // Ignored strobe and a write of 1 to STROBE_ERROR, both in cycle s + 5.
    // The entry write first shows that a pinned write lands in s + 5.
    write(ADDRESS_STATUS, 32'h1);
    read(ADDRESS_STATUS);
    pinned_access(1'b1, entry_address(16), entry_word(321, 654), 5);
    write(ADDRESS_STATUS, 32'h1);
    read(ADDRESS_STATUS);
    pinned_access(1'b1, ADDRESS_STATUS, 32'h1, 5);
    reg_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h: a clear in the cycle of an ignored strobe won", value));
    expect_count("strobe errors", model.strobe_errors, 2);
  endtask

  // Strobe spacing, STROBE_ERROR, equal consecutive sources, frames of one slot
  task automatic test_strobes();
    start_with_reset();
    frame_length = 4;
    write_schedule(0, 4);
    write_schedule(1, 4);
    write_schedule(2, 4);
    write_schedule(3, 6);
    write_entry(4, 200, 900);
    write_entry(6, 800, -1500);
    write(ADDRESS_LOOP, {8'd4, 3'b0, 5'd18, 3'b0, 5'd10});
    data_mode       = 1;
    traffic_percent = 100;
    cycles(10);

    // Minimum spacing
    for (int i = 0; i < 12; i++)
      queue_slot(8);
    wait_strobes();
    cycles(20);
    read(ADDRESS_STATUS);

    // Each spacing below the minimum, then one at 8 from the accepted strobe
    for (int gap = 1; gap < 8; gap++) begin
      queue_slot(20);
      strobe_plan.push_back('{spacing: gap, frame: 1'b0, ignore_hold: 1'b0, after_time: 0.0});
      strobe_plan.push_back('{spacing: 8 - gap, frame: switch_slot == 0, ignore_hold: 1'b0,
                              after_time: 0.0});
      switch_slot = (switch_slot + 1) % frame_length;
      wait_strobes();
      cycles(15);
      read(ADDRESS_STATUS);
      if (gap % 2 == 1) begin
        write(ADDRESS_STATUS, 32'h0000_0000);
        read(ADDRESS_STATUS);
      end
      write(ADDRESS_STATUS, 32'hffff_ffff);
      read(ADDRESS_STATUS);
    end
    expect_count("strobe errors", model.strobe_errors, 7);

    // Frames of one slot: the same source at every strobe
    frame_length = 1;
    switch_slot  = 0;
    run_slots(8, 8, 30);

    // Slot starts on invalid blocks
    traffic_percent = 60;
    run_slots(12, 8, 40);
    traffic_percent = 100;
    cycles(20);
    if (slot_start_seen < 30)
      fail($sformatf("only %0d east_slot_start blocks seen", slot_start_seen));
    expect_count("continues", model.continues, 10);
  endtask

  // Register map, AHB-Lite responses and wait states, lane enable and output hold
  task automatic test_registers();
    transfer_t t;
    int outcome;
    logic [31:0] value;
    logic [11:0] unmapped [8] = '{12'h014, 12'h0fc, 12'h180, 12'h1fc, 12'h300, 12'h7f0, 12'h800, 12'hffc};
    int longest_wait;
    start_with_reset();

    // Reset values
    read(ADDRESS_ID);
    read(ADDRESS_CTRL);
    read(ADDRESS_LOOP);
    read(ADDRESS_STATUS);
    read(ADDRESS_LIVE);
    for (int i = 0; i < 32; i++) begin
      read(schedule_address(i));
      read(entry_address(i));
      read(stamp_address(i));
    end

    // Field masks and read-only registers
    write(ADDRESS_LOOP, 32'hffff_ffff);
    read(ADDRESS_LOOP);
    write(ADDRESS_CTRL, 32'hffff_fffe);
    read(ADDRESS_CTRL);
    write(ADDRESS_CTRL, 32'hffff_ffff);
    read(ADDRESS_CTRL);
    write(ADDRESS_ID, 32'h0);
    read(ADDRESS_ID);
    write(ADDRESS_LIVE, 32'hffff_ffff);
    read(ADDRESS_LIVE);
    write(ADDRESS_STATUS, 32'hffff_fffe);
    read(ADDRESS_STATUS);
    write(schedule_address(7), 32'hffff_ffe3);
    read(schedule_address(7));
    write_entry(11, 1023, -8192);
    read(entry_address(11));
    write_entry_word(12, 32'hffff_ffff);
    write(stamp_address(12), 32'hffff_ffff);
    read(entry_address(12));
    read(stamp_address(12));
    read(stamp_address(11));
    write_entry_word(12, 32'h0);
    foreach (unmapped[i]) begin
      write(unmapped[i], 32'hdead_beef);
      read(unmapped[i]);
    end

    // Illegal sizes and alignment are answered with ERROR and not applied
    strobe_hold++;
    reg_write(ADDRESS_LOOP, 32'h0001_0101, t, outcome, 3'b000);
    reg_write(ADDRESS_LOOP + 12'h1, 32'h0002_0202, t, outcome, 3'b000);
    reg_write(schedule_address(3) + 12'h2, 32'h0, t, outcome, 3'b001);
    reg_write(schedule_address(3), 32'h0, t, outcome, 3'b011);
    reg_write(entry_address(3) + 12'h3, 32'h0, t, outcome);
    strobe_hold--;
    reg_read(ADDRESS_ID + 12'h2, value, 1'b1, 3'b001);
    reg_read(ADDRESS_ID, value, 1'b1, 3'b000);
    read(ADDRESS_LOOP);
    read(schedule_address(3));

    // Back-to-back transfers
    strobe_hold++;
    @(negedge fabric_clk);
    reg_write(schedule_address(20), 32'd9, t, outcome, 3'b010, 1'b1);
    reg_write(schedule_address(21), 32'd10, t, outcome, 3'b010, 1'b1);
    reg_read(schedule_address(20), value, 1'b1, 3'b010, 1'b1);
    reg_write(schedule_address(20), 32'd11, t, outcome, 3'b010, 1'b1);
    reg_read(schedule_address(20), value, 1'b1, 3'b010, 1'b1);
    reg_read(schedule_address(21), value, 1'b1, 3'b010, 1'b1);
    reg_write(ADDRESS_LOOP, 32'h0000_0000, t, outcome, 3'b011, 1'b1);
    reg_read(ADDRESS_LOOP, value, 1'b1, 3'b010, 1'b1);
    strobe_hold--;

    // Second of two back-to-back transfers with a strobe accepted as its
    // request is captured, swept over the cycles in which that can happen.
    // It may take at most 10 wait states (WAIT_LIMIT).
    longest_wait = 0;
    for (int k = 0; k < 20; k++) begin
      repeat (3) @(negedge fabric_clk);
      reg_write(schedule_address(23), 32'(k), t, outcome);
      plan_strobe(fabric_next_rise + 4.0 + 0.45 * k, 1'b0);
      reg_write(schedule_address(24), 32'(k + 1), t, outcome, 3'b010, 1'b1);
      if (t.waits > WAIT_LIMIT)
        fail($sformatf("back-to-back write with a strobe: %0d wait states, at most %0d allowed",
                       t.waits, WAIT_LIMIT));
      if (t.waits > longest_wait)
        longest_wait = t.waits;
    end
    $display("wait states of a back-to-back transfer held by a strobe: at most %0d", longest_wait);
    read(schedule_address(23));
    read(schedule_address(24));

    // Address phases that are not taken: idle, busy, another slave, hready low
    @(negedge fabric_clk);
    for (int i = 0; i < 4; i++) begin
      hsel   = i != 2;
      haddr  = schedule_address(22);
      hwrite = 1'b1;
      hsize  = 3'b010;
      htrans = i == 0 ? 2'b00 : (i == 1 ? 2'b01 : 2'b10);
      hready_low = i == 3;
      @(negedge fabric_clk);
      hwdata = 32'd1;
      idle_bus();
      hready_low = 1'b0;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("an address phase that is not a transfer was answered with a wait or ERROR");
    end
    cycles(10);
    read(schedule_address(22));
    write(ADDRESS_LOOP, {8'd64, 3'b0, 5'd18, 3'b0, 5'd10});

    // Traffic with gaps, then the lane disabled and enabled again
    frame_length = 4;
    write_entry(0, 100, 3000);
    write_entry(1, 900, -3000);
    write_schedule(1, 1);
    data_mode       = 0;
    traffic_percent = 60;
    run_slots(8, 30, 90);
    traffic_percent = 0;
    cycles(8);
    write(ADDRESS_CTRL, 32'h0);
    cycles(4);
    traffic_percent = 100;
    run_slots(3, 30, 60);
    read(ADDRESS_CTRL);
    traffic_percent = 0;
    cycles(8);
    write(ADDRESS_CTRL, 32'h1);
    cycles(4);
    traffic_percent = 100;
    run_slots(4, 30, 60);
    read(ADDRESS_STATUS);
    read(ADDRESS_LIVE);
  endtask

  // Minimum-length compute resets while preamble blocks fill the tiles. The
  // traffic has gaps, so that a reset also meets stages that hold the
  // results of an older block. Each reset comes one cycle later in its slot.
  task automatic test_tile_reset();
    start_with_reset();
    frame_length = 4;
    data_mode    = 1;
    for (int k = 0; k < 16; k++) begin
      traffic_percent = k % 4 == 0 ? 100 : 40 + 15 * (k % 4);
      queue_slot(1);
      wait_strobes();
      cycles(6 + k);
      pulse_reset(1'b1, 10.0, 1'b0, 0.0);
      traffic_percent = 0;
      cycles(6);
    end
    traffic_percent = 100;
    run_slots(2, 20, 40);
    expect_count("slot starts", model.slot_starts, 18);
    expect_count("errors used", model.errors_used, 10);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int watchdog_cycles;

  initial begin
    model = new();
    for (int s = 0; s < STREAMS; s++) begin
      drive_block.stream[s]     = '0;
      last_valid_east.stream[s] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      block_ring[i].valid   = 1'b0;
      block_ring[i].capture = -100;
    end
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    if ($value$plusargs("max_errors=%d", max_errors) == 0)
      max_errors = 10;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random32());
    $display("pyxis_tr_tb: test %s, seed %0d, clk period %0d ps", test_name, seed, clk_period_ps);
    cycles(1);
    case (test_name)
      "workload":      test_workload();
      "trace":         test_trace();
      "reset_compute": test_reset_compute();
      "reset_fabric":  test_reset_fabric();
      "reset_both":    test_reset_both();
      "range":         test_range();
      "projection":    test_projection();
      "collision":     test_collision();
      "strobes":       test_strobes();
      "registers":     test_registers();
      "tile_reset":    test_tile_reset();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
    finish_run();
  end

  initial begin
    if ($value$plusargs("watchdog=%d", watchdog_cycles) == 0)
      watchdog_cycles = 40000;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
