// ============================================================================
// pyxis_west_port.sv  West sample port registers
// ============================================================================

module pyxis_west_port (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              lane_enable,
  input  logic              west_valid,
  input  logic [3:0][255:0] west_samples,
  output logic              block_valid,
  output logic [3:0][255:0] block_samples
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_valid   <= 1'b0;
      block_samples <= '0;
    end else begin
      block_valid   <= west_valid & lane_enable;
      block_samples <= west_samples;
    end
  end

endmodule
