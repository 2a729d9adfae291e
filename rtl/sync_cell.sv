// ============================================================================
// sync_cell.sv  Two-flop synchronizer
// ============================================================================

module sync_cell (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
