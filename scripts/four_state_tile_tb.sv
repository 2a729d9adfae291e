// ============================================================================
// four_state_tile_tb.sv  Unknown outputs after reset of pyxis_tile
// ============================================================================

`timescale 1ns/1ps

module four_state_tile_tb;

  localparam realtime RESET        = 10.0;
  localparam int      CHECK_CYCLES = 160;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        win_valid    = 1'b0;
  logic [95:0] win_samples  = '0;
  logic [5:0]  win_phase    = '0;
  logic        win_preamble = 1'b0;
  logic        res_valid;
  logic [63:0] res_samples;
  logic        ted_valid;
  logic [18:0] ted_error;
  logic        scan_out;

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
    .scan_en      (1'b0),
    .scan_in      (1'b0),
    .scan_out     (scan_out)
  );

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // res_valid, ted_valid and scan_out are the controls. The result and
  // Gardner registers reset to 0 and hold between blocks, so they are held to
  // the same rule.
  bit checking = 1'b0;
  int unknowns = 0;
  int cycles   = 0;
  int results  = 0;

  task automatic judge(input string name, input bit unknown, input string value);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 12) begin
        $display("FAIL four-state pyxis_tile: %s is %s at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      results += res_valid === 1'b1;
      judge("res_valid",   $isunknown(res_valid),   $sformatf("%b", res_valid));
      judge("ted_valid",   $isunknown(ted_valid),   $sformatf("%b", ted_valid));
      judge("scan_out",    $isunknown(scan_out),    $sformatf("%b", scan_out));
      judge("res_samples", $isunknown(res_samples), "partly unknown");
      judge("ted_error",   $isunknown(ted_error),   "partly unknown");
    end
  end

  // ==========================================================================
  // Reset and windows
  // ==========================================================================

  int      reset_start_ps = 20000;
  realtime reset_start;
  string   scenario;

  initial begin
    void'($value$plusargs("rst_ps=%d", reset_start_ps));
    reset_start = reset_start_ps / 1000.0;
    scenario    = $sformatf("rst_n low %0.3f to %0.3f ns", reset_start, reset_start + RESET);

    #(reset_start) rst_n = 1'b0;
    #(RESET) rst_n = 1'b1;
    checking = 1'b1;

    // Windows are valid in 3 cycles of 4, preamble in the first half
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < 96; cycle++) begin
      win_valid    = cycle % 4 != 3;
      win_preamble = cycle < 48;
      win_phase    = $urandom;
      for (int word = 0; word < 3; word++) begin
        win_samples[32*word +: 32] = $urandom;
      end
      @(negedge clk);
    end
    win_valid = 1'b0;
    while (cycles < CHECK_CYCLES) begin
      @(negedge clk);
    end

    if (unknowns == 0) begin
      $display("PASS four-state pyxis_tile: outputs known in %0d clk cycles after reset (%0d results), %s",
               cycles, results, scenario);
    end else begin
      $display("FAIL four-state pyxis_tile: %0d unknown samples, %s", unknowns, scenario);
    end
    $finish;
  end

endmodule
