// ============================================================================
// pyxis_ahb_slave.sv  AHB-Lite slave, fabric side of handshake
// ============================================================================

module pyxis_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,
  input  logic        fabric_compute_reset_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  // SEQ and NONSEQ are taken alike, so htrans[0] is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // handshake with the compute domain
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge_seen,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    REQUEST,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t next_state;

  // --------------------------------------------------------------------------
  // Compute reset, as seen on fabric_clk
  // --------------------------------------------------------------------------

  // fabric_compute_reset_n is cleared asynchronously by rst_n. It is sampled
  // here through a 2-flop synchronizer, and every decision of the slave takes
  // the synchronizer's output, so that all bits of the state, the request and
  // the address registers see one settled value. The synchronizer has no
  // reset, so that a fabric reset alone leaves the view of the compute reset
  // as it is.
  logic compute_ready;

  sync_cell u_compute_reset_sync (
    .clk     (fabric_clk),
    .reset_n (1'b1),
    .d       (fabric_compute_reset_n),
    .q       (compute_ready)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic ready_state;
  logic taken;
  logic transfer_bad;
  logic transfer_start;

  assign ready_state    = state == IDLE || state == DONE || state == ERROR_SECOND;
  assign taken          = ready_state & hsel & htrans[1] & hready;
  assign transfer_bad   = hsize != 3'b010 || haddr[1:0] != 2'b00 || !compute_ready;
  assign transfer_start = taken & !transfer_bad;

  logic [9:0]  transfer_address;
  logic        transfer_write;
  logic [31:0] write_data;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      transfer_address <= '0;
      transfer_write   <= 1'b0;
    end else if (transfer_start) begin
      transfer_address <= haddr[11:2];
      transfer_write   <= hwrite;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      write_data <= '0;
    end else if (state == CAPTURE && transfer_write) begin
      write_data <= hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------

  logic launch;
  logic finish;

  assign launch = state == REQUEST && compute_ready && !request && !acknowledge_seen;
  assign finish = state == REQUEST && request && acknowledge_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n || !compute_ready) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // No reset here: a fabric reset in mid-request must leave the compute side
  // reading the address and data that the request was raised with.
  always_ff @(posedge fabric_clk) begin
    if (launch) begin
      request_address <= transfer_address;
      request_write   <= transfer_write;
      request_data    <= write_data;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      hrdata <= '0;
    end else if (finish && !transfer_write) begin
      hrdata <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  always_comb begin
    next_state = state;
    case (state)
      IDLE, DONE, ERROR_SECOND: begin
        if (taken && transfer_bad) begin
          next_state = ERROR_FIRST;
        end else if (taken) begin
          next_state = CAPTURE;
        end else begin
          next_state = IDLE;
        end
      end
      CAPTURE: begin
        if (!compute_ready) begin
          next_state = ERROR_FIRST;
        end else begin
          next_state = REQUEST;
        end
      end
      REQUEST: begin
        if (!compute_ready) begin
          next_state = ERROR_FIRST;
        end else if (finish) begin
          next_state = DONE;
        end
      end
      ERROR_FIRST: begin
        next_state = ERROR_SECOND;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // The synchronized reset asserts asynchronously, so the response is forced
  // to OKAY and ready before the state register has cleared.
  assign hreadyout = ready_state | !fabric_reset_n;
  assign hresp     = (state == ERROR_FIRST || state == ERROR_SECOND) && fabric_reset_n;

endmodule
