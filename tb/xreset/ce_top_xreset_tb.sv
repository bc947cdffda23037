// Top four-state reset testbench

`timescale 1ps/1ps

module ce_top_xreset_tb;

  localparam int SLICES            = 6;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 16;
  localparam int RING_READY_CYCLES = 24;
  localparam int WATCH_CYCLES      = 600;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         desc_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  logic [SLICES-1:0]         awvalid;
  logic [SLICES-1:0][3:0]    awid;
  logic [SLICES-1:0][39:0]   awaddr;
  logic [SLICES-1:0][7:0]    awlen;
  logic [SLICES-1:0][2:0]    awsize;
  logic [SLICES-1:0]         wvalid;
  logic [SLICES-1:0][511:0]  wdata;
  logic [SLICES-1:0][63:0]   wstrb;
  logic [SLICES-1:0]         wlast;
  logic [SLICES-1:0]         bready;
  logic [SLICES-1:0]         arvalid;
  logic [SLICES-1:0][3:0]    arid;
  logic [SLICES-1:0][39:0]   araddr;
  logic [SLICES-1:0][7:0]    arlen;
  logic [SLICES-1:0][2:0]    arsize;
  logic [SLICES-1:0]         rready;

  int core_cycle   = 0;
  int ring_cycle   = 0;
  int core_release = -1;
  int ring_release = -1;
  int desc_ready_cycle = -1;
  int ring_ready_cycle = -1;
  int checks       = 0;
  int errors       = 0;

  // Inputs idle and every ready low, so that no handshake clears a register
  // that the reset missed. Data inputs are unknown.
  ce_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      ('x),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b0),
    .cpl_data       (cpl_data),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .axi0_awvalid   (awvalid[0]),
    .axi0_awready   (1'b0),
    .axi0_awid      (awid[0]),
    .axi0_awaddr    (awaddr[0]),
    .axi0_awlen     (awlen[0]),
    .axi0_awsize    (awsize[0]),
    .axi0_wvalid    (wvalid[0]),
    .axi0_wready    (1'b0),
    .axi0_wdata     (wdata[0]),
    .axi0_wstrb     (wstrb[0]),
    .axi0_wlast     (wlast[0]),
    .axi0_bvalid    (1'b0),
    .axi0_bready    (bready[0]),
    .axi0_bid       ('x),
    .axi0_bresp     ('x),
    .axi0_arvalid   (arvalid[0]),
    .axi0_arready   (1'b0),
    .axi0_arid      (arid[0]),
    .axi0_araddr    (araddr[0]),
    .axi0_arlen     (arlen[0]),
    .axi0_arsize    (arsize[0]),
    .axi0_rvalid    (1'b0),
    .axi0_rready    (rready[0]),
    .axi0_rid       ('x),
    .axi0_rdata     ('x),
    .axi0_rresp     ('x),
    .axi0_rlast     ('x),
    .axi1_awvalid   (awvalid[1]),
    .axi1_awready   (1'b0),
    .axi1_awid      (awid[1]),
    .axi1_awaddr    (awaddr[1]),
    .axi1_awlen     (awlen[1]),
    .axi1_awsize    (awsize[1]),
    .axi1_wvalid    (wvalid[1]),
    .axi1_wready    (1'b0),
    .axi1_wdata     (wdata[1]),
    .axi1_wstrb     (wstrb[1]),
    .axi1_wlast     (wlast[1]),
    .axi1_bvalid    (1'b0),
    .axi1_bready    (bready[1]),
    .axi1_bid       ('x),
    .axi1_bresp     ('x),
    .axi1_arvalid   (arvalid[1]),
    .axi1_arready   (1'b0),
    .axi1_arid      (arid[1]),
    .axi1_araddr    (araddr[1]),
    .axi1_arlen     (arlen[1]),
    .axi1_arsize    (arsize[1]),
    .axi1_rvalid    (1'b0),
    .axi1_rready    (rready[1]),
    .axi1_rid       ('x),
    .axi1_rdata     ('x),
    .axi1_rresp     ('x),
    .axi1_rlast     ('x),
    .axi2_awvalid   (awvalid[2]),
    .axi2_awready   (1'b0),
    .axi2_awid      (awid[2]),
    .axi2_awaddr    (awaddr[2]),
    .axi2_awlen     (awlen[2]),
    .axi2_awsize    (awsize[2]),
    .axi2_wvalid    (wvalid[2]),
    .axi2_wready    (1'b0),
    .axi2_wdata     (wdata[2]),
    .axi2_wstrb     (wstrb[2]),
    .axi2_wlast     (wlast[2]),
    .axi2_bvalid    (1'b0),
    .axi2_bready    (bready[2]),
    .axi2_bid       ('x),
    .axi2_bresp     ('x),
    .axi2_arvalid   (arvalid[2]),
    .axi2_arready   (1'b0),
    .axi2_arid      (arid[2]),
    .axi2_araddr    (araddr[2]),
    .axi2_arlen     (arlen[2]),
    .axi2_arsize    (arsize[2]),
    .axi2_rvalid    (1'b0),
    .axi2_rready    (rready[2]),
    .axi2_rid       ('x),
    .axi2_rdata     ('x),
    .axi2_rresp     ('x),
    .axi2_rlast     ('x),
    .axi3_awvalid   (awvalid[3]),
    .axi3_awready   (1'b0),
    .axi3_awid      (awid[3]),
    .axi3_awaddr    (awaddr[3]),
    .axi3_awlen     (awlen[3]),
    .axi3_awsize    (awsize[3]),
    .axi3_wvalid    (wvalid[3]),
    .axi3_wready    (1'b0),
    .axi3_wdata     (wdata[3]),
    .axi3_wstrb     (wstrb[3]),
    .axi3_wlast     (wlast[3]),
    .axi3_bvalid    (1'b0),
    .axi3_bready    (bready[3]),
    .axi3_bid       ('x),
    .axi3_bresp     ('x),
    .axi3_arvalid   (arvalid[3]),
    .axi3_arready   (1'b0),
    .axi3_arid      (arid[3]),
    .axi3_araddr    (araddr[3]),
    .axi3_arlen     (arlen[3]),
    .axi3_arsize    (arsize[3]),
    .axi3_rvalid    (1'b0),
    .axi3_rready    (rready[3]),
    .axi3_rid       ('x),
    .axi3_rdata     ('x),
    .axi3_rresp     ('x),
    .axi3_rlast     ('x),
    .axi4_awvalid   (awvalid[4]),
    .axi4_awready   (1'b0),
    .axi4_awid      (awid[4]),
    .axi4_awaddr    (awaddr[4]),
    .axi4_awlen     (awlen[4]),
    .axi4_awsize    (awsize[4]),
    .axi4_wvalid    (wvalid[4]),
    .axi4_wready    (1'b0),
    .axi4_wdata     (wdata[4]),
    .axi4_wstrb     (wstrb[4]),
    .axi4_wlast     (wlast[4]),
    .axi4_bvalid    (1'b0),
    .axi4_bready    (bready[4]),
    .axi4_bid       ('x),
    .axi4_bresp     ('x),
    .axi4_arvalid   (arvalid[4]),
    .axi4_arready   (1'b0),
    .axi4_arid      (arid[4]),
    .axi4_araddr    (araddr[4]),
    .axi4_arlen     (arlen[4]),
    .axi4_arsize    (arsize[4]),
    .axi4_rvalid    (1'b0),
    .axi4_rready    (rready[4]),
    .axi4_rid       ('x),
    .axi4_rdata     ('x),
    .axi4_rresp     ('x),
    .axi4_rlast     ('x),
    .axi5_awvalid   (awvalid[5]),
    .axi5_awready   (1'b0),
    .axi5_awid      (awid[5]),
    .axi5_awaddr    (awaddr[5]),
    .axi5_awlen     (awlen[5]),
    .axi5_awsize    (awsize[5]),
    .axi5_wvalid    (wvalid[5]),
    .axi5_wready    (1'b0),
    .axi5_wdata     (wdata[5]),
    .axi5_wstrb     (wstrb[5]),
    .axi5_wlast     (wlast[5]),
    .axi5_bvalid    (1'b0),
    .axi5_bready    (bready[5]),
    .axi5_bid       ('x),
    .axi5_bresp     ('x),
    .axi5_arvalid   (arvalid[5]),
    .axi5_arready   (1'b0),
    .axi5_arid      (arid[5]),
    .axi5_araddr    (araddr[5]),
    .axi5_arlen     (arlen[5]),
    .axi5_arsize    (arsize[5]),
    .axi5_rvalid    (1'b0),
    .axi5_rready    (rready[5]),
    .axi5_rid       ('x),
    .axi5_rdata     ('x),
    .axi5_rresp     ('x),
    .axi5_rlast     ('x)
  );

  // Clocks, asynchronous to each other
  always #370 clk = ~clk;

  initial begin
    #1300;
    forever #2500 ring_clk = ~ring_clk;
  end

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Resets at their minimum lengths
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = core_cycle;
    $display("xreset: rst_n released after %0d clk cycles", core_cycle);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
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

  task automatic expect_low(input string name, input logic value);
    checks++;
    if (value !== 1'b0) begin
      errors++;
      if (errors <= 20) $error("xreset: %s is %b during the reset at %0t ps", name, value, $realtime);
    end
  endtask

  // Core outputs, checked in the middle of each clk cycle. The descriptor and
  // completion ports must already be closed from the third cycle of the
  // reset, when the synchronized reset arrives, and ring_in_ready likewise.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && core_cycle >= 3) begin
      expect_low("desc_ready", desc_ready);
      expect_low("cpl_valid", cpl_valid);
    end
    if (core_release >= 0) begin
      expect_known("desc_ready", $isunknown(desc_ready));
      expect_known("cpl_valid", $isunknown(cpl_valid));
      if (cpl_valid === 1'b1) expect_known("cpl_data", $isunknown(cpl_data));
      for (int slice = 0; slice < SLICES; slice++) begin
        expect_known($sformatf("axi%0d_awvalid", slice), $isunknown(awvalid[slice]));
        expect_known($sformatf("axi%0d_wvalid", slice), $isunknown(wvalid[slice]));
        expect_known($sformatf("axi%0d_bready", slice), $isunknown(bready[slice]));
        expect_known($sformatf("axi%0d_arvalid", slice), $isunknown(arvalid[slice]));
        expect_known($sformatf("axi%0d_rready", slice), $isunknown(rready[slice]));
        if (awvalid[slice] === 1'b1) begin
          expect_known($sformatf("axi%0d_aw fields", slice),
                       $isunknown({awid[slice], awaddr[slice], awlen[slice], awsize[slice]}));
        end
        if (wvalid[slice] === 1'b1) begin
          expect_known($sformatf("axi%0d_wstrb and wlast", slice), $isunknown({wstrb[slice], wlast[slice]}));
        end
        if (arvalid[slice] === 1'b1) begin
          expect_known($sformatf("axi%0d_ar fields", slice),
                       $isunknown({arid[slice], araddr[slice], arlen[slice], arsize[slice]}));
        end
      end
      if (desc_ready === 1'b1 && desc_ready_cycle < 0) desc_ready_cycle = core_cycle;
    end
  end

  // Ring outputs, checked in the middle of each ring_clk cycle
  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_cycle >= 3) expect_low("ring_in_ready", ring_in_ready);
    if (ring_release >= 0) begin
      expect_known("ring_in_ready", $isunknown(ring_in_ready));
      expect_known("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1) expect_known("ring_out_data", $isunknown(ring_out_data));
      if (ring_in_ready === 1'b1 && ring_ready_cycle < 0) ring_ready_cycle = ring_cycle;
    end
  end

  // Watch both domains after the resets, then judge
  initial begin
    wait (core_release >= 0 && ring_release >= 0);
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("xreset: desc_ready rose %0d clk cycles after rst_n rose", desc_ready_cycle - core_release);
    $display("xreset: ring_in_ready rose %0d ring_clk cycles after ring_rst_n rose", ring_ready_cycle - ring_release);
    if (desc_ready_cycle < 0) begin
      errors++;
      $error("xreset: desc_ready never rose");
    end
    if (ring_ready_cycle < 0 || ring_ready_cycle - ring_release > RING_READY_CYCLES) begin
      errors++;
      $error("xreset: ring_in_ready did not rise within %0d ring_clk cycles", RING_READY_CYCLES);
    end
    if (errors == 0) begin
      $display("xreset: PASS ce_top, %0d checks over %0d clk and %0d ring_clk cycles", checks, core_cycle, ring_cycle);
    end else begin
      $display("xreset: FAIL ce_top, %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
