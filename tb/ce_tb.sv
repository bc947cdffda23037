// Engine testbench

module ce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ce_ref_pkg::*;
  import ce_tb_pkg::*;
  import ce_data_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 16;
  localparam real WATCHDOG_NS = 400000.0;

  // Ring registers
  localparam bit [7:0] REG_ENABLE = 8'd0;
  localparam bit [7:0] REG_TABLE_BASE = 8'd1;
  localparam bit [7:0] REG_STATUS = 8'd2;
  localparam bit [7:0] REG_DESC_DONE = 8'd3;
  localparam bit [7:0] REG_ERR_STATUS = 8'd0;
  localparam bit [7:0] REG_TILES_COMPRESSED = 8'd1;
  localparam bit [7:0] REG_TILES_EXPANDED = 8'd2;

  // Clocks, resets and test inputs
  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  bit core_clock_on = 1;
  bit ring_clock_on = 1;
  bit scan_clock_on = 1;

  // The ring host follows the clock that test_mode selects. The generators drive it in the same
  // step as their own clock, so the host keeps the timing of a plain ring_clk.
  logic host_ring_clk = 0;

  // Descriptor, completion and ring ports
  wire desc_valid;
  wire desc_ready;
  wire [127:0] desc_data;
  wire cpl_valid;
  wire cpl_ready;
  wire [31:0] cpl_data;
  wire ring_in_valid;
  wire ring_in_ready;
  wire [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  // Slice AXI ports
  wire [5:0] awvalid;
  wire [5:0] awready;
  wire [3:0] awid [6];
  wire [39:0] awaddr [6];
  wire [7:0] awlen [6];
  wire [2:0] awsize [6];
  wire [5:0] wvalid;
  wire [5:0] wready;
  wire [511:0] wdata [6];
  wire [63:0] wstrb [6];
  wire [5:0] wlast;
  wire [5:0] bvalid;
  wire [5:0] bready;
  wire [3:0] bid [6];
  wire [1:0] bresp [6];
  wire [5:0] arvalid;
  wire [5:0] arready;
  wire [3:0] arid [6];
  wire [39:0] araddr [6];
  wire [7:0] arlen [6];
  wire [2:0] arsize [6];
  wire [5:0] rvalid;
  wire [5:0] rready;
  wire [3:0] rid [6];
  wire [511:0] rdata [6];
  wire [1:0] rresp [6];
  wire [5:0] rlast;

  ce_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .axi0_awvalid (awvalid[0]),
    .axi0_awready (awready[0]),
    .axi0_awid    (awid[0]),
    .axi0_awaddr  (awaddr[0]),
    .axi0_awlen   (awlen[0]),
    .axi0_awsize  (awsize[0]),
    .axi0_wvalid  (wvalid[0]),
    .axi0_wready  (wready[0]),
    .axi0_wdata   (wdata[0]),
    .axi0_wstrb   (wstrb[0]),
    .axi0_wlast   (wlast[0]),
    .axi0_bvalid  (bvalid[0]),
    .axi0_bready  (bready[0]),
    .axi0_bid     (bid[0]),
    .axi0_bresp   (bresp[0]),
    .axi0_arvalid (arvalid[0]),
    .axi0_arready (arready[0]),
    .axi0_arid    (arid[0]),
    .axi0_araddr  (araddr[0]),
    .axi0_arlen   (arlen[0]),
    .axi0_arsize  (arsize[0]),
    .axi0_rvalid  (rvalid[0]),
    .axi0_rready  (rready[0]),
    .axi0_rid     (rid[0]),
    .axi0_rdata   (rdata[0]),
    .axi0_rresp   (rresp[0]),
    .axi0_rlast   (rlast[0]),
    .axi1_awvalid (awvalid[1]),
    .axi1_awready (awready[1]),
    .axi1_awid    (awid[1]),
    .axi1_awaddr  (awaddr[1]),
    .axi1_awlen   (awlen[1]),
    .axi1_awsize  (awsize[1]),
    .axi1_wvalid  (wvalid[1]),
    .axi1_wready  (wready[1]),
    .axi1_wdata   (wdata[1]),
    .axi1_wstrb   (wstrb[1]),
    .axi1_wlast   (wlast[1]),
    .axi1_bvalid  (bvalid[1]),
    .axi1_bready  (bready[1]),
    .axi1_bid     (bid[1]),
    .axi1_bresp   (bresp[1]),
    .axi1_arvalid (arvalid[1]),
    .axi1_arready (arready[1]),
    .axi1_arid    (arid[1]),
    .axi1_araddr  (araddr[1]),
    .axi1_arlen   (arlen[1]),
    .axi1_arsize  (arsize[1]),
    .axi1_rvalid  (rvalid[1]),
    .axi1_rready  (rready[1]),
    .axi1_rid     (rid[1]),
    .axi1_rdata   (rdata[1]),
    .axi1_rresp   (rresp[1]),
    .axi1_rlast   (rlast[1]),
    .axi2_awvalid (awvalid[2]),
    .axi2_awready (awready[2]),
    .axi2_awid    (awid[2]),
    .axi2_awaddr  (awaddr[2]),
    .axi2_awlen   (awlen[2]),
    .axi2_awsize  (awsize[2]),
    .axi2_wvalid  (wvalid[2]),
    .axi2_wready  (wready[2]),
    .axi2_wdata   (wdata[2]),
    .axi2_wstrb   (wstrb[2]),
    .axi2_wlast   (wlast[2]),
    .axi2_bvalid  (bvalid[2]),
    .axi2_bready  (bready[2]),
    .axi2_bid     (bid[2]),
    .axi2_bresp   (bresp[2]),
    .axi2_arvalid (arvalid[2]),
    .axi2_arready (arready[2]),
    .axi2_arid    (arid[2]),
    .axi2_araddr  (araddr[2]),
    .axi2_arlen   (arlen[2]),
    .axi2_arsize  (arsize[2]),
    .axi2_rvalid  (rvalid[2]),
    .axi2_rready  (rready[2]),
    .axi2_rid     (rid[2]),
    .axi2_rdata   (rdata[2]),
    .axi2_rresp   (rresp[2]),
    .axi2_rlast   (rlast[2]),
    .axi3_awvalid (awvalid[3]),
    .axi3_awready (awready[3]),
    .axi3_awid    (awid[3]),
    .axi3_awaddr  (awaddr[3]),
    .axi3_awlen   (awlen[3]),
    .axi3_awsize  (awsize[3]),
    .axi3_wvalid  (wvalid[3]),
    .axi3_wready  (wready[3]),
    .axi3_wdata   (wdata[3]),
    .axi3_wstrb   (wstrb[3]),
    .axi3_wlast   (wlast[3]),
    .axi3_bvalid  (bvalid[3]),
    .axi3_bready  (bready[3]),
    .axi3_bid     (bid[3]),
    .axi3_bresp   (bresp[3]),
    .axi3_arvalid (arvalid[3]),
    .axi3_arready (arready[3]),
    .axi3_arid    (arid[3]),
    .axi3_araddr  (araddr[3]),
    .axi3_arlen   (arlen[3]),
    .axi3_arsize  (arsize[3]),
    .axi3_rvalid  (rvalid[3]),
    .axi3_rready  (rready[3]),
    .axi3_rid     (rid[3]),
    .axi3_rdata   (rdata[3]),
    .axi3_rresp   (rresp[3]),
    .axi3_rlast   (rlast[3]),
    .axi4_awvalid (awvalid[4]),
    .axi4_awready (awready[4]),
    .axi4_awid    (awid[4]),
    .axi4_awaddr  (awaddr[4]),
    .axi4_awlen   (awlen[4]),
    .axi4_awsize  (awsize[4]),
    .axi4_wvalid  (wvalid[4]),
    .axi4_wready  (wready[4]),
    .axi4_wdata   (wdata[4]),
    .axi4_wstrb   (wstrb[4]),
    .axi4_wlast   (wlast[4]),
    .axi4_bvalid  (bvalid[4]),
    .axi4_bready  (bready[4]),
    .axi4_bid     (bid[4]),
    .axi4_bresp   (bresp[4]),
    .axi4_arvalid (arvalid[4]),
    .axi4_arready (arready[4]),
    .axi4_arid    (arid[4]),
    .axi4_araddr  (araddr[4]),
    .axi4_arlen   (arlen[4]),
    .axi4_arsize  (arsize[4]),
    .axi4_rvalid  (rvalid[4]),
    .axi4_rready  (rready[4]),
    .axi4_rid     (rid[4]),
    .axi4_rdata   (rdata[4]),
    .axi4_rresp   (rresp[4]),
    .axi4_rlast   (rlast[4]),
    .axi5_awvalid (awvalid[5]),
    .axi5_awready (awready[5]),
    .axi5_awid    (awid[5]),
    .axi5_awaddr  (awaddr[5]),
    .axi5_awlen   (awlen[5]),
    .axi5_awsize  (awsize[5]),
    .axi5_wvalid  (wvalid[5]),
    .axi5_wready  (wready[5]),
    .axi5_wdata   (wdata[5]),
    .axi5_wstrb   (wstrb[5]),
    .axi5_wlast   (wlast[5]),
    .axi5_bvalid  (bvalid[5]),
    .axi5_bready  (bready[5]),
    .axi5_bid     (bid[5]),
    .axi5_bresp   (bresp[5]),
    .axi5_arvalid (arvalid[5]),
    .axi5_arready (arready[5]),
    .axi5_arid    (arid[5]),
    .axi5_araddr  (araddr[5]),
    .axi5_arlen   (arlen[5]),
    .axi5_arsize  (arsize[5]),
    .axi5_rvalid  (rvalid[5]),
    .axi5_rready  (rready[5]),
    .axi5_rid     (rid[5]),
    .axi5_rdata   (rdata[5]),
    .axi5_rresp   (rresp[5]),
    .axi5_rlast   (rlast[5])
  );

  // Memory ports
  for (genvar p = 0; p < 6; p++) begin : memories
    ce_axi_mem #(.PORT(p)) u_memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .awvalid (awvalid[p]),
        .awready (awready[p]),
        .awid    (awid[p]),
        .awaddr  (awaddr[p]),
        .awlen   (awlen[p]),
        .awsize  (awsize[p]),
        .wvalid  (wvalid[p]),
        .wready  (wready[p]),
        .wdata   (wdata[p]),
        .wstrb   (wstrb[p]),
        .wlast   (wlast[p]),
        .bvalid  (bvalid[p]),
        .bready  (bready[p]),
        .bid     (bid[p]),
        .bresp   (bresp[p]),
        .arvalid (arvalid[p]),
        .arready (arready[p]),
        .arid    (arid[p]),
        .araddr  (araddr[p]),
        .arlen   (arlen[p]),
        .arsize  (arsize[p]),
        .rvalid  (rvalid[p]),
        .rready  (rready[p]),
        .rid     (rid[p]),
        .rdata   (rdata[p]),
        .rresp   (rresp[p]),
        .rlast   (rlast[p])
    );
  end

  ce_stream_host u_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data (desc_data),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  ce_ring_host u_ring (
    .ring_clk      (host_ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // Run sizes
  localparam int WORKLOAD_TILES = 96;
  localparam int INCOMPRESSIBLE_TILES = 96;
  localparam int MISS_TILES = 96;
  localparam int RING_SWEEP_STEPS = 28;
  localparam int BOTH_SWEEP_CYCLES = 84;
  localparam int RANDOM_DESCRIPTORS = 40;
  localparam int TABLE_SLOTS = 32;
  localparam int TABLE_DESCRIPTORS = 48;
  localparam int EDGE_TILES = 48;
  localparam int STALL_TILES = 36;
  localparam int TURN_PAIRS = 16;
  localparam int QUEUE_PAIRS = 24;
  localparam int ILLEGAL_ROUNDS = 8;
  localparam int HANDOVER_START = 48;
  localparam int HANDOVER_STEPS = 24;
  localparam int RESET_STEPS = 16;
  localparam int RESET_FIRST = 100;
  localparam int RESET_STEP = 7;
  // Beats per cycle that the edges of a rate window may cost
  localparam real RATE_MARGIN = 0.003;

  string test_name;
  int seed;
  int next_tag = 1;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.74;
    forever #(period_ns / 2.0) clk = core_clock_on ? ~clk : 1'b0;
  end

  initial
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ring_clock_on ? ~ring_clk : 1'b0;
      if (!test_mode)
        host_ring_clk = ring_clk;
    end

  initial
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
      if (test_mode)
        host_ring_clk = scan_clk;
    end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
    $finish;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge host_ring_clk);
  endtask

  function automatic bit ports_idle();
    foreach (port_busy[p])
      if (port_busy[p])
        return 0;
    return 1;
  endfunction

  function automatic bit [27:0] region(input int index);
    return 28'h0100000 + 28'(index) * 28'h0004000;
  endfunction

  // Descriptors
  function automatic descriptor_t descriptor(input bit [1:0] opcode, input bit [27:0] source,
                                             input bit [27:0] destination, input int count,
                                             input bit fence = 0, input bit invalidate = 0);
    descriptor_t d = '0;
    d.opcode = opcode;
    d.fence = fence;
    d.invalidate = invalidate;
    d.tag = 8'(next_tag++);
    d.count = 13'(count);
    d.source = source;
    d.destination = destination;
    return d;
  endfunction

  task automatic compress(input bit [27:0] source, input bit [27:0] destination, input int count,
                          input bit fence = 0, input bit invalidate = 0);
    u_stream.send(descriptor(2'd0, source, destination, count, fence, invalidate));
  endtask

  task automatic expand(input bit [27:0] source, input bit [27:0] destination, input int count,
                        input bit fence = 0, input bit invalidate = 0);
    u_stream.send(descriptor(2'd1, source, destination, count, fence, invalidate));
  endtask

  // Test data in both memories
  task automatic prepare(input bit [27:0] first, input int count, input profile_t profile);
    for (int i = 0; i < count; i++)
      ce_memory::preload_tile(first + 28'(i), ce_data::make_tile(profile));
  endtask

  task automatic prefill(input bit [27:0] first, input int count);
    for (int i = 0; i < count; i++)
      ce_memory::preload_tile(first + 28'(i), ce_data::random_tile());
  endtask

  // Stop a stuck run
  task automatic abort_run(input string text);
    fail(text);
    note($sformatf("%0d descriptors waiting to be sent, desc_valid %0b desc_ready %0b",
                   u_stream.pending.size(), desc_valid, desc_ready));
    ce_expect::report_outstanding();
    $display("BENCH FAIL %s", text);
    $finish;
  endtask

  // Drain, then check memory
  task automatic quiesce(input string where, input int limit = 60000);
    int done = u_stream.completions;
    longint progress = cycle;
    while (!(u_stream.idle() && ports_idle())) begin
      @(posedge clk);
      if (u_stream.completions != done) begin
        done = u_stream.completions;
        progress = cycle;
      end
      if (cycle - progress > limit)
        abort_run($sformatf("%s: no completion for %0d cycles", where, limit));
    end
    wait_cycles(4);
    void'(ce_memory::check_memory(where));
  endtask

  // Resets start at a random point of the cycle, clear of every clock edge.
  function automatic real edge_offset(input real period);
    real offset = period * (0.1 + 0.8 * real'(random_range(0, 1000)) / 1000.0);
    real t;
    real core_phase;
    real ring_phase;
    for (int tries = 0; tries < 16; tries++) begin
      t = $realtime + offset;
      core_phase = t - (period_ns / 2.0) * $floor(t / (period_ns / 2.0));
      ring_phase = t - (RING_PERIOD_NS / 2.0) * $floor(t / (RING_PERIOD_NS / 2.0));
      if (core_phase > 0.03 && core_phase < period_ns / 2.0 - 0.03 &&
          ring_phase > 0.03 && ring_phase < RING_PERIOD_NS / 2.0 - 0.03)
        break;
      offset += 0.05;
    end
    return offset;
  endfunction

  function automatic void clear_core_model();
    core_enable = ring_enable;
    core_table_base = ring_table_base;
    descriptors_done = 0;
    foreach (tiles_compressed[s]) begin
      tiles_compressed[s] = 0;
      tiles_expanded[s] = 0;
      good_compressed[s] = 0;
      good_expanded[s] = 0;
      error_status[s] = 0;
    end
  endfunction

  // Time the reload after a core reset
  task automatic check_reload(input string where);
    int bound = 64 + int'($ceil(8.0 * RING_PERIOD_NS / period_ns)) + 2;
    int waited = 0;
    if (u_stream.pending.size() == 0) begin
      fail($sformatf("%s: the held descriptor was taken during the reset", where));
      return;
    end
    while (!(desc_valid && desc_ready === 1'b1) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("%s: held descriptor taken %0d cycles after rst_n rose", where, waited));
    if (waited > bound)
      fail($sformatf("%s: desc_ready rose %0d cycles after the core reset, at most %0d allowed", where,
                     waited, bound));
  endtask

  task automatic core_reset(input int cycles, input string where, input bit hold = 0,
                            input descriptor_t held = '0);
    realtime release_time;
    #(edge_offset(period_ns));
    rst_n = 0;
    release_time = $realtime + period_ns * real'(cycles);
    note($sformatf("%s: core reset for %0d cycles", where, cycles));

    // Work in flight is dropped, so take what has landed as the model's.
    ce_expect::drop_in_flight();
    void'(ce_memory::check_memory($sformatf("%s at the reset", where)));

    // Hold a descriptor through the reset
    repeat (4) @(posedge clk);
    if (hold)
      u_stream.send(held);
    #(release_time - $realtime);
    rst_n = 1;
    clear_core_model();
    if (hold)
      check_reload(where);
  endtask

  task automatic ring_reset(input int cycles, input string where, input bit core_aligned = 0);
    #(edge_offset(core_aligned ? period_ns : RING_PERIOD_NS));
    ring_rst_n = 0;
    note($sformatf("%s: ring reset for %0d ring cycles", where, cycles));
    ring_enable = 8'hFF;
    ring_table_base = 0;
    #(RING_PERIOD_NS * real'(cycles));
    ring_rst_n = 1;
  endtask

  task automatic both_reset(input string where, input bit hold = 0, input descriptor_t held = '0);
    realtime core_release;
    realtime ring_release;
    #(edge_offset(period_ns));
    rst_n = 0;
    ring_rst_n = 0;
    core_release = $realtime + period_ns * real'(CORE_RESET_CYCLES);
    ring_release = $realtime + RING_PERIOD_NS * real'(RING_RESET_CYCLES);
    note($sformatf("%s: core and ring reset together", where));
    ce_expect::drop_in_flight();
    void'(ce_memory::check_memory($sformatf("%s at the reset", where)));
    ring_enable = 8'hFF;
    ring_table_base = 0;
    repeat (4) @(posedge clk);
    if (hold)
      u_stream.send(held);
    #(core_release - $realtime);
    rst_n = 1;
    #(ring_release - $realtime);
    ring_rst_n = 1;
    clear_core_model();
  endtask

  // Register ring access
  task automatic ring_write(input int node, input bit [7:0] address, input bit [39:0] data,
                            output bit [1:0] status, input bit must_take = 0);
    bit [39:0] value;
    u_ring.access(8'(node), address, 2'd0, data, status, value);
    ce_frames::written(node, address, data, status, must_take);
  endtask

  task automatic ring_read(input int node, input bit [7:0] address, output bit [39:0] value,
                           output bit [1:0] status, input bit may_refuse = 0);
    u_ring.access(8'(node), address, 2'd1, 40'(random64()), status, value);
    ce_frames::read_answered(node, address, status, may_refuse);
  endtask

  task automatic expect_register(input int node, input bit [7:0] address, input bit [39:0] wanted,
                                 input bit [39:0] other, input string what);
    bit [39:0] value;
    bit [1:0] status;
    ring_read(node, address, value, status);
    if (status == 1 && value != wanted && value != other)
      fail($sformatf("%s reads %0h, expected %0h", what, value, wanted));
  endtask

  task automatic wait_crossing();
    bit [39:0] value;
    bit [1:0] status;
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_read(0, REG_STATUS, value, status);
      if (status == 1 && value[2] == 0) begin
        wait_ring_cycles(2);
        return;
      end
    end
    fail("a crossing to the core stayed pending");
  endtask

  task automatic set_enable(input bit [7:0] mask);
    bit [1:0] status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_write(0, REG_ENABLE, {random32(), mask}, status);
      if (status == 1)
        break;
      wait_ring_cycles(16);
    end
    if (status != 1)
      fail("a write to ENABLE was never taken");
    wait_crossing();
    core_enable = mask;
    note($sformatf("ENABLE set to %02h", mask));
  endtask

  task automatic set_table_base(input bit [39:0] base);
    bit [1:0] status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_write(0, REG_TABLE_BASE, {base[39:4], 4'(random32())}, status);
      if (status == 1)
        break;
      wait_ring_cycles(16);
    end
    if (status != 1)
      fail("a write to TABLE_BASE was never taken");
    wait_crossing();
    core_table_base = {base[39:4], 4'd0};
    note($sformatf("TABLE_BASE set to %010h", core_table_base));
  endtask

  // Check every register
  task automatic check_registers(input string where);
    wait_ring_cycles(20);
    expect_register(0, REG_ENABLE, 40'(ring_enable), 40'(ring_enable), "ENABLE");
    expect_register(0, REG_TABLE_BASE, ring_table_base, ring_table_base, "TABLE_BASE");
    expect_register(0, REG_STATUS, 0, 0, "STATUS");
    expect_register(0, REG_DESC_DONE, 40'(32'(descriptors_done)), 40'(32'(descriptors_done)),
                    "DESC_DONE");
    for (int s = 0; s < 6; s++) begin
      expect_register(s + 1, REG_ERR_STATUS, 40'(error_status[s]), 40'(error_status[s]),
                      $sformatf("slice %0d ERR_STATUS", s));
      expect_register(s + 1, REG_TILES_COMPRESSED, 40'(32'(tiles_compressed[s])),
                      40'(32'(good_compressed[s])), $sformatf("slice %0d TILES_COMPRESSED", s));
      expect_register(s + 1, REG_TILES_EXPANDED, 40'(32'(tiles_expanded[s])),
                      40'(32'(good_expanded[s])), $sformatf("slice %0d TILES_EXPANDED", s));
    end
    note($sformatf("%s: registers checked, %0d descriptors done", where, descriptors_done));
  endtask

  task automatic clear_error_status();
    bit [1:0] status;
    for (int s = 0; s < 6; s++)
      ring_write(s + 1, REG_ERR_STATUS, {37'(random64()), 3'b111}, status, 1);
    wait_ring_cycles(24);
  endtask

  // Start-up
  task automatic wait_loaded(input string where);
    bit [39:0] value;
    bit [1:0] status;
    for (int c = 0; c < 400 && ring_in_ready !== 1'b1; c++)
      @(posedge ring_clk);
    for (int attempt = 0; attempt < 32; attempt++) begin
      ring_read(0, REG_STATUS, value, status);
      if (status == 1 && value[0] == 0)
        return;
    end
    abort_run($sformatf("%s: STATUS still shows the core in reset", where));
  endtask

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    #(RING_PERIOD_NS * 20.3);
    ring_rst_n = 1;
    #(period_ns * 10.4);
    rst_n = 1;
    clear_core_model();
    wait_loaded("power-up");
    note("power-up done");
  endtask

  // Stamp c names the clock edge at (c + 0.5) periods
  function automatic real cycle_ns(input longint stamp);
    return (real'(stamp) + 0.5) * period_ns;
  endfunction

  // Rates
  task automatic report_rate(input string figure, input stamp_t stamps [$],
                             output longint first, output longint last);
    real gbps;
    ce_expect::steady_rate(stamps, gbps, first, last);
    note($sformatf("%s: window from cycle %0d to %0d (%0.1f to %0.1f ns), every port busy, first and last tile of each left out",
                   figure, first, last, cycle_ns(first), cycle_ns(last)));
    $display("FIGURE %s %0.1f", figure, gbps);
  endtask

  // Check each slice's beats per cycle in the window of a rate
  task automatic check_port_rates(input string figure, input stamp_t stamps [$], input longint first,
                                  input longint last, input real lowest);
    int beats [6];
    real rate;
    foreach (beats[p])
      beats[p] = 0;
    foreach (stamps[i])
      if (stamps[i].cycle >= first && stamps[i].cycle <= last)
        beats[stamps[i].port]++;
    for (int p = 0; p < 6; p++) begin
      rate = real'(beats[p]) / real'(last - first + 1);
      note($sformatf("%s: port %0d moves %0.4f beats per cycle", figure, p, rate));
      if (rate < lowest)
        fail($sformatf("%s: port %0d moves %0.4f beats per cycle, at least %0.4f expected", figure, p,
                       rate, lowest));
    end
  endtask

  // Throughput runs
  task automatic test_workload();
    bit [27:0] source = region(0);
    bit [27:0] packed_area = region(1);
    bit [27:0] output_area = region(2);
    longint compress_first;
    longint compress_last;
    longint expand_first;
    longint expand_last;
    real idle_start;

    set_ports(100, 100);
    note($sformatf("workload: %0d tiles of mixed lines, latency 100", WORKLOAD_TILES));
    prepare(source, WORKLOAD_TILES, MIXED);
    prefill(packed_area, WORKLOAD_TILES);
    ce_expect::clear_stamps();
    measuring = 1;
    compress(source, packed_area, WORKLOAD_TILES);
    expand(packed_area, output_area, WORKLOAD_TILES);
    quiesce("workload");
    measuring = 0;
    report_rate("compress_gbps", compress_read_stamps, compress_first, compress_last);
    report_rate("expand_gbps", expand_write_stamps, expand_first, expand_last);
    check_port_rates("compress_gbps", compress_read_stamps, compress_first, compress_last,
                     1.0 - RATE_MARGIN);
    check_port_rates("expand_gbps", expand_write_stamps, expand_first, expand_last, 1.0 - RATE_MARGIN);
    $display("FIGURE load_start_ns %0.1f", cycle_ns(compress_first));
    $display("FIGURE load_end_ns %0.1f", cycle_ns(expand_last));

    // Idle window
    #(300.0);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    #(2000.0);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    note("workload: idle window done");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_incompressible();
    bit [27:0] source = region(3);
    bit [27:0] packed_area = region(4);
    bit [27:0] output_area = region(5);
    longint first;
    longint last;

    set_ports(100, 100);
    note($sformatf("incompressible: %0d tiles of random bytes", INCOMPRESSIBLE_TILES));
    prepare(source, INCOMPRESSIBLE_TILES, RAW);
    ce_expect::clear_stamps();
    measuring = 1;
    compress(source, packed_area, INCOMPRESSIBLE_TILES);
    quiesce("incompressible compress");
    measuring = 0;
    report_rate("incompressible_gbps", compress_read_stamps, first, last);
    check_port_rates("incompressible_gbps", compress_read_stamps, first, last,
                     64.0 / 65.0 - RATE_MARGIN);

    // Expand them back on misses
    ce_expect::clear_stamps();
    measuring = 1;
    expand(packed_area, output_area, INCOMPRESSIBLE_TILES, 0, 1);
    quiesce("incompressible expand");
    measuring = 0;
    report_rate("incompressible_expand_gbps", expand_write_stamps, first, last);
  endtask

  // Ordering cases
  task automatic test_ordering();
    bit [27:0] first_data = region(6);
    bit [27:0] second_data = region(7);
    bit [27:0] target = region(8);
    bit [27:0] result = region(9);
    bit [27:0] shared = region(10);
    stamp_t merged [$];
    longint first;
    longint last;

    // Compress then expand, unfenced
    set_ports(10, 100);
    note("ordering: compress then expand of the same tiles, write responses after 100 cycles");
    prepare(first_data, 12, MIXED);
    prepare(second_data, 12, MIXED);
    compress(first_data, target, 12);
    quiesce("ordering first image");
    compress(second_data, target, 12);
    expand(target, result, 12);
    // An expand and a later compress of one tile are unordered, so that compress is fenced.
    for (int i = 0; i < 6; i++) begin
      compress(first_data + 28'(i), target + 28'(20 + i), 1);
      expand(target + 28'(20 + i), result + 28'(20 + i), 1);
      compress(second_data + 28'(i), target + 28'(20 + i), 1, 1);
      expand(target + 28'(20 + i), result + 28'(40 + i), 1);
    end
    quiesce("ordering compress then expand");

    // Alternate compress and expand descriptors
    set_ports(100, 100);
    note("ordering: alternating compress and expand descriptors");
    prepare(first_data + 28'd100, 48, MIXED);
    compress(first_data + 28'd100, target + 28'd100, 48);
    quiesce("ordering alternate set-up");
    prepare(second_data + 28'd100, 48, MIXED);
    ce_expect::clear_stamps();
    measuring = 1;
    for (int k = 0; k < 8; k++) begin
      compress(second_data + 28'(100 + 6 * k), target + 28'(200 + 6 * k), 6);
      expand(target + 28'(100 + 6 * k), result + 28'(100 + 6 * k), 6);
    end
    quiesce("ordering alternate");
    measuring = 0;
    merged = {compress_read_stamps, expand_write_stamps};
    report_rate("alternate_gbps", merged, first, last);

    // Fence dependent descriptors
    set_ports(50, 100);
    note("ordering: fenced descriptors");
    expand(target + 28'd100, result + 28'd300, 12);
    compress(result + 28'd300, target + 28'd300, 12, 1);
    expand(target + 28'd300, result + 28'd400, 12, 1);
    compress(result + 28'd400, result + 28'd400, 12, 1);
    quiesce("ordering fences");

    // Share one cache entry
    set_ports(100, 100);
    note("ordering: tiles T and T+1536 in one cache entry");
    prepare(first_data + 28'd200, 6, MIXED);
    prepare(second_data + 28'd200, 6, MIXED);
    compress(first_data + 28'd200, shared, 6);
    compress(second_data + 28'd200, shared + 28'd1536, 6);
    quiesce("ordering shared entry set-up");
    expand(shared, result + 28'd500, 6);
    expand(shared + 28'd1536, result + 28'd510, 6);
    expand(shared, result + 28'd520, 6);
    expand(shared + 28'd1536, result + 28'd530, 6);
    quiesce("ordering shared entry, queued expands");

    // Compress one, expand the other
    prepare(first_data + 28'd300, 6, MIXED);
    prepare(second_data + 28'd300, 6, MIXED);
    compress(first_data + 28'd300, shared, 6);
    expand(shared + 28'd1536, result + 28'd540, 6);
    compress(second_data + 28'd300, shared + 28'd1536, 6, 1);
    expand(shared, result + 28'd550, 6);
    expand(shared + 28'd1536, result + 28'd560, 6);
    quiesce("ordering shared entry, compress and expand");

    // Invalidate right behind compress tiles
    note("ordering: invalidate right after compress tiles in every slice");
    prepare(first_data + 28'd500, 18, EDGES);
    for (int k = 0; k < 3; k++) begin
      compress(first_data + 28'(500 + 6 * k), target + 28'(500 + 6 * k), 6);
      if (k == 1)
        compress(first_data + 28'(500 + 6 * k), target + 28'(600 + 6 * k), 6, 0, 1);
      expand(target + 28'(500 + 6 * k), result + 28'(600 + 6 * k), 6, 0, k != 1);
    end
    quiesce("ordering invalidate after compress");

    fill_completion_table(first_data + 28'd700, target + 28'd700);
  endtask

  // Hold completions until the table is full, then free one slot at a time.
  task automatic fill_completion_table(input bit [27:0] source, input bit [27:0] destination);
    int start;
    int taken;
    int quiet;
    int waited;

    set_ports(10, 10);
    note($sformatf("ordering: %0d one-tile descriptors with completions held", TABLE_DESCRIPTORS));
    prepare(source, 6, MIXED);
    u_stream.cpl_credit = 0;
    start = u_stream.taken;
    for (int i = 0; i < TABLE_DESCRIPTORS; i++)
      compress(source + 28'(i % 6), destination + 28'(i), 1);

    // Wait for the intake to stop
    taken = u_stream.taken;
    quiet = 0;
    while (quiet < 2000) begin
      @(posedge clk);
      if (u_stream.taken != taken) begin
        taken = u_stream.taken;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    note($sformatf("ordering: %0d descriptors taken with completions held", taken - start));
    if (taken - start < TABLE_SLOTS)
      fail($sformatf("ordering: desc_ready stayed low with %0d descriptors in flight, the completion table holds %0d",
                     taken - start, TABLE_SLOTS));
    if (u_stream.pending.size() == 0)
      fail("ordering: every descriptor was taken with completions held");

    // Free one slot at a time
    while (u_stream.pending.size() > 0) begin
      taken = u_stream.taken;
      u_stream.cpl_credit = 1;
      waited = 0;
      while (u_stream.taken == taken && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (u_stream.taken == taken) begin
        fail($sformatf("ordering: no descriptor taken within %0d cycles of a completion that freed a slot, %0d still waiting",
                       waited, u_stream.pending.size()));
        break;
      end
      while (u_stream.cpl_credit != 0)
        @(posedge clk);
    end
    u_stream.cpl_credit = -1;
    quiesce("ordering full completion table");
  endtask

  task automatic test_expand_miss();
    bit [27:0] source = region(11);
    bit [27:0] packed_area = region(12);
    bit [27:0] output_area = region(13);
    bit [27:0] target = region(14);
    tile_t old_data;
    tile_t new_data;
    tile_t image;
    tile_t fresh;
    tile_t stale;
    tile_t served;
    entry_t new_codes [6];
    entry_t old_codes [6];
    tile_t new_images [6];
    int length;
    int stale_tiles;
    longint first;
    longint last;

    // Expand misses after an invalidate
    set_ports(100, 100);
    note($sformatf("expand_miss: %0d tiles, then an expand with the invalidate bit", MISS_TILES));
    prepare(source, MISS_TILES, MIXED);
    compress(source, packed_area, MISS_TILES);
    quiesce("expand_miss set-up");
    ce_expect::clear_stamps();
    measuring = 1;
    expand(packed_area, output_area, MISS_TILES, 0, 1);
    quiesce("expand_miss");
    measuring = 0;
    report_rate("expand_miss_gbps", expand_write_stamps, first, last);

    // Rewrite tables behind the engine
    note("expand_miss: tables changed behind the engine");
    set_ports(30, 30);
    prepare(source + 28'd100, 6, MIXED);
    compress(source + 28'd100, target, 6);
    quiesce("expand_miss cached tiles");
    for (int i = 0; i < 6; i++) begin
      ce_memory::read_tile(0, source + 28'(100 + i), old_data);
      ce_model::pack_tile(old_data, core_enable, old_codes[i], image, length);
      new_data = ce_data::make_tile(MIXED);
      ce_model::pack_tile(new_data, core_enable, new_codes[i], new_images[i], length);
      ce_memory::preload_tile(target + 28'(i), new_images[i]);
      ce_memory::write_entry(0, core_table_base + {8'd0, target + 28'(i), 4'd0}, new_codes[i]);
      ce_memory::write_entry(1, core_table_base + {8'd0, target + 28'(i), 4'd0}, new_codes[i]);
    end

    // Without the bit either entry may be used.
    lenient_next = 1;
    other_beats_next = ANY_BEATS;
    expand(target, output_area + 28'd200, 6);
    quiesce("expand_miss without invalidate");
    stale_tiles = 0;
    for (int i = 0; i < 6; i++) begin
      void'(ce_model::unpack_tile(new_images[i], new_codes[i], fresh, length));
      void'(ce_model::unpack_tile(new_images[i], old_codes[i], stale, length));
      ce_memory::read_tile(0, output_area + 28'(200 + i), served);
      if (served == stale && served != fresh)
        stale_tiles++;
      else if (served != fresh)
        fail($sformatf("expand_miss: tile %0d without invalidate matches neither table entry", i));
    end
    note($sformatf("expand_miss: without the invalidate bit %0d of 6 tiles used the stale entry",
                   stale_tiles));

    // With the bit every tile must take the new entry.
    expand(target, output_area + 28'd300, 6, 0, 1);
    quiesce("expand_miss with invalidate");

    expand_turns(source + 28'd400, packed_area + 28'd400, output_area + 28'd400);
  endtask

  // An uncached tile right before a cached one in each slice, so that the hit can meet the table read
  // of the miss. Only the uncached tiles may read the table.
  task automatic expand_turns(input bit [27:0] source, input bit [27:0] packed_area,
                              input bit [27:0] output_area);
    int reads;

    note($sformatf("expand_miss: %0d pairs of an uncached and a cached tile in each slice", TURN_PAIRS));
    set_ports(20, 20);
    prepare(source, 2 * 6 * TURN_PAIRS, MIXED);
    compress(source, packed_area, 2 * 6 * TURN_PAIRS);
    quiesce("expand_miss turns set-up");

    // Cache the odd blocks again after an invalidate
    for (int pair = 0; pair < TURN_PAIRS; pair++)
      compress(source + 28'(12 * pair + 6), packed_area + 28'(12 * pair + 6), 6, 0, pair == 0);
    quiesce("expand_miss turns, odd blocks cached");

    reads = 0;
    foreach (port_table_reads[p])
      reads -= port_table_reads[p];
    for (int pair = 0; pair < TURN_PAIRS; pair++) begin
      set_ports(pair % 4, 10);
      expand(packed_area + 28'(12 * pair), output_area + 28'(12 * pair), 12);
      quiesce($sformatf("expand_miss turns, read latency %0d", pair % 4));
    end
    foreach (port_table_reads[p])
      reads += port_table_reads[p];
    note($sformatf("expand_miss: %0d table reads for %0d uncached tiles", reads, 6 * TURN_PAIRS));
    if (reads != 6 * TURN_PAIRS)
      fail($sformatf("expand_miss: %0d table reads for %0d uncached and %0d cached tiles", reads,
                     6 * TURN_PAIRS, 6 * TURN_PAIRS));
  endtask

  task automatic test_latency();
    bit [27:0] source = region(15);
    bit [27:0] packed_area = region(16);
    bit [27:0] output_area = region(17);
    profile_t profiles [8] = '{REPEAT, ZERO_AND_REPEAT, ZERO, RAW, ZERO_AND_RAW, EVERY_CODE,
                              MIXED, SMALL};

    set_ports(0, 0);
    note("latency: lines sharing read beats, zero lines and raw lines");
    for (int i = 0; i < 24; i++)
      prepare(source + 28'(i), 1, profiles[i % 8]);
    compress(source, packed_area, 24);
    quiesce("latency compress");
    expand(packed_area, output_area, 24);
    quiesce("latency expand, read latency 0");
    set_ports(100, 20);
    expand(packed_area, output_area + 28'd100, 24, 0, 1);
    quiesce("latency expand, read latency 100");
    set_ports(7, 3);
    for (int p = 0; p < 6; p++)
      r_valid_percent[p] = 60;
    expand(packed_area, output_area + 28'd200, 24, 0, 1);
    quiesce("latency expand, read data with gaps");
    set_ports(12, 3, 100, 30);
    expand(packed_area, output_area + 28'd300, 24, 0, 1);
    quiesce("latency expand, sparse read data");

    // Hand a second tile to each expander at every point of the first tile's last lines
    note("latency: a second expand tile that arrives one cycle later at each step");
    set_ports(0, 3);
    for (int step = 0; step < HANDOVER_STEPS; step++) begin
      expand(packed_area, output_area + 28'd400, 6);
      wait_cycles(HANDOVER_START + step);
      expand(packed_area + 28'd6, output_area + 28'd410, 6);
      while (!(u_stream.idle() && ports_idle()))
        @(posedge clk);
    end
    quiesce("latency hand-over steps");
    note($sformatf("latency: %0d lines checked, worst margin %0d cycles", latency_lines,
                   latency_worst));
    if (latency_lines == 0)
      fail("latency: no line was checked");
  endtask

  // Encodings
  task automatic test_encodings();
    bit [27:0] source = region(18);
    bit [27:0] packed_area = region(19);
    bit [27:0] output_area = region(20);
    bit [27:0] illegal = region(21);
    bit [7:0] masks [12] = '{8'hFF, 8'h00, 8'h01, 8'h02, 8'hFE, 8'h55, 8'hAA, 8'h80, 8'h7F,
                             8'h0F, 8'hF0, 8'h00};
    bit [7:0] edge_masks [4] = '{8'hFF, 8'hE3, 8'hEB, 8'hB7};
    int slice_codes [6][16];
    bit [27:0] tile_index;
    string path = "tests/cases/tiles.memh";
    tile_t tile;
    tile_t image;
    tile_t wanted_image;
    tile_t lines;
    entry_t codes;
    entry_t wanted_codes;
    bit [7:0] mask;
    bit [7:0] used_masks [$];
    int length;
    int wanted_length;
    int wanted_beats;
    int cases;
    int file;
    int placed;
    int code_count [16];
    bit found;

    set_ports(20, 20);

    // Load or generate vectors
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, ce_data_pkg::vectors);
      cases = int'(vectors[0][15:0]);
      if ($isunknown(vectors[0][15:0]) || cases == 0 || cases > VECTOR_CASES) begin
        fail($sformatf("encodings: %s holds %0d cases, at most %0d are read", path, cases,
                       VECTOR_CASES));
        cases = 0;
      end
      note($sformatf("encodings: %0d cases from %s", cases, path));
    end else begin
      cases = 24;
      ce_data::generate_vectors(cases);
      note($sformatf("encodings: %s not found, %0d cases generated from the model", path, cases));
    end

    // Check the model on every case
    for (int c = 0; c < cases; c++) begin
      ce_data::vector_case(c, tile, mask, wanted_length, wanted_beats, wanted_codes, wanted_image);
      ce_model::pack_tile(tile, mask, codes, image, length);
      if (length != wanted_length || ce_model::packed_beats(length) != wanted_beats)
        fail($sformatf("encodings: case %0d (mask %02h) packs to %0d bytes in the model, the file gives %0d bytes in %0d beats",
                       c, mask, length, wanted_length, wanted_beats));
      else if (codes != wanted_codes)
        fail($sformatf("encodings: case %0d (mask %02h) has codes %032h in the model, %032h in the file",
                       c, mask, codes, wanted_codes));
      else if (image != wanted_image)
        fail($sformatf("encodings: case %0d (mask %02h) packs to another image in the model", c, mask));
      if (!ce_model::unpack_tile(wanted_image, wanted_codes, lines, length) || lines != tile)
        fail($sformatf("encodings: case %0d does not expand to its source", c));
    end

    // Run the cases by mask
    placed = 0;
    for (int c = 0; c < cases && placed < VECTOR_CASES; c++) begin
      ce_data::vector_case(c, tile, mask, wanted_length, wanted_beats, wanted_codes, wanted_image);
      found = 0;
      foreach (used_masks[k])
        if (used_masks[k] == mask)
          found = 1;
      if (found)
        continue;
      used_masks.push_back(mask);
      set_enable(mask);
      for (int d = c; d < cases && placed < VECTOR_CASES; d++) begin
        ce_data::vector_case(d, tile, mask, wanted_length, wanted_beats, wanted_codes, wanted_image);
        if (mask != core_enable)
          continue;
        ce_memory::preload_tile(source + 28'(placed), tile);
        compress(source + 28'(placed), packed_area + 28'(placed), 1);
        expand(packed_area + 28'(placed), output_area + 28'(placed), 1);
        placed++;
      end
      quiesce($sformatf("encodings vectors, mask %02h", core_enable));
    end

    // Every code under each mask
    for (int m = 0; m < 12; m++) begin
      if (m == 11)
        set_enable(8'(random32()));
      else
        set_enable(masks[m]);
      for (int i = 0; i < 6; i++)
        prepare(source + 28'(1000 + 6 * m + i), 1, i % 2 == 0 ? EVERY_CODE : BOUNDARY);
      prefill(packed_area + 28'(1000 + 6 * m), 6);
      compress(source + 28'(1000 + 6 * m), packed_area + 28'(1000 + 6 * m), 6);
      expand(packed_area + 28'(1000 + 6 * m), output_area + 28'(1000 + 6 * m), 6);
      quiesce($sformatf("encodings, mask %02h", core_enable));
    end

    // Edge deltas through every slice
    for (int m = 0; m < 4; m++) begin
      set_enable(edge_masks[m]);
      prepare(source + 28'(3000 + EDGE_TILES * m), EDGE_TILES, EDGES);
      compress(source + 28'(3000 + EDGE_TILES * m), packed_area + 28'(3000 + EDGE_TILES * m),
               EDGE_TILES);
      expand(packed_area + 28'(3000 + EDGE_TILES * m), output_area + 28'(3000 + EDGE_TILES * m),
             EDGE_TILES, 0, m == 3);
      quiesce($sformatf("encodings edge deltas, mask %02h", core_enable));
    end
    set_enable(8'hFF);

    // Count the delta codes of the edge tiles in each slice
    foreach (slice_codes[s, k])
      slice_codes[s][k] = 0;
    for (int t = 0; t < 4 * EDGE_TILES; t++) begin
      tile_index = packed_area + 28'(3000 + t);
      codes = ce_memory::read_entry(0, core_table_base + {8'd0, tile_index, 4'd0});
      for (int j = 0; j < 32; j++)
        slice_codes[tile_index % 6][codes[4*j +: 4]]++;
    end
    for (int s = 0; s < 6; s++) begin
      note($sformatf("encodings: slice %0d took edge lines of codes 2 to 7 %0d %0d %0d %0d %0d %0d times",
                     s, slice_codes[s][2], slice_codes[s][3], slice_codes[s][4], slice_codes[s][5],
                     slice_codes[s][6], slice_codes[s][7]));
      for (int k = 2; k <= 7; k++)
        if (slice_codes[s][k] == 0)
          fail($sformatf("encodings: no edge line of code %0d reached slice %0d", k, s));
    end

    // Count the codes chosen
    foreach (code_count[k])
      code_count[k] = 0;
    for (int t = 0; t < 72; t++) begin
      codes = ce_memory::read_entry(0, core_table_base + {8'd0, packed_area + 28'(1000 + t), 4'd0});
      for (int j = 0; j < 32; j++)
        code_count[codes[4*j +: 4]]++;
    end
    for (int k = 0; k < 9; k++)
      if (code_count[k] == 0)
        fail($sformatf("encodings: code %0d never chosen", k));
    note($sformatf("encodings: codes 0 to 8 chosen %0d %0d %0d %0d %0d %0d %0d %0d %0d times",
                   code_count[0], code_count[1], code_count[2], code_count[3], code_count[4],
                   code_count[5], code_count[6], code_count[7], code_count[8]));

    // Illegal codes in a table entry
    note("encodings: illegal codes 9 to 15");
    for (int k = 9; k <= 15; k++) begin
      tile = ce_data::make_tile(MIXED);
      ce_model::pack_tile(tile, 8'hFF, codes, image, length);
      codes[4 * (4 * (k - 9) + 1) +: 4] = 4'(k);
      ce_memory::preload_tile(illegal + 28'(k), image);
      ce_memory::write_entry(0, core_table_base + {8'd0, illegal + 28'(k), 4'd0}, codes);
      ce_memory::write_entry(1, core_table_base + {8'd0, illegal + 28'(k), 4'd0}, codes);
    end
    prepare(source + 28'd2000, 5, MIXED);
    compress(source + 28'd2000, illegal + 28'd16, 5);
    quiesce("encodings tiles beside the illegal ones");
    expand(illegal + 28'd9, output_area + 28'd2000, 7, 0, 1);
    expand(illegal + 28'd13, output_area + 28'd2020, 8, 1);
    expand(illegal + 28'd10, output_area + 28'd2030, 1);
    quiesce("encodings illegal codes");

    // Illegal entries looked up while compress tiles hold the other contexts
    note("encodings: illegal entries behind compress tiles in every slice");
    prepare(source + 28'd2100, 24, MIXED);
    for (int r = 0; r < ILLEGAL_ROUNDS; r++) begin
      compress(source + 28'd2100, packed_area + 28'(2100 + 24 * r), 24);
      expand(illegal + 28'd9, output_area + 28'(2200 + 8 * r), 7);
    end
    quiesce("encodings illegal entries behind compress tiles");
    check_registers("encodings");
    clear_error_status();
  endtask

  // Errors and rejections
  task automatic test_errors();
    bit [27:0] source = region(22);
    bit [27:0] packed_area = region(23);
    bit [27:0] output_area = region(24);
    bit [27:0] spare = region(25);
    descriptor_t bad [$];
    descriptor_t d;
    bit pick;
    bit [33:0] table_word;

    // Error responses
    set_ports(20, 20);
    note("errors: SLVERR on reads and writes");
    prepare(source, 40, MIXED);
    prefill(packed_area, 40);
    compress(source + 28'd20, packed_area + 28'd20, 12);
    quiesce("errors set-up");

    read_error_words[{source, 6'd7}] = 1;
    compress(source, packed_area, 6);
    read_error_words[{packed_area + 28'd22, 6'd0}] = 1;
    expand(packed_area + 28'd20, output_area + 28'd20, 6, 1);
    quiesce("errors on reads");

    table_word = 34'((core_table_base + {8'd0, packed_area + 28'd28, 4'd0}) >> 6);
    read_error_words[table_word] = 1;
    expand(packed_area + 28'd28, output_area + 28'd28, 1, 1, 1);
    quiesce("errors on a table read");
    read_error_words.delete();

    write_error_words[{packed_area + 28'd8, 6'd0}] = 1;
    compress(source + 28'd8, packed_area + 28'd8, 1, 1);
    write_error_words[34'((core_table_base + {8'd0, packed_area + 28'd12, 4'd0}) >> 6)] = 1;
    compress(source + 28'd12, packed_area + 28'd12, 1, 1);
    write_error_words[{output_area + 28'd25, 6'd63}] = 1;
    expand(packed_area + 28'd24, output_area + 28'd24, 4, 1);
    quiesce("errors on writes");
    write_error_words.delete();
    check_registers("errors");
    clear_error_status();
    check_registers("errors cleared");

    // Hold back every channel
    note("errors: back-pressure on every channel");
    for (int p = 0; p < 6; p++) begin
      read_latency[p] = random_range(0, 60);
      write_latency[p] = random_range(0, 60);
      aw_ready_percent[p] = random_range(30, 90);
      w_ready_percent[p] = random_range(30, 90);
      ar_ready_percent[p] = random_range(30, 90);
      r_valid_percent[p] = random_range(30, 90);
      b_valid_percent[p] = random_range(30, 90);
      reorder_ids[p] = 1;
    end
    u_stream.cpl_ready_percent = 40;
    u_stream.gap_percent = 30;
    prepare(spare, 24, MIXED);
    compress(spare, spare + 28'd100, 24, 0, 1);
    expand(spare + 28'd100, spare + 28'd200, 24);
    compress(spare + 28'd200, spare + 28'd200, 12, 1);
    expand(spare + 28'd200, spare + 28'd300, 12);
    quiesce("errors back-pressure");
    u_stream.cpl_ready_percent = 100;
    u_stream.gap_percent = 0;

    // Stretches of write back-pressure
    note("errors: compress tiles back to back with drains held by write back-pressure");
    set_ports(20, 20);
    prepare(spare + 28'd700, STALL_TILES, EDGES);
    compress(spare + 28'd700, spare + 28'd800, STALL_TILES);
    expand(spare + 28'd800, spare + 28'd900, STALL_TILES);
    fork
      begin
        quiesce("errors held drains");
      end
      begin
        while (!(u_stream.idle() && ports_idle())) begin
          for (int p = 0; p < 6; p++)
            w_ready_percent[p] = random_or(50, 0, 50, 99);
          wait_cycles(random_range(20, 120));
        end
      end
    join
    set_ports(20, 20);

    // Zero tiles that finish while drains and expand tiles wait for the write port
    note("errors: zero tiles behind held drains and waiting expand tiles");
    for (int k = 0; k < 8; k++)
      prepare(spare + 28'(5000 + 6 * k), 6, k % 4 == 0 ? RAW : ZERO);
    prepare(spare + 28'd6000, 6 * QUEUE_PAIRS, MIXED);
    compress(spare + 28'd6000, spare + 28'd6200, 6 * QUEUE_PAIRS);
    quiesce("errors zero tiles set-up");
    compress(spare + 28'd5000, spare + 28'd5100, 48);
    for (int k = 0; k < QUEUE_PAIRS; k++) begin
      expand(spare + 28'(6200 + 6 * k), spare + 28'(6400 + 6 * k), 6);
      compress(spare + 28'(5000 + 6 * ((k + 1) % 8)), spare + 28'(6600 + 6 * k), 6);
    end
    fork
      begin
        quiesce("errors zero tiles behind drains");
      end
      begin
        while (!(u_stream.idle() && ports_idle())) begin
          for (int p = 0; p < 6; p++)
            w_ready_percent[p] = random_or(50, 0, 30, 80);
          wait_cycles(random_range(20, 80));
        end
      end
    join
    set_ports(20, 20);

    // Write addresses held back while write data flows
    note("errors: write addresses held back for long stretches");
    prepare(spare + 28'd5200, STALL_TILES, MIXED);
    compress(spare + 28'd5200, spare + 28'd5300, STALL_TILES);
    expand(spare + 28'd5300, spare + 28'd5400, STALL_TILES);
    fork
      begin
        quiesce("errors held write addresses");
      end
      begin
        while (!(u_stream.idle() && ports_idle())) begin
          for (int p = 0; p < 6; p++)
            aw_ready_percent[p] = random_or(50, 0, 60, 99);
          wait_cycles(random_range(40, 200));
        end
      end
    join
    set_ports(20, 20);

    // Rejected descriptors between good ones
    set_ports(5, 5);
    note("errors: rejected descriptors");
    d = descriptor(2'd0, spare, spare + 28'd400, 1);
    d.opcode = 2'd2;
    bad.push_back(d);
    d.opcode = 2'd3;
    bad.push_back(d);
    for (int b = 4; b < 128; b++) begin
      if ((b >= 4 && b <= 7) || (b >= 29 && b <= 31) || (b >= 60 && b <= 63) || b >= 92) begin
        pick = b == 4 || b == 7 || b == 29 || b == 31 || b == 60 || b == 63 || b == 92 || b == 127;
        if (!pick)
          pick = random_range(0, 3) == 0;
        if (pick) begin
          d = descriptor(2'd0, spare, spare + 28'd400, 1);
          d = descriptor_t'(128'(d) | (128'd1 << b));
          bad.push_back(d);
        end
      end
    end
    bad.push_back(descriptor(2'd0, spare, spare + 28'd400, 0));
    bad.push_back(descriptor(2'd0, spare, spare + 28'd400, 4097));
    bad.push_back(descriptor(2'd1, spare, spare + 28'd400, 8191));
    bad.push_back(descriptor(2'd0, 28'hFFFFFFF, spare + 28'd400, 2));
    bad.push_back(descriptor(2'd1, spare + 28'd100, 28'hFFFFFFE, 3));
    bad.push_back(descriptor(2'd0, spare, spare + 28'd2, 4));
    bad.push_back(descriptor(2'd0, spare + 28'd2, spare, 4));
    bad.push_back(descriptor(2'd1, spare + 28'd100, spare + 28'd100, 2));
    bad.push_back(descriptor(2'd1, spare + 28'd100, spare + 28'd103, 4));
    bad.push_back(descriptor(2'd0, spare, spare + 28'd1000, 4096));
    foreach (bad[i]) begin
      u_stream.send(bad[i]);
      compress(spare + 28'(i % 24), spare + 28'(500 + i), 1);
    end
    quiesce("errors rejected descriptors");

    // Accepted at the limits
    prepare(28'hFFFFFFF, 1, MIXED);
    compress(28'hFFFFFFF, spare + 28'd600, 1);
    quiesce("errors source at the top tile");
    expand(spare + 28'd100, 28'hFFFFFFA, 6);
    compress(spare + 28'd20, spare + 28'd20, 4);
    quiesce("errors limits and compress in place");
  endtask

  // Resets
  task automatic traffic(input bit [27:0] base, input int count, input bit invalidate = 0);
    prepare(base, count, MIXED);
    compress(base, base + 28'd1000, count, 0, invalidate);
    expand(base + 28'd1000, base + 28'd2000, count);
  endtask

  task automatic test_reset_core();
    bit [27:0] base = region(26);
    bit [39:0] value;
    bit [1:0] status;

    set_ports(40, 40);
    set_enable(8'h7E);
    set_table_base(40'hC0_0000_0000);

    // Minimum reset in mid-traffic
    traffic(base, 36, 1);
    wait_cycles(400);
    fork
      begin
        wait_ring_cycles(1);
        ring_read(0, REG_STATUS, value, status);
        ring_write(1, REG_ERR_STATUS, 40'd7, status);
      end
    join_none
    prepare(base + 28'd100, 6, MIXED);
    core_reset(CORE_RESET_CYCLES, "reset_core", 1, descriptor(2'd0, base + 28'd100, base + 28'd1100, 6));
    quiesce("reset_core after the minimum reset");
    expand(base + 28'd1100, base + 28'd2100, 6);
    traffic(base + 28'd200, 12);
    quiesce("reset_core traffic after the reset");
    check_registers("reset_core");

    // Long reset with ring traffic
    traffic(base + 28'd300, 24);
    wait_cycles(300);
    fork
      core_reset(2700, "reset_core long", 1, descriptor(2'd0, base + 28'd200, base + 28'd1400, 6));
      begin
        #(200.0);
        for (int s = 0; s < 6; s++) begin
          ring_write(s + 1, REG_ERR_STATUS, 40'd7, status);
          if (status != 2)
            fail($sformatf("reset_core: write to slice %0d during the core reset answered %0d", s,
                           status));
        end
        ring_read(0, REG_STATUS, value, status);
        if (status == 1 && value[0] != 1)
          fail($sformatf("reset_core: STATUS reads %0h during the core reset", value));
        ring_read(3, REG_TILES_COMPRESSED, value, status, 1);
        ring_write(0, REG_ENABLE, 40'h5A, status);
        note($sformatf("reset_core: ENABLE write during the core reset answered %0d", status));
      end
    join
    quiesce("reset_core after the long reset");
    traffic(base + 28'd400, 12);
    quiesce("reset_core traffic after the long reset");
    check_registers("reset_core long");

    // Minimum resets that fall one step later into a compress stream each time
    note($sformatf("reset_core: %0d minimum resets stepping through the end of compress tiles",
                   RESET_STEPS));
    for (int k = 0; k < RESET_STEPS; k++) begin
      prepare(base + 28'(3000 + 12 * k), 12, MIXED);
      compress(base + 28'(3000 + 12 * k), base + 28'(4000 + 12 * k), 12);
      wait_cycles(RESET_FIRST + RESET_STEP * k);
      core_reset(CORE_RESET_CYCLES, $sformatf("reset_core step %0d", k));
      compress(base + 28'(3000 + 12 * k), base + 28'(5000 + 12 * k), 12);
      expand(base + 28'(5000 + 12 * k), base + 28'(6000 + 12 * k), 12);
      quiesce($sformatf("reset_core step %0d", k));
    end
    check_registers("reset_core steps");
  endtask

  task automatic wait_frame_byte(input int position);
    int waited = 0;
    while (u_ring.bytes_in_flight() != position) begin
      @(posedge host_ring_clk);
      if (++waited > 2000)
        abort_run($sformatf("the ring host never reached byte %0d of a frame", position));
    end
  endtask

  // Find the table base used
  task automatic probe_table_base(input bit [27:0] tile, input bit [39:0] other_base,
                                  input string where, output bit took_other);
    descriptor_record record;
    bit [39:0] used;
    bit [39:0] unused;
    ce_memory::preload_tile(tile, tile_t'(ce_data::make_line(3)));
    alternate_next = 1;
    alternate_base = other_base;
    compress(tile, tile + 28'd1, 1, 0, 1);
    quiesce(where);
    record = u_stream.last_record;
    took_other = record.tiles.size() > 0 && record.tiles[0].alternate_used;
    used = took_other ? record.tiles[0].alternate_address : record.tiles[0].table_address;
    unused = took_other ? record.tiles[0].table_address : record.tiles[0].alternate_address;
    if (ce_memory::read_entry(0, used) != record.tiles[0].codes)
      fail($sformatf("%s: table entry at %010h is %032h, expected %032h", where, used,
                     ce_memory::read_entry(0, used), record.tiles[0].codes));
    if (unused != used && ce_memory::read_entry(0, unused) != 0)
      fail($sformatf("%s: table entry also written at %010h", where, unused));
    if (took_other)
      core_table_base = other_base;
  endtask

  task automatic test_reset_ring();
    bit [27:0] base = region(27);
    bit [39:0] new_base;
    bit took_new;
    int number;
    int taken_new = 0;

    set_ports(40, 40);
    set_enable(8'h3F);
    set_table_base(40'hC1_0000_0000);

    // Ring reset in mid-frame
    traffic(base, 36, 1);
    for (int k = 0; k < 40; k++)
      u_ring.post(ce_frames::make(8'(k % 7), REG_STATUS, 2'd1, 0), number);
    wait_cycles(300);
    wait_frame_byte(3);
    ring_reset(RING_RESET_CYCLES, "reset_ring mid-frame");
    expect_register(0, REG_ENABLE, 40'hFF, 40'hFF, "ENABLE after the ring reset");
    expect_register(0, REG_TABLE_BASE, 0, 0, "TABLE_BASE after the ring reset");
    traffic(base + 28'd100, 12);
    quiesce("reset_ring descriptors keep their copies");

    // Ring reset across a crossing. The reset start moves 3 core cycles a step from byte 3 of the write.
    u_ring.gap_percent = 0;
    for (int k = 0; k < RING_SWEEP_STEPS; k++) begin
      new_base = 40'hC2_0000_0000 + (40'(k) << 28);
      u_ring.post(ce_frames::make(8'd0, REG_TABLE_BASE, 2'd0, new_base), number);
      wait_frame_byte(4);
      @(posedge clk);
      wait_cycles(3 * k);
      ring_reset(RING_RESET_CYCLES, $sformatf("reset_ring crossing, step %0d", k), 1);
      wait_ring_cycles(2);
      probe_table_base(base + 28'(200 + 2 * k), new_base, $sformatf("reset_ring step %0d", k),
                       took_new);
      if (took_new)
        taken_new++;
      note($sformatf("reset_ring: reset %0d cycles after byte 3 of the write, the core kept the %s base",
                     3 * k, took_new ? "new" : "old"));
    end
    u_ring.gap_percent = 30;
    note($sformatf("reset_ring: %0d of %0d cut writes reached the core", taken_new, RING_SWEEP_STEPS));
    traffic(base + 28'd300, 12, 1);
    quiesce("reset_ring traffic after the sweep");
    check_registers("reset_ring");
  endtask

  task automatic test_reset_both();
    bit [27:0] base = region(28);
    bit took_new;
    int number;

    set_ports(40, 40);
    set_enable(8'h77);
    set_table_base(40'hC3_0000_0000);

    // Both resets in mid-traffic
    traffic(base, 36, 1);
    wait_cycles(400);
    prepare(base + 28'd100, 6, MIXED);
    both_reset("reset_both", 1, descriptor(2'd0, base + 28'd100, base + 28'd1100, 6, 0, 1));
    wait_loaded("reset_both");
    quiesce("reset_both after the resets");
    traffic(base + 28'd200, 12);
    quiesce("reset_both traffic");

    // Both resets across a crossing. The start moves one core cycle a step from byte 3 of the write.
    u_ring.gap_percent = 0;
    for (int k = 0; k < BOTH_SWEEP_CYCLES; k++) begin
      set_enable(8'h77);
      u_ring.post(ce_frames::make(8'd0, REG_TABLE_BASE, 2'd0, 40'hC4_0000_0000 + (40'(k) << 28)),
                  number);
      wait_frame_byte(4);
      @(posedge clk);
      wait_cycles(k);
      both_reset($sformatf("reset_both crossing, cycle %0d", k));
      wait_loaded("reset_both sweep");
      probe_table_base(base + 28'(300 + 2 * k), 40'hC4_0000_0000 + (40'(k) << 28),
                       $sformatf("reset_both cycle %0d", k), took_new);
      if (took_new)
        fail($sformatf("reset_both: the copies took the cut write after both resets (cycle %0d)", k));
    end
    u_ring.gap_percent = 30;

    // Normal traffic afterwards
    traffic(base + 28'd500, 24, 1);
    quiesce("reset_both traffic after the sweep");
    check_registers("reset_both");
  endtask

  // Register ring
  task automatic test_ring();
    bit [27:0] base = region(29);
    bit [39:0] value;
    bit [1:0] status;
    bit [7:0] hops [6] = '{8'd7, 8'd8, 8'd13, 8'd100, 8'd254, 8'd255};
    int number;
    int numbers [$];
    bit [63:0] response;
    bit lost;

    set_ports(10, 10);

    // Every register of every node
    note("ring: every address of every node");
    check_registers("ring reset values");
    ring_write(0, REG_ENABLE, 40'h12_3456_78A5, status, 1);
    wait_crossing();
    core_enable = 8'hA5;
    expect_register(0, REG_ENABLE, 40'hA5, 40'hA5, "ENABLE");
    ring_write(0, REG_TABLE_BASE, 40'hAB_CDEF_1237, status, 1);
    wait_crossing();
    core_table_base = 40'hAB_CDEF_1230;
    expect_register(0, REG_TABLE_BASE, 40'hAB_CDEF_1230, 40'hAB_CDEF_1230, "TABLE_BASE");
    for (int node = 0; node < 7; node++)
      for (int address = 0; address < 6; address++) begin
        if (!ce_frames::writable(node, 8'(address)))
          ring_write(node, 8'(address), 40'(random64()), status);
        ring_read(node, 8'(address), value, status);
      end
    ring_read(0, 8'd255, value, status);
    ring_write(6, 8'd128, 40'd1, status);
    for (int s = 0; s < 6; s++)
      ring_write(s + 1, REG_ERR_STATUS, 40'hFF_FFFF_FFFF, status, 1);
    set_enable(8'hFF);
    set_table_base(40'h00_0000_0000);
    check_registers("ring registers");

    // Frames that no node takes
    note("ring: frames for hops 7 and up");
    foreach (hops[i]) begin
      u_ring.access(hops[i], 8'd0, 2'd1, 40'(random64()), status, value);
      u_ring.access(hops[i], 8'd1, 2'd0, 40'(random64()), status, value);
    end

    // Check ENABLE and TABLE_BASE effects
    note("ring: ENABLE and TABLE_BASE effects");
    set_enable(8'h00);
    prepare(base, 6, EVERY_CODE);
    compress(base, base + 28'd100, 6);
    quiesce("ring ENABLE 00");
    set_enable(8'h02);
    compress(base, base + 28'd110, 6);
    quiesce("ring ENABLE 02");
    set_enable(8'hFF);
    set_table_base(40'hC5_0000_0000);
    compress(base, base + 28'd120, 6, 0, 1);
    expand(base + 28'd120, base + 28'd130, 6);
    quiesce("ring TABLE_BASE C500000000");
    u_ring.post(ce_frames::make(8'd0, REG_ENABLE, 2'd0, 40'h81), number);
    numbers.push_back(number);
    u_ring.post(ce_frames::make(8'd0, REG_ENABLE, 2'd0, 40'hFF), number);
    numbers.push_back(number);
    foreach (numbers[i]) begin
      u_ring.wait_response(numbers[i], response, lost);
      if (lost || response[17:16] != 2'd2 || !(response[19:18] == 2'd1 || (i == 1 && response[19:18] == 2'd2)))
        fail($sformatf("ring: write %0d of two to ENABLE answered %016h", i, response));
      else if (response[19:18] == 2'd1)
        ring_enable = i == 0 ? 8'h81 : 8'hFF;
      note($sformatf("ring: write %0d of two to ENABLE answered %0d", i, response[19:18]));
    end
    numbers.delete();
    wait_crossing();
    core_enable = ring_enable;
    compress(base, base + 28'd140, 6);
    quiesce("ring back-to-back ENABLE writes");

    // Wake an idle engine
    note("ring: descriptors and ring accesses into an idle engine");
    prepare(base + 28'd200, 12, MIXED);
    #(1500.0);
    compress(base + 28'd200, base + 28'd300, 12);
    expand(base + 28'd300, base + 28'd400, 12);
    u_stream.send(descriptor(2'd3, base, base + 28'd10, 1));
    compress(base + 28'd200, base + 28'd500, 1);
    for (int node = 0; node < 7; node++) begin
      u_ring.post(ce_frames::make(8'(node), 8'd1, 2'd1, 0), number);
      numbers.push_back(number);
    end
    foreach (numbers[i]) begin
      u_ring.wait_response(numbers[i], response, lost);
      if (lost || response[19:18] != 2'd1)
        fail($sformatf("ring: read of node %0d in the idle engine answered %016h", i, response));
    end
    quiesce("ring idle engine");
    #(1000.0);
    if (u_stream.completions != descriptors_done)
      fail("ring: completions counted twice");
    check_registers("ring");
    test_scan_clock();
  endtask

  // Test mode moves the core and ring trees to scan_clk. Every clock is low at each switch of
  // test_mode, so the clock muxes never see a short pulse.
  task automatic test_scan_clock();
    bit [39:0] value;
    bit [1:0] status;
    bit [63:0] response;
    bit lost;
    bit held_valid;
    bit [7:0] held_data;
    bit [1:0] held_handshake;
    int number;

    note("ring: test mode with clk and ring_clk stopped, frames on scan_clk");
    wait_ring_cycles(20);
    core_clock_on = 0;
    ring_clock_on = 0;
    #(RING_PERIOD_NS);
    @(negedge scan_clk);
    test_mode = 1;

    // Every node on scan_clk
    for (int node = 0; node < 7; node++)
      for (int address = 0; address < 4; address++)
        ring_read(node, 8'(address), value, status);
    check_registers("ring test mode");
    set_enable(8'h5C);
    expect_register(0, REG_ENABLE, 40'h5C, 40'h5C, "ENABLE written in test mode");

    // Stop scan_clk in mid-frame and run the functional clocks
    note("ring: functional clocks running while scan_clk is stopped");
    u_ring.gap_percent = 0;
    u_ring.post(ce_frames::make(8'd3, REG_TILES_COMPRESSED, 2'd1, 0), number);
    wait_frame_byte(5);
    @(negedge scan_clk);
    scan_clock_on = 0;
    held_valid = ring_out_valid;
    held_data = ring_out_data;
    held_handshake = {desc_ready, cpl_valid};
    core_clock_on = 1;
    ring_clock_on = 1;
    repeat (60) begin
      @(posedge ring_clk);
      if (ring_out_valid !== held_valid || ring_out_data !== held_data)
        fail("ring: ring_out changed on ring_clk in test mode");
      if ({desc_ready, cpl_valid} !== held_handshake)
        fail("ring: desc_ready or cpl_valid moved on clk in test mode");
    end
    core_clock_on = 0;
    ring_clock_on = 0;
    #(RING_PERIOD_NS);
    scan_clock_on = 1;
    u_ring.wait_response(number, response, lost);
    if (lost || response[19:18] != 2'd1 ||
        !(response[63:24] == 40'(32'(tiles_compressed[2])) ||
          response[63:24] == 40'(32'(good_compressed[2]))))
      fail($sformatf("ring: frame held across the stopped scan_clk answered %016h", response));
    u_ring.gap_percent = 30;

    // Back to the functional clocks
    wait_ring_cycles(4);
    @(negedge scan_clk);
    test_mode = 0;
    core_clock_on = 1;
    ring_clock_on = 1;
    set_enable(8'hFF);
    note("ring: test mode done");
  endtask

  // Random descriptors
  task automatic test_random();
    bit [27:0] plain = region(30);
    bit [27:0] packed_area = region(31);
    bit [27:0] output_area = region(32);
    int writer [bit [27:0]];
    int reader [bit [27:0]];
    bit has_image [bit [27:0]];
    int oldest;
    descriptor_record record;
    bit [27:0] source;
    bit [27:0] destination;
    bit [27:0] t;
    int count;
    int kind;
    int source_offset;
    int destination_offset;
    bit fence;
    int serial;

    note($sformatf("random: seed %0d, %0d descriptors", seed, RANDOM_DESCRIPTORS));
    for (int p = 0; p < 6; p++) begin
      read_latency[p] = random_range(0, 100);
      write_latency[p] = random_range(0, 100);
      aw_ready_percent[p] = random_or(50, 100, 40, 100);
      w_ready_percent[p] = random_or(50, 100, 40, 100);
      ar_ready_percent[p] = random_or(50, 100, 40, 100);
      r_valid_percent[p] = random_or(50, 100, 40, 100);
      b_valid_percent[p] = random_or(50, 100, 40, 100);
      reorder_ids[p] = chance(50);
      note($sformatf("random: port %0d read latency %0d, response latency %0d, ready %0d/%0d/%0d%%, valid %0d/%0d%%%s",
                     p, read_latency[p], write_latency[p], aw_ready_percent[p], w_ready_percent[p],
                     ar_ready_percent[p], r_valid_percent[p], b_valid_percent[p],
                     reorder_ids[p] ? ", IDs may pass" : ""));
    end
    u_stream.cpl_ready_percent = random_range(30, 100);
    u_stream.gap_percent = random_range(0, 50);
    prepare(plain, 48, MIXED);
    prefill(packed_area, 48);
    prefill(output_area, 48);

    for (int n = 0; n < RANDOM_DESCRIPTORS; n++) begin
      // Descriptors still outstanding
      oldest = expected_completions.size() > 0 ? expected_completions[0].serial : descriptor_serial;
      serial = descriptor_serial + u_stream.pending.size();

      // Pick a kind and ranges
      kind = random_range(0, 9);
      count = random_range(1, 12);
      source_offset = random_range(0, 48 - count);
      destination_offset = source_offset;
      if (kind <= 8)
        destination_offset = random_range(0, 48 - count);
      source = (kind >= 5 && kind <= 8 ? packed_area : plain) + 28'(source_offset);
      destination = (kind == 8 ? plain : kind >= 5 ? output_area : packed_area) +
                    28'(destination_offset);
      if (kind == 9)
        destination = source;
      if (kind >= 5 && kind <= 8) begin
        for (int i = 0; i < count; i++)
          if (!has_image.exists(source + 28'(i))) begin
            count = i;
            break;
          end
        if (count == 0)
          continue;
      end

      // Fence a descriptor whose tiles an outstanding one touches, unless it expands what a compress wrote.
      fence = 0;
      for (int i = 0; i < count; i++) begin
        t = source + 28'(i);
        if (writer.exists(t) && writer[t] >= oldest &&
            !(kind >= 5 && kind <= 8 && has_image.exists(t)))
          fence = 1;
        t = destination + 28'(i);
        if ((writer.exists(t) && writer[t] >= oldest) || (reader.exists(t) && reader[t] >= oldest))
          fence = 1;
      end
      if (u_stream.pending.size() > 0 && !fence)
        if (chance(20))
          fence = 1;

      if (kind >= 5 && kind <= 8)
        expand(source, destination, count, fence, chance(10));
      else
        compress(source, destination, count, fence, chance(10));

      // Record the tiles touched
      for (int i = 0; i < count; i++) begin
        reader[source + 28'(i)] = serial;
        writer[destination + 28'(i)] = serial;
        if (kind >= 5 && kind <= 8)
          has_image.delete(destination + 28'(i));
        else
          has_image[destination + 28'(i)] = 1;
      end

      // Change ENABLE between bursts
      if (chance(15)) begin
        while (u_stream.pending.size() > 0 || desc_valid)
          @(posedge clk);
        if (chance(50)) begin
          set_enable(8'(random_or(50, 'hFF, 0, 255)));
        end
      end
      if (u_stream.pending.size() > 4)
        while (u_stream.pending.size() > 1)
          @(posedge clk);
    end
    quiesce("random");
    u_stream.cpl_ready_percent = 100;
    u_stream.gap_percent = 0;
  endtask

  // Run summary
  task automatic finish_run();
    quiesce("end of run");
    check_registers("end of run");
    for (int p = 0; p < 6; p++)
      note($sformatf("port %0d: %0d bursts", p, port_bursts[p]));
    note($sformatf("%0d descriptors taken, %0d completed, %0d dropped by a reset, %0d expand lines checked for latency",
                   u_stream.taken, u_stream.completions, u_stream.dropped, latency_lines));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    $timeformat(-9, 1, " ns", 12);
    set_ports(10, 10);
    note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));
    power_up();
    case (test_name)
      "workload": test_workload();
      "incompressible": test_incompressible();
      "ordering": test_ordering();
      "expand_miss": test_expand_miss();
      "latency": test_latency();
      "encodings": test_encodings();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring": test_ring();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
