// ============================================================================
// pyxis_east_port.sv  East output port registers
// ============================================================================

module pyxis_east_port (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              result_valid,
  input  logic [3:0][255:0] result_samples,
  input  logic              result_slip,
  input  logic [1:0]        result_slip_code,
  input  logic              result_slot_start,
  output logic              east_valid,
  output logic [3:0][255:0] east_samples,
  output logic              east_slip,
  output logic [1:0]        east_slip_code,
  output logic              east_slot_start
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_valid      <= 1'b0;
      east_samples    <= '0;
      east_slip       <= 1'b0;
      east_slip_code  <= 2'd0;
      east_slot_start <= 1'b0;
    end else begin
      east_valid      <= result_valid;
      east_samples    <= result_samples;
      east_slip       <= result_slip;
      east_slip_code  <= result_slip_code;
      east_slot_start <= result_slot_start;
    end
  end

endmodule
