// ============================================================================
// scan_flush_tb.sv  Scan flush through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_flush_chains.svh"

  localparam int       PATTERN = LONGEST + 64;
  localparam int       CYCLES  = PATTERN + LONGEST + 8;
  localparam bit [7:0] HEADER  = 8'b0011_0101;

  logic              clock       = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] chain_in    = '0;
  logic [CHAINS-1:0] chain_out;

  bit pattern  [CHAINS][PATTERN];
  bit observed [CHAINS][CYCLES];
  int    seed = 1;
  int    random_state;
  int    failed = 0;
  string found;

  scan_flush_dut dut (
    .clock       (clock),
    .scan_enable (scan_enable),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  // Shift clock 100 MHz
  always #5 clock = ~clock;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Each chain gets its own random tail, so that two chains of equal length
  // that trade outputs are caught.
  task automatic make_patterns();
    random_state = seed;
    void'($urandom(random_state));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = bit_index < 8 ? HEADER[7 - bit_index] : 1'($urandom);
      end
    end
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  function automatic bit arrives(int chain, int length, bit inverts);
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      if (observed[chain][bit_index + length] != (pattern[chain][bit_index] ^ inverts)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity(bit inverts);
    return inverts ? "inverting" : "not inverting";
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    make_patterns();

    // Inputs change and outputs are sampled at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = chain_out[chain];
        chain_in[chain] <= cycle < PATTERN ? pattern[chain][cycle] : 1'($urandom);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrives(chain, chain_length(chain), chain_inverts(chain))) begin
        $display("PASS scan flush chain %0d: %0d flops, %s", chain, chain_length(chain), polarity(chain_inverts(chain)));
        continue;
      end
      failed++;
      found = "the pattern never comes out";
      for (int length = 1; length <= CYCLES - PATTERN; length++) begin
        for (int inverts = 0; inverts < 2; inverts++) begin
          if (arrives(chain, length, 1'(inverts))) begin
            found = $sformatf("the pattern comes out after %0d flops, %s", length, polarity(1'(inverts)));
          end
        end
      end
      $display("FAIL scan flush chain %0d: expected %0d flops, %s, but %s", chain, chain_length(chain),
               polarity(chain_inverts(chain)), found);
    end

    if (failed == 0) begin
      $display("PASS scan flush: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST, CYCLES);
      $finish;
    end else begin
      $display("FAIL scan flush: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
