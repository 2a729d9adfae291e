// ============================================================================
// pyxis_tile_tb.sv  Self-checking testbench of the interpolator tile
// ============================================================================

`timescale 1ns/1ps

module pyxis_tile_tb;

  import pyxis_tile_tb_model_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          clk          = 1'b0;
  logic          rst_n        = 1'b1;
  logic          win_valid    = 1'b0;
  window_t       win_samples  = '0;
  logic [5:0]    win_phase    = '0;
  logic          win_preamble = 1'b0;
  logic          res_valid;
  result_t       res_samples;
  logic          ted_valid;
  error_t        ted_error;
  logic          scan_en      = 1'b0;
  logic          scan_in      = 1'b0;
  logic          scan_out;

  pyxis_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .win_valid    (win_valid),
    .win_samples  (win_samples),
    .win_phase    (win_phase),
    .win_preamble (win_preamble),
    .res_valid    (res_valid),
    .res_samples  (res_samples),
    .ted_valid    (ted_valid),
    .ted_error    (ted_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run options and bookkeeping
  // ==========================================================================

  localparam real RESET_MINIMUM_NS = 10.0;
  localparam real DRIVE_DELAY_NS   = 0.1;

  string           test_name     = "workload";
  int              seed          = 1;
  real             period_ns     = 0.941;
  int              clk_period_ps = 941;
  int              clk_high_ps   = 470;
  int              clk_low_ps    = 471;
  int              reset_cycles  = 11;
  int              watchdog_cycles;
  longint unsigned random_state;

  int              error_count   = 0;
  int              max_errors    = 10;
  int              cycle         = -1;
  int              checks        = 0;
  int              resets        = 0;
  bit              finished      = 1'b0;

  pyxis_tile_model model;

  task automatic finish_run();
    if (finished)
      return;
    if (checks == 0)
      fail("no output was checked");
    report_latency();
    finished = 1'b1;
    $display("SUMMARY test=%s seed=%0d cycles=%0d checks=%0d resets=%0d reset_edges=%0d",
             test_name, seed, cycle, checks, resets, model.reset_edges);
    $display("SUMMARY blocks=%0d results=%0d gardner=%0d full_scale_outputs=%0d",
             model.blocks_taken, model.results, model.errors, model.full_scale);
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

  // Own generator, so that a run repeats from its seed alone
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // Windows of four kinds: uniform, full scale of either sign, small, and a
  // smooth ramp as a band-limited signal gives
  function automatic window_t random_window();
    window_t window;
    int      kind;
    int      start;
    int      slope;
    kind  = random_below(4);
    start = random_below(256) - 128;
    slope = random_below(61) - 30;
    for (int w = 0; w < WINDOW; w++) begin
      case (kind)
        0:       window[8*w +: 8] = 8'(random_word());
        1:       window[8*w +: 8] = random_percent(50) ? 8'h7f : 8'h80;
        2:       window[8*w +: 8] = 8'(random_below(9) - 4);
        default: window[8*w +: 8] = 8'(clamp(start + slope * w, -128, 127));
      endcase
    end
    return window;
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.941;
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps   = clk_period_ps / 2;
    clk_low_ps    = clk_period_ps - clk_high_ps;
    #1.0;
    forever begin
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
      #(clk_low_ps / 1000.0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The model samples the inputs at the edge, where the stimulus is stable
  // because it only changes DRIVE_DELAY_NS after the edge.
  int capture_edges  [$];
  int preamble_edges [$];
  int result_latency_min = 1000;
  int result_latency_max = -1;
  int error_latency_min  = 1000;
  int error_latency_max  = -1;
  int latency;

  always @(posedge clk) begin
    cycle++;
    model.clock_edge(rst_n === 1'b1, win_valid === 1'b1, win_samples, int'(win_phase),
                     win_preamble === 1'b1);
    if (model.resetting[0]) begin
      capture_edges.delete();
      preamble_edges.delete();
    end else if (model.taken[0]) begin
      capture_edges.push_back(cycle);
      if (model.preamble[0])
        preamble_edges.push_back(cycle);
    end
  end

  always @(negedge clk) begin
    if (model.tracking) begin
      checks++;
      if (res_valid !== model.res_valid)
        fail($sformatf("res_valid %b, expected %b", res_valid, model.res_valid));
      if (ted_valid !== model.ted_valid)
        fail($sformatf("ted_valid %b, expected %b", ted_valid, model.ted_valid));
      if (res_samples !== model.res_samples)
        fail($sformatf("res_samples 0x%016h, expected 0x%016h", res_samples, model.res_samples));
      if (ted_error !== model.ted_error)
        fail($sformatf("ted_error %0d, expected %0d", $signed(ted_error), $signed(model.ted_error)));
      if (res_valid === 1'b1 && capture_edges.size() > 0) begin
        latency = cycle - capture_edges.pop_front();
        result_latency_min = latency < result_latency_min ? latency : result_latency_min;
        result_latency_max = latency > result_latency_max ? latency : result_latency_max;
      end
      if (ted_valid === 1'b1 && preamble_edges.size() > 0) begin
        latency = cycle - preamble_edges.pop_front();
        error_latency_min = latency < error_latency_min ? latency : error_latency_min;
        error_latency_max = latency > error_latency_max ? latency : error_latency_max;
      end
    end
  end

  // Latency in edges from the capture edge k, as seen at the ports
  function automatic void report_latency();
    if (result_latency_max < 0)
      return;
    $display("FIGURE result_latency_cycles %0d", result_latency_max);
    if (result_latency_min != 2 || result_latency_max != 2)
      fail($sformatf("result latency %0d to %0d, expected 2", result_latency_min, result_latency_max));
    if (error_latency_max < 0)
      return;
    $display("FIGURE error_latency_cycles %0d", error_latency_max);
    if (error_latency_min != 3 || error_latency_max != 3)
      fail($sformatf("Gardner latency %0d to %0d, expected 3", error_latency_min, error_latency_max));
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One cycle of inputs, driven after the edge that ends the previous cycle
  task automatic drive(bit valid, bit preamble, int phase, window_t window, bit reset_low = 1'b0);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n        = !reset_low;
    win_valid    = valid;
    win_preamble = preamble;
    win_phase    = 6'(phase);
    win_samples  = window;
  endtask

  task automatic drive_random(int valid_percent, int preamble_percent);
    drive(random_percent(valid_percent), random_percent(preamble_percent), random_below(PHASES),
          random_window());
  endtask

  task automatic drive_idle(int count);
    repeat (count)
      drive(1'b0, random_percent(50), random_below(PHASES), random_window());
  endtask

  // A reset of the minimum length. The other inputs keep changing, and
  // win_valid is high in valid_percent of its cycles.
  task automatic pulse_reset(int valid_percent);
    resets++;
    repeat (reset_cycles)
      drive(random_percent(valid_percent), random_percent(50), random_below(PHASES),
            random_window(), 1'b1);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained traffic in slots of 64 blocks, each opening with 16 preamble
  // blocks, while the phase moves as a frequency offset makes it move
  task automatic test_workload();
    int phase_fraction;
    int frequency;
    int slot_cycle;
    pulse_reset(0);
    drive_idle(1);
    phase_fraction = 0;
    frequency      = 0;
    for (int n = 0; n < 4096; n++) begin
      slot_cycle = n % 64;
      if (slot_cycle == 0) begin
        phase_fraction = random_below(PHASES << 8);
        frequency      = random_below(513) - 256;
      end
      phase_fraction = (phase_fraction + frequency) & ((PHASES << 8) - 1);
      drive(1'b1, slot_cycle < 16, phase_fraction >> 8, random_window());
    end
    drive_idle(6);
    $display("FIGURE cycles %0d", model.results);
    $display("FIGURE blocks_per_cycle %0.3f", real'(model.results) / 4096.0);
    if (model.results != 4096)
      fail($sformatf("%0d results for 4096 blocks", model.results));
  endtask

  // Random traffic in stretches of random density, with resets at random
  // points
  task automatic test_random();
    int valid_percent;
    int preamble_percent;
    int stretch;
    pulse_reset(50);
    for (int part = 0; part < 60; part++) begin
      valid_percent    = random_below(5) * 25;
      preamble_percent = random_below(3) * 50;
      stretch          = 20 + random_below(100);
      repeat (stretch)
        drive_random(valid_percent, preamble_percent);
      if (random_percent(40))
        pulse_reset(random_below(3) * 50);
    end
    drive_idle(6);
  endtask

  // Every phase with windows that reach the rounding ties and both
  // saturation limits
  task automatic test_phases();
    window_t window;
    pulse_reset(0);
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int w = 0; w < WINDOW; w++)
        window[8*w +: 8] = w % 2 == 0 ? 8'h7f : 8'h80;
      drive(1'b1, phase % 2 == 0, phase, window);
      for (int w = 0; w < WINDOW; w++)
        window[8*w +: 8] = w % 2 == 0 ? 8'h80 : 8'h7f;
      drive(1'b1, phase % 2 == 1, phase, window);
      drive(1'b1, 1'b1, phase, {WINDOW{8'h7f}});
      drive(1'b1, 1'b1, phase, {WINDOW{8'h80}});
      for (int w = 0; w < WINDOW; w++)
        window[8*w +: 8] = 8'(w + 1);
      drive(1'b1, 1'b0, phase, window);
      repeat (4)
        drive(1'b1, random_percent(50), phase, random_window());
    end
    drive_idle(6);
  endtask

  // Resets at every offset from a preamble block, with win_valid high
  // throughout. The block presented with the rising rst_n is dropped, and
  // the one after it is the first that the tile takes.
  task automatic test_reset();
    pulse_reset(100);
    for (int offset = 0; offset < 6; offset++) begin
      for (int gap = 0; gap < 2; gap++) begin
        repeat (3)
          drive(1'b1, 1'b1, random_below(PHASES), random_window());
        if (gap == 1)
          drive_idle(1);
        drive(1'b1, 1'b1, random_below(PHASES), random_window());
        repeat (offset)
          drive(gap == 0, 1'b1, random_below(PHASES), random_window());
        pulse_reset(100);
        repeat (2)
          drive(1'b1, 1'b1, random_below(PHASES), random_window());
        drive_idle(5);
      end
    end

    // Back-to-back resets and a reset with win_valid low throughout
    pulse_reset(100);
    pulse_reset(0);
    drive(1'b1, 1'b1, random_below(PHASES), random_window());
    repeat (20)
      drive_random(60, 50);
    pulse_reset(0);
    drive_idle(6);
  endtask

  // Single blocks, single gaps and preamble changes between them
  task automatic test_gaps();
    pulse_reset(50);
    for (int pattern = 0; pattern < 64; pattern++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++)
        drive(pattern[bit_index], pattern[5 - bit_index] ^ pattern[0], random_below(PHASES),
              random_window());
      drive_idle(pattern % 4);
    end
    drive_idle(6);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    model = new();
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 20);
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.941;
    reset_cycles = int'($ceil(RESET_MINIMUM_NS / period_ns));
    $display("RUN test=%s seed=%0d period_ns=%0.3f reset_cycles=%0d", test_name, seed,
             period_ns, reset_cycles);

    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "phases":   test_phases();
      "reset":    test_reset();
      "gaps":     test_gaps();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    if ($value$plusargs("watchdog=%d", watchdog_cycles) == 0)
      watchdog_cycles = 20000;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
    finish_run();
  end

endmodule
