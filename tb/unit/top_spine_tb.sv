// Top spine testbench

`timescale 1ps/1ps

// Expected traffic, shared by the bench and the slice stand-ins
package spine_tb_pkg;

  import ce_pkg::*;

  typedef struct packed {
    int                number;
    logic [1:0]        kind;
    logic [4:0]        slot;
    logic [7:0]        mask;
    logic [27:0]       source;
    logic [27:0]       destination;
    logic [25:0]       local_index;
    logic [35:0]       table_index;
  } command_t;

  localparam int MAX_DESCRIPTORS = 4096;

  // Eight queues, because one simulator mis-indexes an array of six queues
  command_t expected [8][$];
  int       errors = 0;
  bit       stall [SLICES];
  realtime  first_command [MAX_DESCRIPTORS];
  realtime  last_done [MAX_DESCRIPTORS];
  int       tiles_compressed [SLICES];
  int       tiles_expanded [SLICES];
  int       commands_checked [SLICES];
  bit       armed = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $realtime, message);
  endfunction

  // Tile outcome, the same in the stand-in and the model
  function automatic logic [31:0] tile_hash(input logic [27:0] source, input logic [27:0] destination, input logic [1:0] kind);
    logic [31:0] value;
    value = {4'd0, source} * 32'd2654435761 ^ {4'd0, destination} * 32'd40503 ^ {30'd0, kind} * 32'd97;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [2:0] tile_status(input logic [27:0] source, input logic [27:0] destination, input logic [1:0] kind);
    logic [3:0] pick;
    pick = tile_hash(source, destination, kind)[7:4];
    if (pick == 4'd0) return 3'd2;
    if (pick == 4'd1) return 3'd3;
    if (pick == 4'd2 && kind == KIND_EXPAND) return 3'd1;
    return 3'd0;
  endfunction

  function automatic logic [6:0] tile_beats(input logic [27:0] source, input logic [27:0] destination, input logic [1:0] kind);
    return 7'(tile_hash(source, destination, kind)[19:12] % 65);
  endfunction

endpackage

// Slice stand-in: takes commands in order, checks them, and reports each
// tile after a random time. Its outputs are registers on the gated clock.
module ce_slice
  import ce_pkg::*;
  import spine_tb_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         tcmd_valid,
  output logic         tcmd_ready,
  input  logic [132:0] tcmd_data,
  output logic         tdone_valid,
  input  logic         tdone_ready,
  output logic [14:0]  tdone_data,
  output logic         slice_busy,
  output logic         ring_wake,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    command_t command;
    int       delay;
  } work_t;

  int         index;
  work_t      queue [$];
  logic [2:0] error_event;
  logic       compress_done;
  logic       expand_done;
  logic       update_pending;
  int         done_number;
  logic [1:0] done_kind;

  assign scan_out    = '0;
  assign axi_awvalid = 1'b0;
  assign axi_awid    = '0;
  assign axi_awaddr  = '0;
  assign axi_awlen   = '0;
  assign axi_awsize  = '0;
  assign axi_wvalid  = 1'b0;
  assign axi_wdata   = '0;
  assign axi_wstrb   = '0;
  assign axi_wlast   = 1'b0;
  assign axi_bready  = 1'b0;
  assign axi_arvalid = 1'b0;
  assign axi_arid    = '0;
  assign axi_araddr  = '0;
  assign axi_arlen   = '0;
  assign axi_arsize  = '0;
  assign axi_rready  = 1'b0;

  // Index from the instance name
  initial begin
    string name;
    name  = $sformatf("%m");
    index = -1;
    for (int place = 0; place + 7 < name.len(); place++) begin
      if (name.substr(place, place + 6) == "u_slice") begin
        index = name[place + 7] - "0";
      end
    end
    if (index < 0 || index >= SLICES) begin
      $fatal(1, "slice stand-in %s has no index", name);
    end
  end

  // Ring node of the slice
  slice_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_wake      (ring_wake),
    .clk            (clk),
    .rst_n          (rst_n),
    .error_event    (error_event),
    .compress_done  (compress_done),
    .expand_done    (expand_done),
    .update_pending (update_pending)
  );

  function automatic void check_command(input logic [132:0] data, output int number);
    command_t want;
    number = -1;
    if (expected[index].size() == 0) begin
      fail($sformatf("slice %0d: unexpected command %034x", index, data));
      return;
    end
    want     = expected[index].pop_front();
    number   = want.number;
    commands_checked[index]++;
    if (data[1:0] !== want.kind) begin
      fail($sformatf("slice %0d: kind %0d, want %0d (descriptor %0d)", index, data[1:0], want.kind, want.number));
      return;
    end
    if (want.kind == KIND_INVALIDATE) begin
      return;
    end
    if (data[6:2] !== want.slot || data[14:7] !== want.mask || data[42:15] !== want.source
        || data[70:43] !== want.destination || data[96:71] !== want.local_index || data[132:97] !== want.table_index) begin
      fail($sformatf("slice %0d descriptor %0d: command %034x, want slot %0d mask %02x source %07x destination %07x local %07x table %09x",
                     index, want.number, data, want.slot, want.mask, want.source, want.destination, want.local_index, want.table_index));
    end
  endfunction

  always @(posedge clk) begin
    error_event   <= 3'd0;
    compress_done <= 1'b0;
    expand_done   <= 1'b0;
    if (!armed) begin
      queue.delete();
      tcmd_ready  <= 1'b0;
      tdone_valid <= 1'b0;
    end else if (!rst_n) begin
      queue.delete();
      tcmd_ready  <= 1'b0;
      tdone_valid <= 1'b0;
    end else begin
      int taken;
      taken = 0;

      // Tile done handshake
      if (tdone_valid && tdone_ready) begin
        tdone_valid <= 1'b0;
        last_done[done_number] = $realtime;
        error_event <= {tdone_data[7:5] == 3'd3, tdone_data[7:5] == 3'd2, tdone_data[7:5] == 3'd1};
        if (done_kind == KIND_COMPRESS) begin
          compress_done <= 1'b1;
          tiles_compressed[index]++;
        end else begin
          expand_done <= 1'b1;
          tiles_expanded[index]++;
        end
      end

      // Command handshake
      if (tcmd_valid && tcmd_ready) begin
        work_t work;
        int    number;
        check_command(tcmd_data, number);
        work.command.number    = number;
        work.command.kind        = tcmd_data[1:0];
        work.command.slot        = tcmd_data[6:2];
        work.command.source      = tcmd_data[42:15];
        work.command.destination = tcmd_data[70:43];
        work.delay               = $urandom_range(2, 30);
        if (number >= 0 && first_command[number] == 0) begin
          first_command[number] = $realtime;
        end
        queue.push_back(work);
        taken = 1;
      end

      // Work in order. An invalidate is applied at the head and reports nothing.
      if (queue.size() > 0 && queue[0].command.kind == KIND_INVALIDATE) begin
        void'(queue.pop_front());
      end else if (queue.size() > 0 && queue[0].delay > 0) begin
        queue[0].delay--;
      end else if (queue.size() > 0 && (!tdone_valid || tdone_ready)) begin
        work_t head;
        head = queue.pop_front();
        tdone_valid   <= 1'b1;
        tdone_data    <= {tile_beats(head.command.source, head.command.destination, head.command.kind),
                          tile_status(head.command.source, head.command.destination, head.command.kind),
                          head.command.slot};
        done_number <= head.command.number;
        done_kind     <= head.command.kind;
      end

      tcmd_ready <= !stall[index] && (queue.size() + taken < QUEUE_DEPTH);
    end
  end

  // A waiting tile done is left out, so the top must hold the gate for it
  assign slice_busy = (queue.size() != 0) | update_pending;

endmodule

module top_spine_tb;

  import ce_pkg::*;
  import top_pkg::*;
  import spine_tb_pkg::*;

  localparam int CLK_PERIOD     = 740;
  localparam int RING_PERIOD    = 5000;
  localparam int SCAN_PERIOD    = 10000;
  localparam int CORE_RESET_MIN = 32;
  localparam int RING_RESET_MIN = 16;

  // Ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [31:0]  cpl_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  ce_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (16'd0),
    .scan_out       (),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .axi0_awready   (1'b0), .axi0_wready (1'b0), .axi0_bvalid (1'b0), .axi0_bid (4'd0), .axi0_bresp (2'd0),
    .axi0_arready   (1'b0), .axi0_rvalid (1'b0), .axi0_rid (4'd0), .axi0_rdata ('0), .axi0_rresp (2'd0), .axi0_rlast (1'b0),
    .axi1_awready   (1'b0), .axi1_wready (1'b0), .axi1_bvalid (1'b0), .axi1_bid (4'd0), .axi1_bresp (2'd0),
    .axi1_arready   (1'b0), .axi1_rvalid (1'b0), .axi1_rid (4'd0), .axi1_rdata ('0), .axi1_rresp (2'd0), .axi1_rlast (1'b0),
    .axi2_awready   (1'b0), .axi2_wready (1'b0), .axi2_bvalid (1'b0), .axi2_bid (4'd0), .axi2_bresp (2'd0),
    .axi2_arready   (1'b0), .axi2_rvalid (1'b0), .axi2_rid (4'd0), .axi2_rdata ('0), .axi2_rresp (2'd0), .axi2_rlast (1'b0),
    .axi3_awready   (1'b0), .axi3_wready (1'b0), .axi3_bvalid (1'b0), .axi3_bid (4'd0), .axi3_bresp (2'd0),
    .axi3_arready   (1'b0), .axi3_rvalid (1'b0), .axi3_rid (4'd0), .axi3_rdata ('0), .axi3_rresp (2'd0), .axi3_rlast (1'b0),
    .axi4_awready   (1'b0), .axi4_wready (1'b0), .axi4_bvalid (1'b0), .axi4_bid (4'd0), .axi4_bresp (2'd0),
    .axi4_arready   (1'b0), .axi4_rvalid (1'b0), .axi4_rid (4'd0), .axi4_rdata ('0), .axi4_rresp (2'd0), .axi4_rlast (1'b0),
    .axi5_awready   (1'b0), .axi5_wready (1'b0), .axi5_bvalid (1'b0), .axi5_bid (4'd0), .axi5_bresp (2'd0),
    .axi5_arready   (1'b0), .axi5_rvalid (1'b0), .axi5_rid (4'd0), .axi5_rdata ('0), .axi5_rresp (2'd0), .axi5_rlast (1'b0),
    .axi0_awvalid (), .axi0_awid (), .axi0_awaddr (), .axi0_awlen (), .axi0_awsize (), .axi0_wvalid (), .axi0_wdata (),
    .axi0_wstrb (), .axi0_wlast (), .axi0_bready (), .axi0_arvalid (), .axi0_arid (), .axi0_araddr (), .axi0_arlen (),
    .axi0_arsize (), .axi0_rready (),
    .axi1_awvalid (), .axi1_awid (), .axi1_awaddr (), .axi1_awlen (), .axi1_awsize (), .axi1_wvalid (), .axi1_wdata (),
    .axi1_wstrb (), .axi1_wlast (), .axi1_bready (), .axi1_arvalid (), .axi1_arid (), .axi1_araddr (), .axi1_arlen (),
    .axi1_arsize (), .axi1_rready (),
    .axi2_awvalid (), .axi2_awid (), .axi2_awaddr (), .axi2_awlen (), .axi2_awsize (), .axi2_wvalid (), .axi2_wdata (),
    .axi2_wstrb (), .axi2_wlast (), .axi2_bready (), .axi2_arvalid (), .axi2_arid (), .axi2_araddr (), .axi2_arlen (),
    .axi2_arsize (), .axi2_rready (),
    .axi3_awvalid (), .axi3_awid (), .axi3_awaddr (), .axi3_awlen (), .axi3_awsize (), .axi3_wvalid (), .axi3_wdata (),
    .axi3_wstrb (), .axi3_wlast (), .axi3_bready (), .axi3_arvalid (), .axi3_arid (), .axi3_araddr (), .axi3_arlen (),
    .axi3_arsize (), .axi3_rready (),
    .axi4_awvalid (), .axi4_awid (), .axi4_awaddr (), .axi4_awlen (), .axi4_awsize (), .axi4_wvalid (), .axi4_wdata (),
    .axi4_wstrb (), .axi4_wlast (), .axi4_bready (), .axi4_arvalid (), .axi4_arid (), .axi4_araddr (), .axi4_arlen (),
    .axi4_arsize (), .axi4_rready (),
    .axi5_awvalid (), .axi5_awid (), .axi5_awaddr (), .axi5_awlen (), .axi5_awsize (), .axi5_wvalid (), .axi5_wdata (),
    .axi5_wstrb (), .axi5_wlast (), .axi5_bready (), .axi5_arvalid (), .axi5_arid (), .axi5_araddr (), .axi5_arlen (),
    .axi5_arsize (), .axi5_rready ()
  );

  initial begin
    #(400_000_000);
    $fatal(1, "FAIL: watchdog expired");
  end

  // Handshakes on both sides of every gate: a transfer that one side sees at
  // an edge must be seen by the other at the same edge
  realtime slice_edge   [SLICES];
  realtime segment_edge [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_gate_check
    always @(posedge dut.slice_clk[slice]) slice_edge[slice] = $realtime;
    always @(posedge dut.segment_clk[slice]) segment_edge[slice] = $realtime;

    always @(posedge dut.core_clk) if (armed) begin
      logic command_at_slice;
      logic command_at_top;
      logic report_at_slice;
      logic report_at_top;
      command_at_slice = dut.tcmd_valid[slice] & dut.tcmd_ready[slice];
      command_at_top   = dut.u_dispatch.g_stage[slice].u_generator.accept;
      report_at_slice  = dut.tdone_valid[slice] & dut.tdone_ready[slice];
      report_at_top    = dut.u_cpl.g_hold[slice].capture;
      #1;
      command_at_slice = command_at_slice & (slice_edge[slice] == $realtime - 1);
      command_at_top   = command_at_top & (segment_edge[slice] == $realtime - 1);
      report_at_slice  = report_at_slice & (slice_edge[slice] == $realtime - 1);
      report_at_top    = report_at_top & (segment_edge[slice] == $realtime - 1);
      if (command_at_slice !== command_at_top) begin
        fail($sformatf("slice %0d: tile command seen by the %s alone", slice, command_at_slice ? "slice" : "top"));
      end
      if (report_at_slice !== report_at_top) begin
        fail($sformatf("slice %0d: tile done seen by the %s alone", slice, report_at_slice ? "slice" : "top"));
      end
    end
  end

  // No transfer while the logic behind a port is in reset
  always @(posedge dut.core_clk) begin
    if (armed && !rst_n && (desc_ready || cpl_valid)) begin
      fail("descriptor or completion port open during the core reset");
    end
  end

  // Control outputs are known once the first reset is over
  always @(posedge dut.core_clk) begin
    if (armed && $isunknown({desc_ready, cpl_valid, dut.tcmd_valid, dut.tdone_ready, dut.slice_enable, dut.segment_enable})) begin
      fail("unknown control output after reset");
    end
  end

  always @(posedge dut.ring_tree_clk) begin
    if (armed && $isunknown({ring_in_ready, ring_out_valid})) begin
      fail("unknown ring control output after reset");
    end
  end

  // Descriptor model
  typedef struct packed {
    logic [7:0]  tag;
    logic [3:0]  status;
    logic [18:0] beats;
    logic        expand;
  } completion_t;

  completion_t        completions [$];
  int                 descriptor_number = 0;
  int                 slot_count = 0;
  bit                 fenced [MAX_DESCRIPTORS];
  logic [7:0]         core_enable = ENABLE_RESET;
  logic [TABLE_W-1:0] core_table_base = '0;

  function automatic logic [127:0] make_descriptor(input logic [1:0] opcode, input logic fence, input logic invalidate,
                                                   input logic [7:0] tag, input int count, input logic [27:0] source,
                                                   input logic [27:0] destination);
    logic [127:0] data;
    data        = '0;
    data[1:0]   = opcode;
    data[2]     = fence;
    data[3]     = invalidate;
    data[15:8]  = tag;
    data[28:16] = 13'(count);
    data[59:32] = source;
    data[91:64] = destination;
    return data;
  endfunction

  // Expected commands and completion of one descriptor, as it is taken
  function automatic void expect_descriptor(input logic [127:0] data);
    logic [1:0]  opcode;
    logic        invalidate;
    int          count;
    logic [28:0] source;
    logic [28:0] destination;
    logic [27:0] first;
    completion_t completion;
    command_t    command;
    int          number;

    opcode      = data[1:0];
    invalidate  = data[3];
    count       = int'(data[28:16]);
    source      = {1'b0, data[59:32]};
    destination = {1'b0, data[91:64]};
    number    = descriptor_number++;
    fenced[number]        = data[2];
    first_command[number] = 0;
    last_done[number]     = 0;

    completion.tag    = data[15:8];
    completion.expand = data[0];
    completion.beats  = '0;
    completion.status = ST_DONE;
    if (opcode[1] || data[7:4] != 0 || data[31:29] != 0 || data[63:60] != 0 || data[127:92] != 0
        || count == 0 || count > MAX_TILES || source + 29'(count) > 29'h1000_0000 || destination + 29'(count) > 29'h1000_0000) begin
      completion.status = ST_BAD_DESC;
    end else if (source < destination + 29'(count) && destination < source + 29'(count)
                 && !(opcode == OP_COMPRESS && source == destination)) begin
      completion.status = ST_OVERLAP;
    end

    command.number = number;
    command.slot     = 5'(slot_count++);
    command.mask     = core_enable;
    if (completion.status == ST_DONE) begin
      if (invalidate) begin
        command.kind = KIND_INVALIDATE;
        for (int slice = 0; slice < SLICES; slice++) begin
          expected[slice].push_back(command);
        end
      end
      first = opcode[0] ? source[27:0] : destination[27:0];
      command.kind = {1'b0, opcode[0]};
      for (int tile = 0; tile < count; tile++) begin
        logic [27:0] index;
        logic [2:0]  status;
        index                = first + 28'(tile);
        command.source       = source[27:0] + 28'(tile);
        command.destination  = destination[27:0] + 28'(tile);
        command.local_index  = 26'(index / SLICES);
        command.table_index  = core_table_base + 36'(index);
        expected[index % SLICES].push_back(command);
        status = tile_status(command.source, command.destination, command.kind);
        if ({1'b0, status} > completion.status) begin
          completion.status = {1'b0, status};
        end
        if (status == 3'd0) begin
          completion.beats += 19'(tile_beats(command.source, command.destination, command.kind));
        end
      end
    end
    completions.push_back(completion);
  endfunction

  // Descriptor driver
  int descriptors_sent = 0;
  int descriptors_total = 0;

  task automatic send_descriptor(input logic [127:0] data);
    @(negedge dut.core_clk);
    desc_valid = 1'b1;
    desc_data  = data;
    do begin
      @(posedge dut.core_clk);
    end while (!desc_ready);
    expect_descriptor(data);
    descriptors_sent++;
    descriptors_total++;
    @(negedge dut.core_clk);
    desc_valid = 1'b0;
    desc_data  = {$urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  // Completion monitor, with random back-pressure
  int          ready_percent = 80;
  int          completions_seen = 0;
  int          completions_total = 0;
  logic        held = 1'b0;
  logic [31:0] held_data;

  always @(negedge dut.core_clk) begin
    cpl_ready <= $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge dut.core_clk) begin
    if (!rst_n) begin
      held = 1'b0;
    end else if (cpl_valid) begin
      if (held && cpl_data !== held_data) begin
        fail("completion changed while it was held");
      end
      held      = !cpl_ready;
      held_data = cpl_data;
      if (cpl_ready) begin
        completion_t want;
        completions_seen++;
        completions_total++;
        if (completions.size() == 0) begin
          fail($sformatf("unexpected completion %08x", cpl_data));
        end else begin
          want = completions.pop_front();
          if (cpl_data !== {want.expand, want.beats, want.status, want.tag}) begin
            fail($sformatf("completion %08x, want tag %02x status %0d beats %0d expand %0d",
                           cpl_data, want.tag, want.status, want.beats, want.expand));
          end
        end
      end
    end
  end

  task automatic wait_completions(input string what);
    int waited = 0;
    while (completions.size() != 0 && waited < 200000) begin
      @(posedge dut.core_clk);
      waited++;
    end
    if (completions.size() != 0) begin
      fail($sformatf("%s: %0d completions missing", what, completions.size()));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (expected[slice].size() != 0) begin
        fail($sformatf("%s: slice %0d still waits for %0d commands", what, slice, expected[slice].size()));
      end
    end
  endtask

  // Fence order: every command of a fenced descriptor after the last tile
  // done of every earlier descriptor
  task automatic check_fences(input int from, input int upto);
    realtime latest = 0;
    for (int number = from; number < upto; number++) begin
      if (fenced[number] && first_command[number] != 0 && first_command[number] <= latest) begin
        fail($sformatf("fenced descriptor %0d started at %0t ps, before an earlier tile done at %0t ps",
                       number, first_command[number], latest));
      end
      if (last_done[number] > latest) begin
        latest = last_done[number];
      end
    end
  endtask

  // Gates at idle: no edge on any slice or segment clock for a while
  task automatic check_idle(input string what);
    int edges = 0;
    repeat (150) @(posedge dut.core_clk);
    fork
      begin
        repeat (200) @(posedge dut.core_clk);
      end
      begin
        forever begin
          @(dut.slice_clk or dut.segment_clk);
          edges++;
        end
      end
    join_any
    disable fork;
    if (edges != 0) begin
      fail($sformatf("%s: %0d gated clock edges at idle, enables %06b %06b", what, edges, dut.slice_enable, dut.segment_enable));
    end
  endtask

  // Ring access through the top
  typedef logic [7:0][7:0] frame_t;

  frame_t ring_received [$];
  frame_t ring_frame;
  int     ring_bytes = 0;

  always @(posedge dut.ring_tree_clk) begin
    if (!dut.ring_reset_n) begin
      ring_bytes = 0;
    end else if (ring_out_valid) begin
      ring_frame[ring_bytes] = ring_out_data;
      ring_bytes++;
      if (ring_bytes == 8) begin
        ring_received.push_back(ring_frame);
        ring_bytes = 0;
      end
    end
  end

  task automatic ring_byte(input logic [7:0] value);
    @(negedge dut.ring_tree_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = value;
    do begin
      @(posedge dut.ring_tree_clk);
    end while (!ring_in_ready);
  endtask

  task automatic ring_access(input int node, input logic [7:0] register, input logic write, input logic [39:0] data,
                             output logic [1:0] status, output logic [39:0] value);
    frame_t answer;
    int     waited = 0;
    ring_byte(8'(node));
    ring_byte(register);
    ring_byte({6'd0, write ? RING_WRITE_REQ : RING_READ_REQ});
    for (int index = 0; index < 5; index++) begin
      ring_byte(data[8*index +: 8]);
    end
    @(negedge dut.ring_tree_clk);
    ring_in_valid = 1'b0;
    while (ring_received.size() == 0 && waited < 100) begin
      @(posedge dut.ring_tree_clk);
      waited++;
    end
    if (ring_received.size() == 0) begin
      fail("ring frame lost");
      status = 2'bxx;
      value  = 'x;
    end else begin
      answer = ring_received.pop_front();
      status = answer[2][3:2];
      value  = {answer[7], answer[6], answer[5], answer[4], answer[3]};
    end
  endtask

  task automatic ring_write(input int node, input logic [7:0] register, input logic [39:0] data);
    logic [1:0]  status;
    logic [39:0] value;
    ring_access(node, register, 1'b1, data, status, value);
    if (status !== RING_ST_DONE) begin
      fail($sformatf("ring write to node %0d register %0d: status %0d", node, register, status));
    end
  endtask

  task automatic ring_read(input int node, input logic [7:0] register, input logic [39:0] want, input string what);
    logic [1:0]  status;
    logic [39:0] value;
    ring_access(node, register, 1'b0, 40'd0, status, value);
    if (status !== RING_ST_DONE || value !== want) begin
      fail($sformatf("%s: status %0d value %0d, want %0d", what, status, value, want));
    end
  endtask

  // Resets
  realtime core_release;

  task automatic core_reset(input int cycles);
    #($urandom_range(1, CLK_PERIOD - 1));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(1, CLK_PERIOD - 1));
    rst_n = 1'b1;
    core_release = $realtime;
  endtask

  task automatic ring_reset(input int cycles);
    #($urandom_range(1, RING_PERIOD - 1));
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #($urandom_range(1, RING_PERIOD - 1));
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_desc_ready(input string what);
    realtime bound;
    bound = core_release + 64 * CLK_PERIOD + 8 * RING_PERIOD;
    while (!desc_ready && $realtime < bound + CLK_PERIOD) begin
      @(posedge dut.core_clk);
    end
    if (!desc_ready || $realtime > bound) begin
      fail($sformatf("%s: desc_ready %0t ps after the core reset", what, $realtime - core_release));
    end
  endtask

  // Forget the traffic that a core reset drops
  function automatic void drop_traffic();
    completions.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      expected[slice].delete();
      tiles_compressed[slice] = 0;
      tiles_expanded[slice]   = 0;
    end
    slot_count  = 0;
    core_enable = dut.u_ring.enable;
    core_table_base = dut.u_ring.table_base;
  endfunction

  // Random descriptor with separate source and destination ranges
  function automatic logic [127:0] random_descriptor(input int max_count, input int fence_percent, input int invalidate_percent,
                                                     input int min_count = 1);
    logic [1:0]  opcode;
    int          count;
    logic [27:0] source;
    logic [27:0] destination;
    opcode      = 2'($urandom_range(0, 1));
    count       = $urandom_range(min_count, max_count);
    source      = 28'($urandom_range(0, 1 << 20)) + 28'h400_0000;
    destination = 28'($urandom_range(0, 1 << 20)) + 28'h800_0000;
    if ($urandom_range(0, 1)) begin
      {source, destination} = {destination, source};
    end
    return make_descriptor(opcode, $urandom_range(0, 99) < fence_percent, $urandom_range(0, 99) < invalidate_percent,
                           8'($urandom()), count, source, destination);
  endfunction

  // Scan shift: scan_clk reaches every gated branch and the ring tree
  localparam int SHIFTS = 12;

  bit counting = 1'b0;
  int slice_shifts [SLICES];
  int segment_shifts [SLICES];
  int ring_shifts = 0;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_shift_count
    always @(posedge dut.slice_clk[slice]) if (counting) slice_shifts[slice]++;
    always @(posedge dut.segment_clk[slice]) if (counting) segment_shifts[slice]++;
  end

  always @(posedge dut.ring_tree_clk) if (counting) ring_shifts++;

  task automatic scan_clocking();
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(RING_PERIOD);
    counting = 1'b1;
    repeat (SHIFTS) begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
    #(SCAN_PERIOD);
    counting = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_shifts[slice] != SHIFTS || segment_shifts[slice] != SHIFTS) begin
        fail($sformatf("scan shift: slice %0d branches saw %0d and %0d edges, want %0d",
                       slice, slice_shifts[slice], segment_shifts[slice], SHIFTS));
      end
    end
    if (ring_shifts != SHIFTS) begin
      fail($sformatf("scan shift: ring tree saw %0d edges, want %0d", ring_shifts, SHIFTS));
    end
    test_mode = 1'b0;
    scan_en   = 1'b0;
  endtask

  // Stimulus
  initial begin
    logic [127:0] data;
    int           first_number;

    $display("top_spine_tb: reset");
    fork
      ring_reset(RING_RESET_MIN + 4);
      core_reset(CORE_RESET_MIN + 40);
    join
    wait_desc_ready("first reset");
    armed = 1'b1;
    check_idle("after reset");

    $display("top_spine_tb: one descriptor into an idle engine");
    send_descriptor(make_descriptor(OP_COMPRESS, 1'b0, 1'b0, 8'h11, 9, 28'h123_4567, 28'h200_0000));
    wait_completions("idle engine");
    check_idle("after one descriptor");

    $display("top_spine_tb: random traffic");
    first_number = descriptor_number;
    fork
      begin
        for (int count = 0; count < 80; count++) begin
          send_descriptor(random_descriptor(count % 10 == 0 ? 200 : 24, 15, 10));
          repeat ($urandom_range(0, 3)) @(posedge dut.core_clk);
        end
      end
      begin
        repeat (60) begin
          repeat ($urandom_range(10, 100)) @(posedge dut.core_clk);
          stall[$urandom_range(0, SLICES - 1)] ^= 1'b1;
        end
        for (int slice = 0; slice < SLICES; slice++) begin
          stall[slice] = 1'b0;
        end
      end
    join
    wait_completions("random traffic");
    check_fences(first_number, descriptor_number);
    check_idle("after random traffic");

    $display("top_spine_tb: rejections");
    ready_percent = 100;
    send_descriptor(make_descriptor(2'd2, 1'b0, 1'b0, 8'h20, 4, 28'h10, 28'h100));
    send_descriptor(make_descriptor(2'd3, 1'b0, 1'b0, 8'h21, 4, 28'h10, 28'h100));
    data = make_descriptor(OP_COMPRESS, 1'b0, 1'b0, 8'h22, 4, 28'h10, 28'h100);
    foreach (data[bit_index]) begin
      if ((bit_index >= 4 && bit_index <= 7) || (bit_index >= 29 && bit_index <= 31)
          || (bit_index >= 60 && bit_index <= 63) || (bit_index >= 92 && bit_index % 9 == 0)) begin
        logic [127:0] bad;
        bad            = data;
        bad[bit_index] = 1'b1;
        send_descriptor(bad);
      end
    end
    send_descriptor(make_descriptor(OP_EXPAND, 1'b0, 1'b0, 8'h23, 0, 28'h10, 28'h100));
    send_descriptor(make_descriptor(OP_EXPAND, 1'b0, 1'b0, 8'h24, 4097, 28'h10, 28'h2000));
    send_descriptor(make_descriptor(OP_COMPRESS, 1'b0, 1'b0, 8'h25, 4, 28'hfff_fffd, 28'h100));
    send_descriptor(make_descriptor(OP_COMPRESS, 1'b0, 1'b0, 8'h26, 4, 28'h100, 28'hfff_fffd));
    send_descriptor(make_descriptor(OP_COMPRESS, 1'b0, 1'b0, 8'h27, 3, 28'hfff_fffd, 28'h100));
    send_descriptor(make_descriptor(OP_EXPAND, 1'b0, 1'b0, 8'h28, 5, 28'h300, 28'h300));
    send_descriptor(make_descriptor(OP_COMPRESS, 1'b0, 1'b0, 8'h29, 5, 28'h300, 28'h304));
    send_descriptor(make_descriptor(OP_EXPAND, 1'b0, 1'b0, 8'h2a, 5, 28'h304, 28'h300));
    send_descriptor(make_descriptor(OP_COMPRESS, 1'b0, 1'b0, 8'h2b, 5, 28'h300, 28'h305));
    send_descriptor(make_descriptor(OP_COMPRESS, 1'b1, 1'b0, 8'h2c, 7, 28'h300, 28'h300));
    wait_completions("rejections");
    ready_percent = 80;

    $display("top_spine_tb: ENABLE and TABLE_BASE from the ring");
    ring_write(0, ADDR_ENABLE, 40'h3c);
    ring_write(0, ADDR_TABLE_BASE, 40'h12_3456_7890);
    repeat (100) @(posedge dut.core_clk);
    core_enable     = 8'h3c;
    core_table_base = 36'h1_2345_6789;
    for (int count = 0; count < 10; count++) begin
      send_descriptor(random_descriptor(30, 0, 30));
    end
    wait_completions("new ENABLE and TABLE_BASE");

    $display("top_spine_tb: ENABLE written while descriptors wait");
    for (int slice = 0; slice < SLICES; slice++) begin
      stall[slice] = 1'b1;
    end
    for (int count = 0; count < 4; count++) begin
      send_descriptor(random_descriptor(12, 0, 0, SLICES));
    end
    ring_write(0, ADDR_ENABLE, 40'h5a);
    ring_write(0, ADDR_TABLE_BASE, 40'h0a_bcde_f010);
    repeat (100) @(posedge dut.core_clk);
    if (!dut.u_desc.decode_busy || dut.u_desc.fifo_empty) begin
      fail("no descriptor was waiting in the queue when ENABLE changed");
    end
    core_enable     = 8'h5a;
    core_table_base = 36'h0_abcd_ef01;
    for (int slice = 0; slice < SLICES; slice++) begin
      stall[slice] = 1'b0;
    end
    for (int count = 0; count < 3; count++) begin
      send_descriptor(random_descriptor(12, 0, 0));
    end
    wait_completions("ENABLE written while descriptors wait");

    $display("top_spine_tb: full table");
    ready_percent    = 0;
    descriptors_sent = 0;
    fork
      begin
        for (int count = 0; count < 45; count++) begin
          send_descriptor(random_descriptor(1, 0, 0));
        end
      end
      begin
        repeat (1500) @(posedge dut.core_clk);
        if (desc_ready || descriptors_sent > 32 + 1 + 1 + 4 + 1) begin
          fail($sformatf("full table: desc_ready %0b after %0d descriptors", desc_ready, descriptors_sent));
        end
        if (!dut.table_full) begin
          fail("full table: the completion table never filled");
        end
        ready_percent = 80;
      end
    join
    wait_completions("full table");
    check_idle("after full table");

    $display("top_spine_tb: ring counters");
    for (int slice = 0; slice < SLICES; slice++) begin
      ring_read(slice + 1, 8'd1, 40'(tiles_compressed[slice]), $sformatf("slice %0d TILES_COMPRESSED", slice));
      ring_read(slice + 1, 8'd2, 40'(tiles_expanded[slice]), $sformatf("slice %0d TILES_EXPANDED", slice));
    end
    ring_read(0, ADDR_DESC_DONE, 40'(completions_seen), "DESC_DONE");
    check_idle("after ring reads");

    $display("top_spine_tb: core reset in mid-traffic");
    fork
      begin
        for (int count = 0; count < 12; count++) begin
          send_descriptor(random_descriptor(40, 0, 10));
        end
      end
    join_none
    repeat (300) @(posedge dut.core_clk);
    core_reset(CORE_RESET_MIN);
    disable fork;
    desc_valid = 1'b0;
    drop_traffic();
    completions_seen = 0;
    wait_desc_ready("core reset");
    for (int count = 0; count < 10; count++) begin
      send_descriptor(random_descriptor(20, 10, 10));
    end
    wait_completions("after core reset");
    if (dut.u_cpl.head !== 6'(slot_count)) begin
      fail("completion table not back at its start after the core reset");
    end

    $display("top_spine_tb: ring reset in mid-traffic");
    fork
      begin
        for (int count = 0; count < 12; count++) begin
          send_descriptor(random_descriptor(30, 0, 10));
        end
      end
      begin
        repeat (200) @(posedge dut.core_clk);
        ring_reset(RING_RESET_MIN);
      end
    join
    wait_completions("ring reset");
    if (dut.enable_copy !== core_enable || dut.table_base_copy !== core_table_base) begin
      fail("ring reset changed the core copies");
    end
    check_idle("after ring reset");

    $display("top_spine_tb: scan clocking");
    scan_clocking();

    if (errors == 0) begin
      $display("top_spine_tb: %0d descriptors taken, %0d completions checked", descriptors_total, completions_total);
      for (int slice = 0; slice < SLICES; slice++) begin
        $display("top_spine_tb: slice %0d checked %0d commands", slice, commands_checked[slice]);
      end
      $display("top_spine_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "top_spine_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
