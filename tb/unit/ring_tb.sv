// Register ring testbench

`timescale 1ps/1ps

module ring_tb;

  import ce_pkg::*;
  import top_pkg::*;

  localparam int CLK_PERIOD     = 740;
  localparam int RING_PERIOD    = 5000;
  localparam int NODES          = SLICES + 1;
  localparam int MAX_LATENCY    = 15;
  localparam int READY_BOUND    = 24;
  localparam int CORE_RESET_MIN = 32;
  localparam int RING_RESET_MIN = 16;

  // Clocks and ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Design under test: the spine clocking, the top node and six slice nodes
  logic                      core_clk;
  logic                      ring_tree_clk;
  logic                      core_rst_n;
  logic                      ring_reset_n;
  logic [SLICES-1:0]         tap_rst_n;
  logic [SLICES-1:0]         slice_clk;
  logic [SLICES-1:0]         segment_clk;
  logic [SLICES-1:0]         slice_enable;
  logic [SLICES-1:0]         segment_enable;
  logic [SLICES-1:0]         slice_busy;
  logic [SLICES-1:0]         ring_wake;
  logic [SLICES-1:0]         update_pending;
  logic [SLICES:0]           chain_valid;
  logic [SLICES:0][7:0]      chain_data;
  logic [7:0]                enable_copy;
  logic [TABLE_W-1:0]        table_base_copy;
  logic                      copies_loaded;
  logic                      in_flight = 1'b0;
  logic                      completion_taken = 1'b0;
  logic [SLICES-1:0][2:0]    error_event;
  logic [SLICES-1:0]         compress_done;
  logic [SLICES-1:0]         expand_done;

  spine_clock u_clock (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .ring_tree_clk  (ring_tree_clk),
    .core_rst_n     (core_rst_n),
    .ring_reset_n   (ring_reset_n),
    .tap_rst_n      (tap_rst_n),
    .slice_busy     (slice_busy),
    .tcmd_pending   ('0),
    .tdone_valid    ('0),
    .ring_wake      (ring_wake),
    .generator_busy ('0),
    .report_busy    ('0),
    .token_arriving ('0),
    .slice_enable   (slice_enable),
    .segment_enable (segment_enable),
    .slice_clk      (slice_clk),
    .segment_clk    (segment_clk)
  );

  top_ring u_top (
    .ring_clk         (ring_tree_clk),
    .ring_rst_n       (ring_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .slice_ring_valid (chain_valid[0]),
    .slice_ring_data  (chain_data[0]),
    .return_valid     (chain_valid[SLICES]),
    .return_data      (chain_data[SLICES]),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .in_flight        (in_flight),
    .completion_taken (completion_taken),
    .enable_copy      (enable_copy),
    .table_base_copy  (table_base_copy),
    .copies_loaded    (copies_loaded)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    slice_ring u_node (
      .ring_clk       (ring_tree_clk),
      .ring_rst_n     (ring_reset_n),
      .ring_in_valid  (chain_valid[slice]),
      .ring_in_data   (chain_data[slice]),
      .ring_out_valid (chain_valid[slice+1]),
      .ring_out_data  (chain_data[slice+1]),
      .ring_wake      (ring_wake[slice]),
      .clk            (slice_clk[slice]),
      .rst_n          (tap_rst_n[slice]),
      .error_event    (error_event[slice]),
      .compress_done  (compress_done[slice]),
      .expand_done    (expand_done[slice]),
      .update_pending (update_pending[slice])
    );
  end

  logic [SLICES-1:0] node_core_seen;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_node_view
    assign node_core_seen[slice] = g_slice[slice].u_node.core_running;
  end

  // Checks, armed once the first reset has cleared the start state
  int errors = 0;
  bit armed  = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  initial begin
    #(400_000_000);
    $fatal(1, "FAIL: watchdog expired");
  end

  // Slice activity stand-in. Events are driven on the gated slice clock,
  // as the slice logic would, and keep the slice busy while they last.
  int          compress_left [SLICES];
  int          expand_left   [SLICES];
  logic [2:0]  error_left    [SLICES];
  int unsigned model_compressed [SLICES];
  int unsigned model_expanded   [SLICES];
  logic [2:0]  model_error      [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_activity
    initial begin
      compress_left[slice] = 0;
      expand_left[slice]   = 0;
      error_left[slice]    = 3'd0;
    end

    always @(posedge slice_clk[slice]) begin
      compress_done[slice] <= 1'b0;
      expand_done[slice]   <= 1'b0;
      error_event[slice]   <= 3'd0;
      if (tap_rst_n[slice] && compress_left[slice] > 0) begin
        compress_done[slice] <= 1'b1;
        compress_left[slice] = compress_left[slice] - 1;
      end
      if (tap_rst_n[slice] && expand_left[slice] > 0) begin
        expand_done[slice] <= 1'b1;
        expand_left[slice] = expand_left[slice] - 1;
      end
      if (tap_rst_n[slice] && error_left[slice] != 3'd0) begin
        error_event[slice] <= error_left[slice];
        error_left[slice]  = 3'd0;
      end
    end

    assign slice_busy[slice] = update_pending[slice] | (compress_left[slice] > 0) | (expand_left[slice] > 0)
                             | (error_left[slice] != 3'd0) | compress_done[slice] | expand_done[slice]
                             | (error_event[slice] != 3'd0);
  end

  // Top models
  logic [7:0]         model_enable;
  logic [TABLE_W-1:0] model_table_base;
  int unsigned        model_desc_done;
  int unsigned        completions_left;

  initial completions_left = 0;

  always @(posedge core_clk) begin
    completion_taken <= 1'b0;
    if (core_rst_n && completions_left > 0) begin
      completion_taken <= 1'b1;
      completions_left = completions_left - 1;
    end
  end

  // Ring output monitor: frame assembly and a constant latency
  typedef logic [7:0][7:0] frame_t;

  longint    ring_cycle = 0;
  longint    taken_cycles [$];
  int        measured_latency = -1;
  frame_t    received [$];
  frame_t    assembling;
  int        assembled = 0;

  always @(posedge ring_tree_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_reset_n || !armed) begin
      taken_cycles.delete();
      assembled = 0;
    end else begin
      if (ring_in_valid && ring_in_ready) begin
        taken_cycles.push_back(ring_cycle);
      end
      if (ring_out_valid) begin
        longint latency;
        if (taken_cycles.size() == 0) begin
          fail("byte at ring_out that was never taken");
        end else begin
          latency = ring_cycle - taken_cycles.pop_front();
          if (measured_latency < 0) begin
            measured_latency = int'(latency);
            $display("ring latency %0d cycles", measured_latency);
            if (measured_latency > MAX_LATENCY) begin
              fail($sformatf("ring latency %0d above %0d", measured_latency, MAX_LATENCY));
            end
          end else if (latency != longint'(measured_latency)) begin
            fail($sformatf("ring latency %0d, was %0d", latency, measured_latency));
          end
        end
        assembling[assembled] = ring_out_data;
        assembled++;
        if (assembled == 8) begin
          received.push_back(assembling);
          assembled = 0;
        end
      end
    end
  end

  // Frame sender: whole frames, with random idle cycles between bytes
  int gap_max = 2;

  task automatic send_byte(input logic [7:0] value);
    repeat ($urandom_range(0, gap_max)) begin
      @(negedge ring_tree_clk);
      ring_in_valid = 1'b0;
    end
    @(negedge ring_tree_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = value;
    do begin
      @(posedge ring_tree_clk);
    end while (!ring_in_ready);
  endtask

  task automatic send_idle();
    @(negedge ring_tree_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic send_frame(input logic [7:0] hops, input logic [7:0] register, input logic [1:0] kind, input logic [39:0] data);
    send_byte(hops);
    send_byte(register);
    send_byte({6'd0, kind});
    for (int index = 0; index < 5; index++) begin
      send_byte(data[8*index +: 8]);
    end
    send_idle();
  endtask

  task automatic receive_frame(output frame_t frame);
    int waited = 0;
    while (received.size() == 0 && waited < 100) begin
      @(posedge ring_tree_clk);
      waited++;
    end
    if (received.size() == 0) begin
      fail("no frame returned");
      frame = 'x;
    end else begin
      frame = received.pop_front();
    end
  endtask

  function automatic logic [39:0] frame_data(input frame_t frame);
    return {frame[7], frame[6], frame[5], frame[4], frame[3]};
  endfunction

  // One access: send, receive and check the answer
  task automatic access(input int node, input logic [7:0] register, input logic write, input logic [39:0] data,
                        input logic [1:0] want_status, input logic [39:0] want_data, input string what);
    frame_t answer;
    logic [1:0] kind;
    kind = write ? RING_WRITE_REQ : RING_READ_REQ;
    send_frame(8'(node), register, kind, data);
    receive_frame(answer);
    if (answer[0] !== 8'd255) begin
      fail($sformatf("%s: hops %0d, want 255", what, answer[0]));
    end
    if (answer[1] !== register) begin
      fail($sformatf("%s: register byte %0d changed", what, answer[1]));
    end
    if (answer[2] !== {4'd0, want_status, 1'b1, ~write}) begin
      fail($sformatf("%s: command %02x, want %02x", what, answer[2], {4'd0, want_status, 1'b1, ~write}));
    end
    if (!write && frame_data(answer) !== want_data) begin
      fail($sformatf("%s: read %010x, want %010x", what, frame_data(answer), want_data));
    end
    if (write && frame_data(answer) !== data) begin
      fail($sformatf("%s: write data changed to %010x", what, frame_data(answer)));
    end
  endtask

  task automatic read_check(input int node, input logic [7:0] register, input logic [39:0] want, input string what);
    access(node, register, 1'b0, $urandom(), RING_ST_DONE, want, what);
  endtask

  task automatic write_check(input int node, input logic [7:0] register, input logic [39:0] data,
                             input logic [1:0] want_status, input string what);
    access(node, register, 1'b1, data, want_status, 40'd0, what);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_tree_clk);
  endtask

  function automatic logic [39:0] slice_value(input int slice, input logic [7:0] register);
    case (register)
      8'd0:    return 40'(model_error[slice]);
      8'd1:    return 40'(model_compressed[slice]);
      8'd2:    return 40'(model_expanded[slice]);
      default: return 40'd0;
    endcase
  endfunction

  function automatic logic [39:0] top_value(input logic [7:0] register);
    case (register)
      ADDR_ENABLE:     return 40'(model_enable);
      ADDR_TABLE_BASE: return {model_table_base, 4'd0};
      ADDR_STATUS:     return {37'd0, 1'b0, in_flight, 1'b0};
      ADDR_DESC_DONE:  return 40'(model_desc_done);
      default:         return 40'd0;
    endcase
  endfunction

  // Every register of every node, and an address that no node has
  task automatic read_everything(input string what);
    for (int register = 0; register < 4; register++) begin
      read_check(0, 8'(register), top_value(8'(register)), $sformatf("%s top register %0d", what, register));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int register = 0; register < 3; register++) begin
        read_check(slice + 1, 8'(register), slice_value(slice, 8'(register)),
                   $sformatf("%s slice %0d register %0d", what, slice, register));
      end
    end
    for (int node = 0; node < NODES; node++) begin
      access(node, 8'd9, 1'b0, 40'd0, RING_ST_NO_REG, 40'd0, $sformatf("%s node %0d register 9", what, node));
    end
  endtask

  // Slice activity, then a wait for the ring copies to follow
  task automatic slice_activity(input int slice, input int compress, input int expand, input logic [2:0] error);
    compress_left[slice] = compress_left[slice] + compress;
    expand_left[slice]   = expand_left[slice] + expand;
    error_left[slice]    = error_left[slice] | error;
    model_compressed[slice] += compress;
    model_expanded[slice]   += expand;
    model_error[slice]      |= error;
  endtask

  task automatic settle();
    ring_wait(40);
  endtask

  // Resets
  realtime ring_release_time;
  realtime core_release_time;

  task automatic core_reset(input int cycles);
    #($urandom_range(1, CLK_PERIOD - 1));
    rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #($urandom_range(1, CLK_PERIOD - 1));
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic ring_reset(input int cycles);
    #($urandom_range(1, RING_PERIOD - 1));
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_tree_clk);
    #($urandom_range(1, RING_PERIOD - 1));
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
  endtask

  // Ready low in every ring cycle of a reset once the synchronizer has seen it
  int reset_cycles = 0;

  always @(posedge ring_tree_clk) begin
    reset_cycles <= ring_rst_n ? 0 : reset_cycles + 1;
    if (armed && reset_cycles >= 3 && ring_in_ready) begin
      fail("ring_in_ready high during a ring reset");
    end
  end

  // The ready rises only after every node synchronizer shows the core state
  logic ready_before = 1'b0;

  always @(posedge ring_tree_clk) begin
    if (armed && ring_in_ready && !ready_before) begin
      if (copies_loaded && !u_top.loaded_seen) begin
        fail("ring_in_ready high before the top node sees the loaded copies");
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (tap_rst_n[slice] && !node_core_seen[slice]) begin
          fail($sformatf("ring_in_ready high before slice node %0d sees its core out of reset", slice));
        end
      end
    end
    ready_before <= ring_in_ready;
  end

  task automatic wait_ring_ready(input string what);
    int cycles = 0;
    while (!ring_in_ready) begin
      @(posedge ring_tree_clk);
      cycles++;
    end
    if (cycles > READY_BOUND) begin
      fail($sformatf("%s: ring_in_ready %0d cycles after the ring reset", what, cycles));
    end
  endtask

  task automatic wait_loaded(input string what);
    realtime bound;
    realtime release_time;
    release_time = core_release_time > ring_release_time ? core_release_time : ring_release_time;
    bound = release_time + 64 * CLK_PERIOD + 8 * RING_PERIOD;
    while (!copies_loaded && $realtime < bound + RING_PERIOD) begin
      @(posedge core_clk);
    end
    if (!copies_loaded || $realtime > bound) begin
      fail($sformatf("%s: core copies loaded %0t ps after the reset", what, $realtime - release_time));
    end
  endtask

  function automatic void clear_core_models();
    model_desc_done = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      model_compressed[slice] = 0;
      model_expanded[slice]   = 0;
      model_error[slice]      = 3'd0;
    end
  endfunction

  // Ring copies follow the core values within 16 ring cycles while the core
  // clock runs. A copy must equal a core value that held at some time in the
  // last 16 cycles.
  localparam int FOLLOW_BOUND = 16;

  realtime last_reset = 0;

  always @(posedge ring_tree_clk) begin
    if (!rst_n || !ring_rst_n || !core_rst_n || !ring_reset_n) begin
      last_reset = $realtime;
    end
  end

  for (genvar node = 0; node < NODES; node++) begin : g_follow
    realtime     change_time [$];
    int unsigned change_value [$];
    int unsigned core_value;
    int unsigned copy_value;

    if (node == 0) begin : g_top
      assign core_value = u_top.desc_done;
      assign copy_value = u_top.desc_done_copy;
    end else begin : g_slice_counter
      assign core_value = g_slice[node-1].u_node.tiles_compressed;
      assign copy_value = g_slice[node-1].u_node.compressed_copy;
    end

    initial begin
      change_time.push_back(0);
      change_value.push_back(0);
    end

    always @(core_value) begin
      change_time.push_back($realtime);
      change_value.push_back(core_value);
    end

    always @(posedge ring_tree_clk) begin
      realtime window;
      bit      found;
      window = $realtime - FOLLOW_BOUND * RING_PERIOD;
      while (change_time.size() > 1 && change_time[1] < window) begin
        void'(change_time.pop_front());
        void'(change_value.pop_front());
      end
      found = 1'b0;
      foreach (change_value[entry]) begin
        if (change_value[entry] == copy_value) begin
          found = 1'b1;
        end
      end
      if (!found && $realtime - last_reset > 2 * FOLLOW_BOUND * RING_PERIOD) begin
        fail($sformatf("node %0d: ring copy %0d follows no core value of the last %0d cycles", node, copy_value, FOLLOW_BOUND));
      end
    end
  end

  // Stimulus
  initial begin
    frame_t      answer;
    logic [7:0]  old_enable;
    logic [2:0]  clear;

    model_enable     = ENABLE_RESET;
    model_table_base = '0;
    clear_core_models();

    $display("ring_tb: reset");
    fork
      core_reset(CORE_RESET_MIN + 8);
      ring_reset(RING_RESET_MIN + 2);
    join
    armed = 1'b1;
    wait_ring_ready("first reset");
    wait_loaded("first reset");

    $display("ring_tb: reads of every node");
    read_everything("after reset");

    $display("ring_tb: frames that no node takes");
    for (int hops = NODES; hops < 256; hops += 37) begin
      send_frame(8'(hops), 8'd1, RING_READ_REQ, 40'h12_3456_789a);
      receive_frame(answer);
      if (answer[0] !== 8'(hops - NODES) || answer[2] !== {6'd0, RING_READ_REQ} || frame_data(answer) !== 40'h12_3456_789a) begin
        fail($sformatf("hops %0d: returned %02x %02x %010x", hops, answer[0], answer[2], frame_data(answer)));
      end
    end
    send_frame(8'd255, 8'd0, RING_WRITE_REQ, 40'hff_0000_0001);
    receive_frame(answer);
    if (answer[0] !== 8'd255 || answer[2] !== {6'd0, RING_WRITE_REQ} || frame_data(answer) !== 40'hff_0000_0001) begin
      fail("hops 255 frame changed");
    end

    $display("ring_tb: top register writes");
    model_enable = 8'h5a;
    write_check(0, ADDR_ENABLE, 40'hff_ffff_ff5a, RING_ST_DONE, "write ENABLE");
    model_table_base = 36'h9_8765_4321;
    write_check(0, ADDR_TABLE_BASE, {model_table_base, 4'hf}, RING_ST_DONE, "write TABLE_BASE");
    write_check(0, ADDR_STATUS, 40'd1, RING_ST_NO_REG, "write STATUS");
    write_check(0, ADDR_DESC_DONE, 40'd1, RING_ST_NO_REG, "write DESC_DONE");
    write_check(0, 8'd17, 40'd1, RING_ST_NO_REG, "write unknown top register");
    settle();
    if (enable_copy !== model_enable || table_base_copy !== model_table_base) begin
      fail($sformatf("core copies %02x %09x", enable_copy, table_base_copy));
    end
    read_check(0, ADDR_ENABLE, top_value(ADDR_ENABLE), "read ENABLE");
    read_check(0, ADDR_TABLE_BASE, top_value(ADDR_TABLE_BASE), "read TABLE_BASE");

    $display("ring_tb: completions and status");
    completions_left = 37;
    model_desc_done  = 37;
    in_flight        = 1'b1;
    settle();
    read_check(0, ADDR_DESC_DONE, top_value(ADDR_DESC_DONE), "read DESC_DONE");
    read_check(0, ADDR_STATUS, top_value(ADDR_STATUS), "read STATUS in flight");
    in_flight = 1'b0;
    settle();
    read_check(0, ADDR_STATUS, top_value(ADDR_STATUS), "read STATUS idle");

    $display("ring_tb: slice counters and errors");
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_activity(slice, 3 + slice, 2 * slice, 3'(slice + 1));
    end
    settle();
    read_everything("after activity");
    for (int slice = 0; slice < SLICES; slice++) begin
      write_check(slice + 1, 8'd1, 40'd0, RING_ST_NO_REG, $sformatf("write slice %0d counter", slice));
      write_check(slice + 1, 8'd2, 40'd0, RING_ST_NO_REG, $sformatf("write slice %0d counter", slice));
      clear = 3'($urandom());
      model_error[slice] &= ~clear;
      write_check(slice + 1, 8'd0, {37'h1f_ffff_fff8, clear}, RING_ST_DONE, $sformatf("clear slice %0d errors", slice));
    end
    settle();
    read_everything("after clears");

    $display("ring_tb: second write while a crossing is pending");
    gap_max = 0;
    model_enable = 8'h33;
    fork
      begin
        send_frame(8'd0, ADDR_ENABLE, RING_WRITE_REQ, 40'h33);
        send_frame(8'd0, ADDR_ENABLE, RING_WRITE_REQ, 40'h44);
        send_frame(8'd3, 8'd0, RING_WRITE_REQ, 40'h7);
        send_frame(8'd3, 8'd0, RING_WRITE_REQ, 40'h7);
      end
      begin
        logic [7:0] want [4];
        want = '{{4'd0, RING_ST_DONE, 2'b10}, {4'd0, RING_ST_REFUSED, 2'b10},
                 {4'd0, RING_ST_DONE, 2'b10}, {4'd0, RING_ST_REFUSED, 2'b10}};
        for (int index = 0; index < 4; index++) begin
          receive_frame(answer);
          if (answer[2] !== want[index]) begin
            fail($sformatf("back-to-back write %0d: command %02x, want %02x", index, answer[2], want[index]));
          end
        end
      end
    join
    model_error[2] = 3'd0;
    gap_max = 2;
    settle();
    if (enable_copy !== 8'h33) begin
      fail($sformatf("refused write reached the core: ENABLE copy %02x", enable_copy));
    end
    read_everything("after refused writes");

    $display("ring_tb: core reset alone");
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_activity(slice, 1, 1, 3'b100);
    end
    settle();
    fork
      core_reset(400);
      begin
        @(negedge tap_rst_n[SLICES-1]);
        ring_wait(1);
        write_check(0, ADDR_ENABLE, 40'h11, RING_ST_REFUSED, "write ENABLE in core reset");
        write_check(4, 8'd0, 40'h7, RING_ST_REFUSED, "clear errors in core reset");
      end
    join
    clear_core_models();
    wait_loaded("core reset");
    if (enable_copy !== model_enable || table_base_copy !== model_table_base) begin
      fail($sformatf("copies after core reset %02x %09x", enable_copy, table_base_copy));
    end
    settle();
    read_everything("after core reset");

    $display("ring_tb: ring reset alone, in mid-frame");
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_activity(slice, 2 + slice, 1, 3'b001);
    end
    completions_left = 5;
    model_desc_done  = 5;
    settle();
    read_everything("before ring reset");
    old_enable = enable_copy;
    gap_max    = 0;
    send_byte(8'd0);
    send_byte(ADDR_ENABLE);
    send_byte({6'd0, RING_WRITE_REQ});
    send_byte(8'h99);
    send_idle();
    ring_wait(1);
    ring_reset(RING_RESET_MIN);
    wait_ring_ready("ring reset in mid-frame");
    gap_max = 2;
    model_enable     = ENABLE_RESET;
    model_table_base = '0;
    received.delete();
    if (enable_copy !== old_enable) begin
      fail("ring reset alone changed the core ENABLE copy");
    end
    settle();
    read_everything("after ring reset");

    $display("ring_tb: one register written after a ring reset");
    model_table_base = 36'h7_1234_5678;
    write_check(0, ADDR_TABLE_BASE, {model_table_base, 4'h0}, RING_ST_DONE, "write TABLE_BASE after a ring reset");
    settle();
    if (enable_copy !== old_enable || table_base_copy !== model_table_base) begin
      fail($sformatf("TABLE_BASE write after a ring reset: copies %02x %09x, want %02x %09x",
                     enable_copy, table_base_copy, old_enable, model_table_base));
    end
    model_enable = 8'h6c;
    write_check(0, ADDR_ENABLE, 40'(model_enable), RING_ST_DONE, "write ENABLE after a ring reset");
    settle();
    if (enable_copy !== model_enable || table_base_copy !== model_table_base) begin
      fail($sformatf("ENABLE write after a ring reset: copies %02x %09x", enable_copy, table_base_copy));
    end

    $display("ring_tb: ring reset in each cycle of a crossing");
    for (int delay = 0; delay < 14; delay++) begin
      logic [7:0] new_enable;
      old_enable = enable_copy;
      new_enable = 8'($urandom());
      fork
        send_frame(8'd0, ADDR_ENABLE, RING_WRITE_REQ, 40'(new_enable));
        begin
          wait (u_top.write_valid === 1'b1);
          ring_wait(delay);
          ring_reset(RING_RESET_MIN);
        end
      join
      wait_ring_ready("ring reset in a crossing");
      received.delete();
      ring_wait(4);
      if (enable_copy !== old_enable && enable_copy !== new_enable) begin
        fail($sformatf("ring reset %0d cycles into a crossing left ENABLE copy %02x", delay, enable_copy));
      end
      model_enable = 8'h80 | 8'(delay);
      write_check(0, ADDR_ENABLE, 40'(model_enable), RING_ST_DONE, "write after an interrupted crossing");
      settle();
      if (enable_copy !== model_enable) begin
        fail($sformatf("write after an interrupted crossing: copy %02x", enable_copy));
      end
    end

    $display("ring_tb: ring reset in each cycle of an error clear");
    for (int delay = 0; delay < 14; delay++) begin
      slice_activity(1, 0, 0, 3'b111);
      settle();
      fork
        send_frame(8'd2, 8'd0, RING_WRITE_REQ, 40'h5);
        begin
          wait (g_slice[1].u_node.write_valid === 1'b1);
          ring_wait(delay);
          ring_reset(RING_RESET_MIN);
        end
      join
      wait_ring_ready("ring reset in an error clear");
      received.delete();
      settle();
      read_check(2, 8'd0, 40'(g_slice[1].u_node.error_status), "read errors after an interrupted clear");
      if (g_slice[1].u_node.error_status !== 3'b111 && g_slice[1].u_node.error_status !== 3'b010) begin
        fail($sformatf("interrupted clear left errors %03b", g_slice[1].u_node.error_status));
      end
      model_error[1] = 3'd0;
      write_check(2, 8'd0, 40'h7, RING_ST_DONE, "clear after an interrupted clear");
      settle();
      read_check(2, 8'd0, 40'd0, "errors cleared");
    end
    model_enable     = ENABLE_RESET;
    model_table_base = '0;

    $display("ring_tb: core reset in each cycle of a crossing");
    model_table_base = 36'h3_0303_0303;
    write_check(0, ADDR_TABLE_BASE, {model_table_base, 4'h0}, RING_ST_DONE, "write TABLE_BASE before the core resets");
    settle();
    for (int delay = 0; delay < 12; delay++) begin
      fork
        begin
          model_enable = 8'h40 | 8'(delay);
          write_check(0, ADDR_ENABLE, 40'(model_enable), RING_ST_DONE, "write before a core reset");
        end
        begin
          wait (u_top.write_valid === 1'b1);
          ring_wait(delay);
          core_reset(CORE_RESET_MIN);
        end
      join
      wait_loaded("core reset in a crossing");
      ring_wait(10);
      if (enable_copy !== model_enable || table_base_copy !== model_table_base) begin
        fail($sformatf("core reset %0d cycles into a crossing: copies %02x %09x, want %02x %09x",
                       delay, enable_copy, table_base_copy, model_enable, model_table_base));
      end
    end
    clear_core_models();
    model_table_base = '0;

    $display("ring_tb: both resets, overlapping");
    fork
      core_reset(CORE_RESET_MIN + 5);
      begin
        #(7 * CLK_PERIOD);
        ring_reset(RING_RESET_MIN);
      end
    join
    model_enable     = ENABLE_RESET;
    model_table_base = '0;
    wait_ring_ready("both resets");
    received.delete();
    wait_loaded("both resets");
    settle();
    if (enable_copy !== ENABLE_RESET || table_base_copy !== '0) begin
      fail($sformatf("copies after both resets %02x %09x", enable_copy, table_base_copy));
    end
    read_everything("after both resets");

    $display("ring_tb: gates closed at idle");
    ring_wait(10);
    if (slice_enable !== '0) begin
      fail($sformatf("slice gates open at idle: %06b", slice_enable));
    end

    if (errors == 0) begin
      $display("ring_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "ring_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
