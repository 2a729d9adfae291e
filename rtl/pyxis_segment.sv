// ============================================================================
// pyxis_segment.sv  Stream segment, window shifter and result register
// ============================================================================

// Kept as its own hierarchy because synthesis would otherwise merge the four
// phase copies into the accumulator, and the selects must start in each segment.
(* keep_hierarchy *)
module pyxis_segment #(
  parameter int TAPS = 5
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         block_valid,
  input  logic [255:0]                 block_samples,
  input  logic [9:0]                   next_phase,
  input  logic                         next_preamble,
  output logic                         window_valid,
  output logic [3:0][8*(TAPS+7)-1:0]   window_samples,
  output logic [5:0]                   window_phase,
  output logic                         window_preamble,
  input  logic [3:0][63:0]             tile_samples,
  output logic [255:0]                 result_samples,
  input  logic                         tile_error_valid,
  input  logic [3:0][18:0]             tile_errors,
  output logic                         error_valid,
  output logic [20:0]                  error_sum
);

  localparam int HISTORY  = TAPS + 14;
  localparam int EXTENDED = HISTORY + 32;
  localparam int WINDOW   = TAPS + 7;
  localparam int SPAN     = 24 + WINDOW;

  // --------------------------------------------------------------------------
  // Segment register, history and phase copy
  // --------------------------------------------------------------------------

  logic [255:0]           segment_samples;
  logic [8*HISTORY-1:0]   history;
  logic [9:0]             phase_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid    <= 1'b0;
      segment_samples <= '0;
      history         <= '0;
      phase_copy      <= 10'h200;
      window_preamble <= 1'b0;
    end else begin
      window_valid    <= block_valid;
      segment_samples <= block_samples;
      history         <= segment_samples[255 -: 8*HISTORY];
      phase_copy      <= next_phase;
      window_preamble <= next_preamble;
    end
  end

  assign window_phase = phase_copy[5:0];

  // --------------------------------------------------------------------------
  // Window shifter
  // --------------------------------------------------------------------------

  // Each level is cut to the samples that the later levels can still reach.
  logic [8*EXTENDED-1:0]  extended;
  logic [3:0]             window_offset;
  logic [8*(SPAN+7)-1:0]  shifted_8;
  logic [8*(SPAN+3)-1:0]  shifted_4;
  logic [8*(SPAN+1)-1:0]  shifted_2;
  logic [8*SPAN-1:0]      shifted_1;

  assign extended      = {segment_samples, history};
  assign window_offset = phase_copy[9:6];

  assign shifted_8 = window_offset[3] ? extended[64 +: 8*(SPAN+7)] : extended[0 +: 8*(SPAN+7)];
  assign shifted_4 = window_offset[2] ? shifted_8[32 +: 8*(SPAN+3)] : shifted_8[0 +: 8*(SPAN+3)];
  assign shifted_2 = window_offset[1] ? shifted_4[16 +: 8*(SPAN+1)] : shifted_4[0 +: 8*(SPAN+1)];
  assign shifted_1 = window_offset[0] ? shifted_2[8 +: 8*SPAN] : shifted_2[0 +: 8*SPAN];

  for (genvar q = 0; q < 4; q++) begin : g_window
    assign window_samples[q] = shifted_1[64*q +: 8*WINDOW];
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_samples <= '0;
    end else begin
      result_samples <= tile_samples;
    end
  end

  // --------------------------------------------------------------------------
  // Gardner segment sum
  // --------------------------------------------------------------------------

  logic [3:0][20:0] error_operands;
  logic [20:0]      error_total;
  logic             sum_enable;
  logic             sum_clk;

  for (genvar tile = 0; tile < 4; tile++) begin : g_error_operand
    assign error_operands[tile] = {{2{tile_errors[tile][18]}}, tile_errors[tile]};
  end

  carry_save_sum #(
    .WIDTH (21)
  ) u_error_sum (
    .operands (error_operands),
    .sum      (error_total)
  );

  assign sum_enable = tile_error_valid | ~reset_n;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!reset_n) begin
      error_sum <= '0;
    end else begin
      error_sum <= error_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= tile_error_valid;
    end
  end

endmodule
