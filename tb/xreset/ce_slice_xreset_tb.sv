// Slice four-state reset testbench

`timescale 1ps/1ps

module ce_slice_xreset_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 16;
  localparam int WATCH_CYCLES      = 400;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         tcmd_ready;
  logic         tdone_valid;
  logic [14:0]  tdone_data;
  logic         slice_busy;
  logic         ring_wake;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;
  logic         awvalid;
  logic [3:0]   awid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic         wvalid;
  logic [511:0] wdata;
  logic [63:0]  wstrb;
  logic         wlast;
  logic         bready;
  logic         arvalid;
  logic [3:0]   arid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic         rready;

  int core_cycle   = 0;
  int ring_cycle   = 0;
  int core_release = -1;
  int ring_release = -1;
  int ready_cycle  = -1;
  int checks       = 0;
  int errors       = 0;

  // Inputs idle and every ready low, so that no handshake clears a register
  // that the reset missed. Data inputs are unknown.
  ce_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .tcmd_valid     (1'b0),
    .tcmd_ready     (tcmd_ready),
    .tcmd_data      ('x),
    .tdone_valid    (tdone_valid),
    .tdone_ready    (1'b0),
    .tdone_data     (tdone_data),
    .slice_busy     (slice_busy),
    .ring_wake      (ring_wake),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .axi_awvalid    (awvalid),
    .axi_awready    (1'b0),
    .axi_awid       (awid),
    .axi_awaddr     (awaddr),
    .axi_awlen      (awlen),
    .axi_awsize     (awsize),
    .axi_wvalid     (wvalid),
    .axi_wready     (1'b0),
    .axi_wdata      (wdata),
    .axi_wstrb      (wstrb),
    .axi_wlast      (wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (bready),
    .axi_bid        ('x),
    .axi_bresp      ('x),
    .axi_arvalid    (arvalid),
    .axi_arready    (1'b0),
    .axi_arid       (arid),
    .axi_araddr     (araddr),
    .axi_arlen      (arlen),
    .axi_arsize     (arsize),
    .axi_rvalid     (1'b0),
    .axi_rready     (rready),
    .axi_rid        ('x),
    .axi_rdata      ('x),
    .axi_rresp      ('x),
    .axi_rlast      ('x)
  );

  // Clocks, asynchronous to each other
  always #370 clk = ~clk;

  initial begin
    #1300;
    forever #2500 ring_clk = ~ring_clk;
  end

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Resets at their minimum lengths, synchronous to their clocks as the top
  // delivers them
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #100;
    rst_n = 1'b1;
    core_release = core_cycle;
    $display("xreset: rst_n released after %0d clk cycles", core_cycle);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #100;
    ring_rst_n = 1'b1;
    ring_release = ring_cycle;
    $display("xreset: ring_rst_n released after %0d ring_clk cycles", ring_cycle);
  end

  task automatic expect_known(input string name, input logic unknown);
    checks++;
    if (unknown) begin
      errors++;
      if (errors <= 20) $error("xreset: %s is unknown at %0t ps", name, $realtime);
    end
  endtask

  // Core outputs, checked in the middle of each clk cycle
  always @(negedge clk) begin
    if (core_release >= 0) begin
      expect_known("tcmd_ready", $isunknown(tcmd_ready));
      expect_known("tdone_valid", $isunknown(tdone_valid));
      expect_known("slice_busy", $isunknown(slice_busy));
      expect_known("ring_wake", $isunknown(ring_wake));
      expect_known("axi_awvalid", $isunknown(awvalid));
      expect_known("axi_wvalid", $isunknown(wvalid));
      expect_known("axi_bready", $isunknown(bready));
      expect_known("axi_arvalid", $isunknown(arvalid));
      expect_known("axi_rready", $isunknown(rready));
      if (tdone_valid === 1'b1) expect_known("tdone_data", $isunknown(tdone_data));
      if (awvalid === 1'b1) expect_known("axi_aw fields", $isunknown({awid, awaddr, awlen, awsize}));
      if (wvalid === 1'b1) expect_known("axi_wstrb and wlast", $isunknown({wstrb, wlast}));
      if (arvalid === 1'b1) expect_known("axi_ar fields", $isunknown({arid, araddr, arlen, arsize}));
      if (tcmd_ready === 1'b1 && ready_cycle < 0) ready_cycle = core_cycle;
    end
  end

  // Ring outputs, checked in the middle of each ring_clk cycle
  always @(negedge ring_clk) begin
    if (ring_release >= 0) begin
      expect_known("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) expect_known("ring_out_data", $isunknown(ring_out_data));
    end
  end

  // Watch both domains after the resets, then judge
  initial begin
    wait (core_release >= 0 && ring_release >= 0);
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("xreset: tcmd_ready rose %0d clk cycles after rst_n rose", ready_cycle - core_release);
    if (ready_cycle < 0) begin
      errors++;
      $error("xreset: tcmd_ready never rose");
    end
    if (errors == 0) begin
      $display("xreset: PASS ce_slice, %0d checks over %0d clk and %0d ring_clk cycles", checks, core_cycle, ring_cycle);
    end else begin
      $display("xreset: FAIL ce_slice, %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
