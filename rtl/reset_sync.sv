// ============================================================================
// reset_sync.sv  Reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_en,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Held inactive during scan shift so that shifting never resets the chains
  assign reset_n = second_stage | scan_en;

endmodule
