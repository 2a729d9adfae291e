// ============================================================================
// four_state_tb.sv  Unknown control outputs after reset of pyxis_tr
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime COMPUTE_RESET = 10.0;
  localparam realtime FABRIC_RESET  = 20.0;
  localparam int      CHECK_CYCLES  = 320;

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
  logic [31:0]  hwdata       = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [19:0]  scan_out;

  // A single slave drives the bus ready
  assign hready = hreadyout;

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
    .hburst          (3'b000),
    .hprot           (4'b0011),
    .hmastlock       (1'b0),
    .hready          (hready),
    .hwdata          (hwdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // 941 ps in two halves of whole picoseconds
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #1.25 fabric_clk = ~fabric_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Control outputs: east_valid, east_slip, east_slip_code, east_slot_start
  // and scan_out on clk, hreadyout and hresp on fabric_clk. The east sample
  // buses are 0 from reset until the first valid block, so they are held to
  // the same rule, and hrdata is checked wherever a read completes.
  bit checking = 1'b0;
  int unknowns = 0;
  int compute_cycles = 0;
  int fabric_cycles  = 0;
  int reads = 0;
  int blocks = 0;
  int slot_starts = 0;

  task automatic judge(input string name, input bit unknown, input string value);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 12) begin
        $display("FAIL four-state pyxis_tr: %s is %s at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      compute_cycles++;
      blocks      += east_valid === 1'b1;
      slot_starts += east_slot_start === 1'b1;
      judge("east_valid",      $isunknown(east_valid),      $sformatf("%b", east_valid));
      judge("east_slip",       $isunknown(east_slip),       $sformatf("%b", east_slip));
      judge("east_slip_code",  $isunknown(east_slip_code),  $sformatf("%b", east_slip_code));
      judge("east_slot_start", $isunknown(east_slot_start), $sformatf("%b", east_slot_start));
      judge("scan_out",        $isunknown(scan_out),        $sformatf("%b", scan_out));
      judge("east_xi",         $isunknown(east_xi),         "partly unknown");
      judge("east_xq",         $isunknown(east_xq),         "partly unknown");
      judge("east_yi",         $isunknown(east_yi),         "partly unknown");
      judge("east_yq",         $isunknown(east_yq),         "partly unknown");
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_cycles++;
      judge("hreadyout", $isunknown(hreadyout), $sformatf("%b", hreadyout));
      judge("hresp",     $isunknown(hresp),     $sformatf("%b", hresp));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge fabric_clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    @(negedge fabric_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits  = 0;
    while (hreadyout !== 1'b1 && waits < 40) begin
      @(negedge fabric_clk);
      waits++;
    end
    if (waits == 40) begin
      judge($sformatf("hreadyout of the transfer at 0x%03h", address), 1'b1, "never 1");
    end else if (!write) begin
      reads++;
      judge($sformatf("hrdata of the read at 0x%03h", address), $isunknown(hrdata), $sformatf("%h", hrdata));
    end
  endtask

  task automatic registers();
    repeat (6) @(negedge fabric_clk);
    transfer(1'b0, 12'h000, '0);
    transfer(1'b0, 12'h004, '0);
    transfer(1'b0, 12'h008, '0);
    transfer(1'b0, 12'h00c, '0);
    transfer(1'b0, 12'h010, '0);
    transfer(1'b1, 12'h208, 32'h0155_0123);
    transfer(1'b0, 12'h208, '0);
    transfer(1'b0, 12'h20c, '0);
    transfer(1'b0, 12'h10c, '0);
    transfer(1'b0, 12'h7fc, '0);
  endtask

  function automatic logic [255:0] random_block();
    for (int word = 0; word < 8; word++) begin
      random_block[32*word +: 32] = $urandom;
    end
  endfunction

  // The strobe of cycle 44 comes 4 cycles after an accepted one, so it is
  // ignored and sets STROBE_ERROR.
  task automatic traffic();
    repeat (4) @(negedge clk);
    for (int cycle = 0; cycle < 120; cycle++) begin
      west_valid  = 1'b1;
      west_xi     = random_block();
      west_xq     = random_block();
      west_yi     = random_block();
      west_yq     = random_block();
      slot_strobe = cycle == 8 || cycle == 40 || cycle == 44;
      slot_frame  = cycle == 8;
      @(negedge clk);
    end
    west_valid  = 1'b0;
    slot_strobe = 1'b0;
    slot_frame  = 1'b0;
  endtask

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // Every flop starts unknown. The make target chooses when each reset falls
  // (+rst_ps and +fabric_rst_ps), away from both clock edges, and each is held
  // for its minimum length.
  int      compute_start_ps = 20000;
  int      fabric_start_ps  = 20000;
  realtime compute_start;
  realtime fabric_start;
  string   scenario;

  initial begin
    void'($value$plusargs("rst_ps=%d", compute_start_ps));
    void'($value$plusargs("fabric_rst_ps=%d", fabric_start_ps));
    compute_start = compute_start_ps / 1000.0;
    fabric_start  = fabric_start_ps / 1000.0;
    scenario      = $sformatf("rst_n low %0.3f to %0.3f ns, fabric_rst_n low %0.3f to %0.3f ns",
                              compute_start, compute_start + COMPUTE_RESET, fabric_start, fabric_start + FABRIC_RESET);

    fork
      begin
        #(compute_start) rst_n = 1'b0;
        #(COMPUTE_RESET) rst_n = 1'b1;
      end
      begin
        #(fabric_start) fabric_rst_n = 1'b0;
        #(FABRIC_RESET) fabric_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    fork
      registers();
      traffic();
    join
    while (compute_cycles < CHECK_CYCLES) begin
      @(negedge clk);
    end

    if (unknowns == 0) begin
      $display("PASS four-state pyxis_tr: outputs known in %0d clk and %0d fabric_clk cycles after reset (%0d blocks, %0d slot starts, %0d reads), %s",
               compute_cycles, fabric_cycles, blocks, slot_starts, reads, scenario);
    end else begin
      $display("FAIL four-state pyxis_tr: %0d unknown samples, %s", unknowns, scenario);
    end
    $finish;
  end

endmodule
