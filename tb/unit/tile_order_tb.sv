// Tile order testbench

`timescale 1ns/1ps

module tile_order_tb;

  typedef logic [1023:0] line_t;

  localparam longint TABLE_BASE = 40'h80_0000_0000;
  localparam longint WATCHDOG = 20000;
  localparam int COMMAND_W = 133;

  localparam logic [1:0] KIND_COMPRESS = 2'd0;
  localparam logic [1:0] KIND_EXPAND = 2'd1;
  localparam logic [1:0] KIND_INVALIDATE = 2'd2;

  // ---------------------------------------------------------------
  // Clocks and reset

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  always #0.37 clk = !clk;
  always #2.5 ring_clk = !ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------
  // Results

  string test_name = "bring-up";
  string stall_hint = "";
  bit verbose = 1'b1;
  bit show_table_reads = 1'b0;
  int test_errors = 0;
  int total_errors = 0;
  int tests_run = 0;
  string failed_tests [$];

  function automatic void fail(input string message);
    test_errors++;
    total_errors++;
    if (test_errors <= 30) begin
      $display("FAIL %s, cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  // ---------------------------------------------------------------
  // Device under test

  logic                 tcmd_valid = 1'b0;
  logic                 tcmd_ready;
  logic [COMMAND_W-1:0] tcmd_data = '0;
  logic                 tdone_valid;
  logic                 tdone_ready = 1'b0;
  logic [14:0]          tdone_data;
  logic                 slice_busy;
  logic                 ring_wake;
  logic                 ring_out_valid;
  logic [7:0]           ring_out_data;
  logic [15:0]          scan_out;

  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [3:0]   axi_rid = '0;
  logic [511:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;

  ce_slice dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .tcmd_valid     (tcmd_valid),
    .tcmd_ready     (tcmd_ready),
    .tcmd_data      (tcmd_data),
    .tdone_valid    (tdone_valid),
    .tdone_ready    (tdone_ready),
    .tdone_data     (tdone_data),
    .slice_busy     (slice_busy),
    .ring_wake      (ring_wake),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  // ---------------------------------------------------------------
  // Line encodings

  function automatic int code_bytes(input int code);
    case (code)
      0: return 0;
      1: return 8;
      2: return 24;
      3: return 36;
      4: return 40;
      5: return 66;
      6: return 68;
      7: return 72;
      default: return 128;
    endcase
  endfunction

  function automatic int base_bytes(input int code);
    case (code)
      3, 6: return 4;
      5: return 2;
      default: return 8;
    endcase
  endfunction

  function automatic int delta_bytes(input int code);
    case (code)
      4, 6: return 2;
      7: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic logic [63:0] word_of(input line_t line, input int index, input int bytes);
    logic [63:0] word;
    word = '0;
    for (int b = 0; b < bytes; b++) begin
      word[8*b +: 8] = line[8*(bytes*index + b) +: 8];
    end
    return word;
  endfunction

  function automatic logic [63:0] smallest_word(input line_t line, input int bytes);
    logic [63:0] smallest;
    smallest = word_of(line, 0, bytes);
    for (int i = 1; i < 128 / bytes; i++) begin
      if (word_of(line, i, bytes) < smallest) begin
        smallest = word_of(line, i, bytes);
      end
    end
    return smallest;
  endfunction

  function automatic bit fits(input line_t line, input int code);
    logic [63:0] base;
    int bytes;
    case (code)
      0: return line == '0;
      1: begin
        for (int i = 1; i < 16; i++) begin
          if (line[64*i +: 64] != line[63:0]) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      8: return 1'b1;
      default: begin
        bytes = base_bytes(code);
        base = smallest_word(line, bytes);
        for (int i = 0; i < 128 / bytes; i++) begin
          if ((word_of(line, i, bytes) - base) >> (8 * delta_bytes(code)) != 0) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
    endcase
  endfunction

  function automatic int lowest_code(input line_t line, input logic [7:0] mask);
    for (int code = 0; code < 8; code++) begin
      if (mask[code] && fits(line, code)) begin
        return code;
      end
    end
    return 8;
  endfunction

  // Make a line that fits the code given
  function automatic line_t make_line(input int code);
    line_t line;
    logic [63:0] base;
    logic [63:0] word;
    int bytes;
    line = '0;
    case (code)
      0: line = '0;
      1: begin
        word = {$urandom(), $urandom()};
        for (int i = 0; i < 16; i++) begin
          line[64*i +: 64] = word;
        end
      end
      8: begin
        for (int i = 0; i < 32; i++) begin
          line[32*i +: 32] = $urandom();
        end
      end
      default: begin
        // Keep the base one bit short of the word so that no delta carries out
        bytes = base_bytes(code);
        base = {$urandom(), $urandom()} >> (64 - 8 * bytes + 1);
        for (int i = 0; i < 128 / bytes; i++) begin
          word = base + ({$urandom(), $urandom()} >> (64 - 8 * delta_bytes(code)));
          for (int b = 0; b < bytes; b++) begin
            line[8*(bytes*i + b) +: 8] = word[8*b +: 8];
          end
        end
      end
    endcase
    return line;
  endfunction

  // ---------------------------------------------------------------
  // Tiles

  // Uncompressed lines of compress sources and expected lines of expand sources, by tile and line
  line_t        tile_line [longint];
  logic [127:0] tile_codes [longint];

  logic [7:0]   packed_byte [4096];
  int           packed_length;

  function automatic int beats_of(input int length);
    return (length + 63) / 64;
  endfunction

  function automatic int codes_length(input logic [127:0] codes);
    int length;
    length = 0;
    for (int l = 0; l < 32; l++) begin
      length += code_bytes(int'(codes[4*l +: 4]));
    end
    return length;
  endfunction

  function automatic logic [127:0] lowest_codes(input longint tile, input logic [7:0] mask);
    logic [127:0] codes;
    for (int l = 0; l < 32; l++) begin
      codes[4*l +: 4] = 4'(lowest_code(tile_line[(tile << 5) + l], mask));
    end
    return codes;
  endfunction

  // Pack the lines of a tile with the codes given
  task automatic pack(input longint tile, input logic [127:0] codes);
    line_t line;
    logic [63:0] base;
    logic [63:0] delta;
    int code;
    int offset;
    int bytes;
    int deltas;
    offset = 0;
    for (int l = 0; l < 32; l++) begin
      line = tile_line[(tile << 5) + l];
      code = int'(codes[4*l +: 4]);
      if (!fits(line, code)) begin
        $fatal(1, "bench: line %0d of tile %0d does not fit code %0d", l, tile, code);
      end
      case (code)
        0: begin
        end
        1: begin
          for (int b = 0; b < 8; b++) begin
            packed_byte[offset + b] = line[8*b +: 8];
          end
        end
        8: begin
          for (int b = 0; b < 128; b++) begin
            packed_byte[offset + b] = line[8*b +: 8];
          end
        end
        default: begin
          bytes = base_bytes(code);
          deltas = delta_bytes(code);
          base = smallest_word(line, bytes);
          for (int b = 0; b < bytes; b++) begin
            packed_byte[offset + b] = base[8*b +: 8];
          end
          for (int i = 0; i < 128 / bytes; i++) begin
            delta = word_of(line, i, bytes) - base;
            for (int b = 0; b < deltas; b++) begin
              packed_byte[offset + bytes + deltas*i + b] = delta[8*b +: 8];
            end
          end
        end
      endcase
      offset += code_bytes(code);
    end
    packed_length = offset;
  endtask

  // ---------------------------------------------------------------
  // Memory

  logic [7:0] memory [longint];

  function automatic logic [7:0] memory_byte(input longint address);
    return memory.exists(address) ? memory[address] : 8'h00;
  endfunction

  function automatic logic [511:0] memory_block(input longint address);
    logic [511:0] block;
    for (int b = 0; b < 64; b++) begin
      block[8*b +: 8] = memory_byte((address & ~64'd63) + b);
    end
    return block;
  endfunction

  function automatic longint table_address(input longint tile);
    return TABLE_BASE + 16 * tile;
  endfunction

  function automatic logic [127:0] memory_entry(input longint tile);
    logic [127:0] entry;
    for (int b = 0; b < 16; b++) begin
      entry[8*b +: 8] = memory_byte(table_address(tile) + b);
    end
    return entry;
  endfunction

  task automatic store_entry(input longint tile, input logic [127:0] entry);
    for (int b = 0; b < 16; b++) begin
      memory[table_address(tile) + b] = entry[8*b +: 8];
    end
  endtask

  task automatic store_lines(input longint tile);
    for (int b = 0; b < 4096; b++) begin
      memory[(tile << 12) + b] = tile_line[(tile << 5) + b / 128][8*(b % 128) +: 8];
    end
  endtask

  task automatic store_pattern(input longint tile, input logic [7:0] pattern);
    for (int b = 0; b < 4096; b++) begin
      memory[(tile << 12) + b] = pattern;
    end
  endtask

  // Store a tile packed with its codes, its last beat padded with noise, and its table entry
  task automatic store_packed(input longint tile);
    pack(tile, tile_codes[tile]);
    for (int b = 0; b < 64 * beats_of(packed_length); b++) begin
      memory[(tile << 12) + b] = (b < packed_length) ? packed_byte[b] : 8'($urandom());
    end
    store_entry(tile, tile_codes[tile]);
  endtask

  // ---------------------------------------------------------------
  // Expected traffic

  typedef struct {
    bit           expand;
    longint       tile;
    int           length;
    logic [127:0] codes;
  } write_plan_t;

  int          expect_read [longint];
  int          reads_seen [longint];
  write_plan_t expect_write [longint];
  int          writes_seen [longint];
  logic [127:0] expect_table [longint];
  int          table_writes_seen [longint];
  int          table_reads_of [longint];
  bit          expect_table_read [longint];

  // ---------------------------------------------------------------
  // AXI read subordinate

  typedef struct {
    logic [3:0] id;
    longint     address;
    int         beats;
    int         size;
    longint     due;
  } read_t;

  read_t  read_queue [$];
  int     read_beat = 0;
  longint read_latency = 20;
  int     ar_ready_percent = 100;
  int     r_valid_percent = 100;
  int     ar_count = 0;
  int     table_reads = 0;
  int     r_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      read_queue.delete();
      read_beat = 0;
    end else begin
      // Take a read address
      if (axi_arvalid && axi_arready) begin
        read_t request;
        request.id = axi_arid;
        request.address = longint'(axi_araddr);
        request.beats = int'(axi_arlen) + 1;
        request.size = int'(axi_arsize);
        request.due = cycle + read_latency;
        ar_count++;
        if (axi_arid == 4'd1) begin
          table_reads++;
          if (table_reads_of.exists(request.address)) begin
            table_reads_of[request.address]++;
          end else begin
            table_reads_of[request.address] = 1;
          end
          if (show_table_reads) begin
            $display("tile_order: %s, cycle %0d: table read %h, %0d of this address", test_name, cycle,
                     axi_araddr, table_reads_of[request.address]);
          end
          if (axi_arlen != 8'd0 || axi_arsize != 3'd4 || axi_araddr[3:0] != 4'd0) begin
            fail($sformatf("table read %h with AxLEN %0d and AxSIZE %0d, expected one 16-byte beat",
                           axi_araddr, axi_arlen, axi_arsize));
          end
        end else if (axi_arid == 4'd0) begin
          longint tile;
          tile = request.address >> 12;
          if (axi_arsize != 3'd6 || axi_araddr[11:0] != 12'd0) begin
            fail($sformatf("data read %h with AxSIZE %0d, expected 64 bytes from a tile's start",
                           axi_araddr, axi_arsize));
          end else if (!expect_read.exists(tile)) begin
            fail($sformatf("data read of tile %0d, which no command reads", tile));
          end else begin
            if (request.beats != expect_read[tile]) begin
              fail($sformatf("data read of tile %0d has %0d beats, expected %0d", tile, request.beats,
                             expect_read[tile]));
            end
            reads_seen[tile] = reads_seen.exists(tile) ? reads_seen[tile] + 1 : 1;
            if (reads_seen[tile] > 1) begin
              fail($sformatf("tile %0d read %0d times", tile, reads_seen[tile]));
            end
          end
        end else begin
          fail($sformatf("read %h with ID %0d", axi_araddr, axi_arid));
        end
        read_queue.push_back(request);
      end
      axi_arready <= chance(ar_ready_percent);

      // Step the read data
      if (axi_rvalid && axi_rready) begin
        r_count++;
        read_beat++;
        if (read_beat == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        if (read_queue.size() != 0 && read_queue[0].due <= cycle && chance(r_valid_percent)) begin
          axi_rvalid <= 1'b1;
          axi_rid <= read_queue[0].id;
          axi_rdata <= memory_block(read_queue[0].address + (longint'(read_beat) << read_queue[0].size));
          axi_rresp <= 2'b00;
          axi_rlast <= read_beat == read_queue[0].beats - 1;
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // AXI write subordinate and write checker

  typedef struct {
    logic [3:0] id;
    longint     address;
    int         beats;
    int         size;
    int         number;
  } write_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    logic [3:0] id;
    longint     due;
  } response_t;

  write_t    write_open [$];
  beat_t     beat_early [$];
  response_t response_queue [$];
  int        write_beat = 0;
  longint    write_latency = 20;
  int        aw_ready_percent = 100;
  int        w_ready_percent = 100;
  int        aw_count = 0;
  int        w_count = 0;
  int        b_count = 0;
  int        table_aw_count = 0;

  function automatic string burst_name(input write_t write);
    return $sformatf("burst %0d (ID %0d, %h, AWLEN+1 = %0d)", write.number, write.id, write.address, write.beats);
  endfunction

  // Check one write address
  task automatic take_address(input write_t write);
    longint tile;
    if (write.id == 4'd1) begin
      table_aw_count++;
      tile = (write.address - TABLE_BASE) / 16;
      if (write.beats != 1 || write.size != 4 || write.address[3:0] != 4'd0) begin
        fail($sformatf("table write %s has AxSIZE %0d, expected one 16-byte beat", burst_name(write), write.size));
      end else if (write.address < TABLE_BASE || !expect_table.exists(tile)) begin
        fail($sformatf("table write %s to no compressed tile", burst_name(write)));
      end else begin
        table_writes_seen[tile] = table_writes_seen.exists(tile) ? table_writes_seen[tile] + 1 : 1;
        if (table_writes_seen[tile] > 1) begin
          fail($sformatf("table entry of tile %0d written %0d times", tile, table_writes_seen[tile]));
        end
      end
    end else if (write.id == 4'd0) begin
      tile = write.address >> 12;
      if (write.size != 6 || write.address[11:0] != 12'd0) begin
        fail($sformatf("data write %s has AxSIZE %0d, expected 64 bytes from a tile's start",
                       burst_name(write), write.size));
      end else if (!expect_write.exists(tile)) begin
        fail($sformatf("data write %s to a tile that no command writes", burst_name(write)));
      end else begin
        writes_seen[tile] = writes_seen.exists(tile) ? writes_seen[tile] + 1 : 1;
        if (writes_seen[tile] > 1) begin
          fail($sformatf("tile %0d written %0d times", tile, writes_seen[tile]));
        end
        if (write.beats != beats_of(expect_write[tile].length)) begin
          fail($sformatf("data write %s, expected %0d beats", burst_name(write),
                         beats_of(expect_write[tile].length)));
        end
      end
    end else begin
      fail($sformatf("write %s with an ID other than 0 or 1", burst_name(write)));
    end
  endtask

  // Give a W beat to the oldest write address whose data is not complete
  task automatic take_beat(input beat_t beat);
    write_t write;
    longint address;
    longint lane_base;
    logic [63:0] lanes;
    logic [63:0] wanted;
    longint tile;
    write = write_open[0];
    if (write.size > 6) begin
      write.size = 6;
    end
    address = (write.address & ~((64'd1 << write.size) - 1)) + (longint'(write_beat) << write.size);
    lane_base = address & 63 & ~((64'd1 << write.size) - 1);
    lanes = ((write.size == 6) ? {64{1'b1}} : ((64'd1 << (64'd1 << write.size)) - 1)) << lane_base;

    // Check the burst's length
    if (beat.last != (write_beat == write.beats - 1)) begin
      fail($sformatf("W beat %0d of %s has WLAST %0d", write_beat, burst_name(write), beat.last));
    end

    // Check strobes and table data
    if ((beat.strobe & ~lanes) != 0) begin
      fail($sformatf("W beat %0d of %s has strobes %h outside its %0d-byte lanes", write_beat,
                     burst_name(write), beat.strobe, 1 << write.size));
    end
    if (write.id == 4'd1) begin
      tile = (write.address - TABLE_BASE) / 16;
      if (beat.strobe != lanes) begin
        fail($sformatf("table beat of %s has strobes %h, expected %h", burst_name(write), beat.strobe, lanes));
      end else if (expect_table.exists(tile) && beat.data[8*lane_base +: 128] != expect_table[tile]) begin
        fail($sformatf("table beat of %s carries %h, expected the entry %h", burst_name(write),
                       beat.data[8*lane_base +: 128], expect_table[tile]));
      end
    end else if (write.id == 4'd0 && expect_write.exists(write.address >> 12)) begin
      write_plan_t plan;
      int tail;
      plan = expect_write[write.address >> 12];
      tail = plan.length - 64 * write_beat;
      wanted = (tail >= 64) ? {64{1'b1}} : ((tail <= 0) ? 64'd0 : (64'd1 << tail) - 1);
      if (beat.strobe != wanted) begin
        fail($sformatf("W beat %0d of %s has strobes %h, expected %h", write_beat, burst_name(write),
                       beat.strobe, wanted));
      end
    end

    // Store the strobed bytes
    for (int b = 0; b < 64; b++) begin
      if (beat.strobe[b] && lanes[b]) begin
        memory[(address & ~64'd63) + b] = beat.data[8*b +: 8];
      end
    end

    write_beat++;
    if (write_beat == write.beats) begin
      response_t response;
      response.id = write.id;
      response.due = cycle + write_latency;
      response_queue.push_back(response);
      void'(write_open.pop_front());
      write_beat = 0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      write_open.delete();
      beat_early.delete();
      response_queue.delete();
      write_beat = 0;
    end else begin
      // Take a write address
      if (axi_awvalid && axi_awready) begin
        write_t write;
        write.id = axi_awid;
        write.address = longint'(axi_awaddr);
        write.beats = int'(axi_awlen) + 1;
        write.size = int'(axi_awsize);
        write.number = aw_count;
        aw_count++;
        take_address(write);
        write_open.push_back(write);
      end
      axi_awready <= chance(aw_ready_percent);

      // Take write data, which AXI4 allows ahead of its address
      if (axi_wvalid && axi_wready) begin
        beat_t beat;
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        beat_early.push_back(beat);
        w_count++;
      end
      while (beat_early.size() != 0 && write_open.size() != 0) begin
        take_beat(beat_early.pop_front());
      end
      axi_wready <= chance(w_ready_percent);

      // Send write responses in address order
      if (axi_bvalid && axi_bready) begin
        void'(response_queue.pop_front());
        b_count++;
      end
      if (!axi_bvalid || axi_bready) begin
        if (response_queue.size() != 0 && response_queue[0].due <= cycle) begin
          axi_bvalid <= 1'b1;
          axi_bid <= response_queue[0].id;
          axi_bresp <= 2'b00;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // AXI manager rules

  logic         hold_ar = 1'b0;
  logic         hold_aw = 1'b0;
  logic         hold_w = 1'b0;
  logic [54:0]  last_ar;
  logic [54:0]  last_aw;
  logic [576:0] last_w;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_ar <= 1'b0;
      hold_aw <= 1'b0;
      hold_w <= 1'b0;
    end else begin
      if ($isunknown({tcmd_ready, tdone_valid, slice_busy, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid,
                      axi_rready})) begin
        fail("a handshake output of the slice is unknown");
      end
      if (hold_ar && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen, axi_arsize} != last_ar)) begin
        fail("read address changed or dropped before ARREADY");
      end
      if (hold_aw && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize} != last_aw)) begin
        fail("write address changed or dropped before AWREADY");
      end
      if (hold_w && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != last_w)) begin
        fail("write data changed or dropped before WREADY");
      end
      hold_ar <= axi_arvalid && !axi_arready;
      hold_aw <= axi_awvalid && !axi_awready;
      hold_w <= axi_wvalid && !axi_wready;
      last_ar <= {axi_arid, axi_araddr, axi_arlen, axi_arsize};
      last_aw <= {axi_awid, axi_awaddr, axi_awlen, axi_awsize};
      last_w <= {axi_wdata, axi_wstrb, axi_wlast};
    end
  end

  // ---------------------------------------------------------------
  // Tile commands and done reports

  typedef struct {
    int    slot;
    int    status;
    int    beats;
    string name;
  } report_t;

  logic [COMMAND_W-1:0] command_queue [$];
  report_t              report_queue [$];
  int                   slot_next = 0;
  int                   commands_sent = 0;
  int                   commands_taken = 0;
  int                   reports_seen = 0;
  int                   reports_expected = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tcmd_valid <= 1'b0;
      tdone_ready <= 1'b0;
    end else begin
      if (tcmd_valid && tcmd_ready) begin
        void'(command_queue.pop_front());
        commands_taken++;
      end
      tcmd_valid <= command_queue.size() != 0;
      if (command_queue.size() != 0) begin
        tcmd_data <= command_queue[0];
      end
      tdone_ready <= 1'b1;

      // Match each report with the oldest command not yet reported
      if (tdone_valid && tdone_ready) begin
        reports_seen++;
        if (report_queue.size() == 0) begin
          fail($sformatf("tile done slot %0d status %0d beats %0d with no tile left to report",
                         tdone_data[4:0], tdone_data[7:5], tdone_data[14:8]));
        end else begin
          report_t expected;
          expected = report_queue.pop_front();
          if (int'(tdone_data[4:0]) != expected.slot || int'(tdone_data[7:5]) != expected.status
              || int'(tdone_data[14:8]) != expected.beats) begin
            fail($sformatf("tile done slot %0d status %0d beats %0d, expected slot %0d status %0d beats %0d (%s)",
                           tdone_data[4:0], tdone_data[7:5], tdone_data[14:8], expected.slot,
                           expected.status, expected.beats, expected.name));
          end
        end
      end
    end
  end

  function automatic logic [COMMAND_W-1:0] make_command(input logic [1:0] kind, input int slot,
                                                         input longint source, input longint destination,
                                                         input longint tile);
    logic [COMMAND_W-1:0] command;
    command = '0;
    command[1:0] = kind;
    if (kind != KIND_INVALIDATE) begin
      command[6:2] = 5'(slot);
      command[14:7] = 8'hFF;
      command[42:15] = 28'(source);
      command[70:43] = 28'(destination);
      command[96:71] = 26'(tile / 6);
      command[132:97] = 36'(table_address(tile) >> 4);
    end
    return command;
  endfunction

  task automatic send_invalidate();
    commands_sent++;
    command_queue.push_back(make_command(KIND_INVALIDATE, 0, 0, 0, 0));
  endtask

  // Send an expand of a tile already stored packed
  task automatic send_expand(input longint source, input longint destination);
    report_t report;
    write_plan_t plan;
    int length;
    length = codes_length(tile_codes[source]);
    report.slot = slot_next;
    report.status = 0;
    report.beats = beats_of(length);
    report.name = $sformatf("expand of tile %0d", source);
    report_queue.push_back(report);
    reports_expected++;
    commands_sent++;
    command_queue.push_back(make_command(KIND_EXPAND, slot_next, source, destination, source));
    slot_next = (slot_next + 1) % 32;
    if (length != 0) begin
      expect_read[source] = beats_of(length);
    end
    expect_table_read[table_address(source)] = 1'b1;
    plan.expand = 1;
    plan.tile = source;
    plan.length = 4096;
    plan.codes = tile_codes[source];
    expect_write[destination] = plan;
  endtask

  // Send a compress of a source tile with lines in place, to a destination filled with a pattern
  task automatic send_compress(input longint source, input longint destination);
    report_t report;
    write_plan_t plan;
    logic [127:0] codes;
    codes = lowest_codes(source, 8'hFF);
    pack(source, codes);
    report.slot = slot_next;
    report.status = 0;
    report.beats = beats_of(packed_length);
    report.name = $sformatf("compress to tile %0d", destination);
    report_queue.push_back(report);
    reports_expected++;
    commands_sent++;
    command_queue.push_back(make_command(KIND_COMPRESS, slot_next, source, destination, destination));
    slot_next = (slot_next + 1) % 32;
    expect_read[source] = 64;
    plan.expand = 0;
    plan.tile = source;
    plan.length = packed_length;
    plan.codes = codes;
    if (packed_length != 0) begin
      expect_write[destination] = plan;
    end
    expect_table[destination] = codes;
  endtask

  // Compress sources and their destinations, for the final compare
  longint compress_source [longint];

  // ---------------------------------------------------------------
  // Test steps

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    tests_run++;
    if (verbose) begin
      $display("tile_order: %s, cycle %0d: start", test_name, cycle);
    end
  endtask

  // Reset the slice and the memory, and forget the last test
  task automatic reset_slice();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (32) @(posedge clk);
    command_queue.delete();
    report_queue.delete();
    memory.delete();
    tile_line.delete();
    tile_codes.delete();
    expect_read.delete();
    reads_seen.delete();
    expect_write.delete();
    writes_seen.delete();
    expect_table.delete();
    table_writes_seen.delete();
    table_reads_of.delete();
    expect_table_read.delete();
    compress_source.delete();
    slot_next = 0;
    commands_sent = 0;
    commands_taken = 0;
    reports_seen = 0;
    reports_expected = 0;
    ar_count = 0;
    table_reads = 0;
    r_count = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    table_aw_count = 0;
    read_latency = 20;
    write_latency = 20;
    ar_ready_percent = 100;
    r_valid_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
  endtask

  function automatic string counts();
    return $sformatf("%0d of %0d commands taken, %0d of %0d tile done, AR %0d (table %0d), R %0d, AW %0d (table %0d), W %0d, B %0d",
                     commands_taken, commands_sent, reports_seen, reports_expected, ar_count,
                     table_reads, r_count, aw_count, table_aw_count, w_count, b_count);
  endfunction

  // Wait for every report and for the slice and memory to go idle
  task automatic run_to_idle();
    longint start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 16) begin
      @(posedge clk);
      if (report_queue.size() == 0 && command_queue.size() == 0 && !slice_busy && read_queue.size() == 0
          && write_open.size() == 0 && response_queue.size() == 0 && !axi_bvalid && !axi_rvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if ((cycle - start) % (verbose ? 1000 : 5000) == 999) begin
        $display("tile_order: %s, cycle %0d: %s", test_name, cycle, counts());
      end
      if (cycle - start > WATCHDOG) begin
        fail($sformatf("watchdog after %0d cycles, slice_busy %0d: %s", WATCHDOG, slice_busy, counts()));
        if (report_queue.size() != 0) begin
          fail($sformatf("no tile done for the %s and %0d more%s", report_queue[0].name, report_queue.size() - 1,
                         stall_hint));
        end
        return;
      end
    end
    if (verbose) begin
      $display("tile_order: %s, cycle %0d: idle after %0d cycles, %s", test_name, cycle, cycle - start, counts());
    end
  endtask

  // Compare the traffic seen and the memory with what the commands ask for
  task automatic check_results();
    longint tile;
    if (beat_early.size() != 0) begin
      fail($sformatf("%0d W beats never got a write address", beat_early.size()));
    end
    if (write_open.size() != 0) begin
      fail($sformatf("%0d write addresses never got all their beats, the first %s", write_open.size(),
                     burst_name(write_open[0])));
    end
    foreach (table_reads_of[a]) begin
      if (!expect_table_read.exists(a)) begin
        fail($sformatf("table read of %h, which is no expand tile's entry", a));
      end else if (table_reads_of[a] != 1) begin
        fail($sformatf("table entry %h read %0d times, expected once", a, table_reads_of[a]));
      end
    end
    foreach (expect_table_read[a]) begin
      if (!table_reads_of.exists(a)) begin
        fail($sformatf("table entry %h never read, though the cache was invalidated", a));
      end
    end
    foreach (expect_read[t]) begin
      if (!reads_seen.exists(t)) begin
        fail($sformatf("tile %0d never read", t));
      end
    end
    foreach (expect_table[t]) begin
      if (!table_writes_seen.exists(t)) begin
        fail($sformatf("table entry of tile %0d never written", t));
      end
      if (memory_entry(t) != expect_table[t]) begin
        fail($sformatf("table entry of tile %0d holds %h, expected %h", t, memory_entry(t), expect_table[t]));
      end
    end
    foreach (expect_write[t]) begin
      write_plan_t plan;
      plan = expect_write[t];
      if (!writes_seen.exists(t)) begin
        fail($sformatf("tile %0d never written", t));
      end
      if (plan.expand) begin
        // Expanded lines in full
        for (int b = 0; b < 4096; b++) begin
          if (memory_byte((t << 12) + b) != tile_line[(plan.tile << 5) + b / 128][8*(b % 128) +: 8]) begin
            fail($sformatf("expand of tile %0d into tile %0d: line %0d (code %0d) byte %0d is %h, expected %h",
                           plan.tile, t, b / 128, plan.codes[4*(b / 128) +: 4], b % 128,
                           memory_byte((t << 12) + b), tile_line[(plan.tile << 5) + b / 128][8*(b % 128) +: 8]));
            break;
          end
        end
      end else begin
        // Packed bytes, and the fill pattern past them
        pack(plan.tile, plan.codes);
        for (int b = 0; b < 4096; b++) begin
          if (memory_byte((t << 12) + b) != ((b < packed_length) ? packed_byte[b] : 8'hA5)) begin
            fail($sformatf("compress into tile %0d: byte %0d of %0d is %h, expected %h", t, b, packed_length,
                           memory_byte((t << 12) + b), (b < packed_length) ? packed_byte[b] : 8'hA5));
            break;
          end
        end
      end
    end
    foreach (compress_source[t]) begin
      if (!expect_write.exists(t)) begin
        for (int b = 0; b < 4096; b++) begin
          if (memory_byte((t << 12) + b) != 8'hA5) begin
            fail($sformatf("tile %0d packs to nothing but byte %0d was written", t, b));
            break;
          end
        end
      end
    end
    foreach (tile_codes[t]) begin
      if (!expect_table.exists(t) && memory_entry(t) != tile_codes[t]) begin
        fail($sformatf("table entry of expand source %0d holds %h, expected it unchanged at %h", t,
                       memory_entry(t), tile_codes[t]));
      end
    end
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      if (verbose) begin
        $display("tile_order: %s, cycle %0d: ok, %s", test_name, cycle, counts());
      end
    end else begin
      $display("FAIL %s: %0d checks failed", test_name, test_errors);
      failed_tests.push_back(test_name);
    end
  endtask

  // ---------------------------------------------------------------
  // Tests

  // Make an expand source from a list of codes, one picked at random per line
  task automatic make_expand_source(input longint tile, input int choices [$]);
    logic [127:0] codes;
    for (int l = 0; l < 32; l++) begin
      int code;
      code = choices[$urandom_range(0, choices.size() - 1)];
      codes[4*l +: 4] = 4'(code);
      tile_line[(tile << 5) + l] = make_line(code);
    end
    tile_codes[tile] = codes;
    store_packed(tile);
  endtask

  // Make a compress source with lines aimed at any code
  task automatic make_compress_source(input longint tile, input longint destination, input bit zero);
    for (int l = 0; l < 32; l++) begin
      tile_line[(tile << 5) + l] = zero ? '0 : make_line(int'($urandom_range(0, 8)));
    end
    store_lines(tile);
    store_pattern(destination, 8'hA5);
    store_entry(destination, {32{4'hE}});
    compress_source[destination] = tile;
  endtask

  // A missed expand with compress tiles queued behind it
  task automatic double_lookup(input int compresses, input int residue);
    longint expand_tile;
    int all_codes [$];
    begin_test($sformatf("double_lookup with %0d compress, tiles of slice %0d", compresses, residue));
    stall_hint = "; a context that the look-up pointer (tile_ctrl look_ptr) stepped past is never looked up";
    show_table_reads = 1'b1;
    reset_slice();
    read_latency = 100;
    write_latency = 100;

    expand_tile = 6 * 40 + residue;
    all_codes = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    make_expand_source(expand_tile, all_codes);
    send_invalidate();
    send_expand(expand_tile, 3000);
    for (int k = 0; k < compresses; k++) begin
      make_compress_source(2000 + k, 6 * (50 + k) + residue, 0);
      send_compress(2000 + k, 6 * (50 + k) + residue);
    end
    $display("tile_order: %s, cycle %0d: expand of tile %0d (table %h, %0d packed beats), then %0d compress sent",
             test_name, cycle, expand_tile, table_address(expand_tile), beats_of(codes_length(tile_codes[expand_tile])),
             compresses);

    run_to_idle();

    // Count the table reads of the whole test
    if (table_reads != 1 || !table_reads_of.exists(table_address(expand_tile))
        || table_reads_of[table_address(expand_tile)] != 1) begin
      fail($sformatf("%0d table reads, %0d of them of %h, expected one read of that address", table_reads,
                     table_reads_of.exists(table_address(expand_tile)) ? table_reads_of[table_address(expand_tile)] : 0,
                     table_address(expand_tile)));
    end
    show_table_reads = 1'b0;
    check_results();
    end_test();
  endtask

  // Four groups of tiles, the third of which packs to table writes alone
  task automatic table_unit_lost(input int group, input int residue, input int latency, input int ready_percent);
    int wide_codes [$];
    int zero_codes [$];
    int narrow_codes [$];
    begin_test($sformatf("table_unit_lost, groups of %0d, tiles of slice %0d, read latency %0d, WREADY %0d%%", group,
                         residue, latency, ready_percent));
    stall_hint = "; a unit in the write request register (tile_ctrl request_kind) may have been replaced before slice_axi took it";
    reset_slice();
    read_latency = latency;
    write_latency = 5;
    w_ready_percent = ready_percent;

    wide_codes = '{5, 7};
    zero_codes = '{0};
    narrow_codes = '{2, 3};
    send_invalidate();
    for (int k = 0; k < group; k++) begin
      make_expand_source(6 * (100 + k) + residue, wide_codes);
      send_expand(6 * (100 + k) + residue, 4000 + k);
    end
    for (int k = 0; k < group; k++) begin
      make_expand_source(6 * (110 + k) + residue, zero_codes);
      send_expand(6 * (110 + k) + residue, 4010 + k);
    end
    for (int k = 0; k < group; k++) begin
      make_compress_source(4100 + k, 6 * (120 + k) + residue, 1);
      send_compress(4100 + k, 6 * (120 + k) + residue);
    end
    for (int k = 0; k < group; k++) begin
      make_expand_source(6 * (130 + k) + residue, narrow_codes);
      send_expand(6 * (130 + k) + residue, 4020 + k);
    end
    if (verbose) begin
      $display("tile_order: %s, cycle %0d: %0d tile commands sent", test_name, cycle, 4 * group);
    end

    run_to_idle();
    check_results();
    end_test();
  endtask

  initial begin
    int runs;
    int failed_before;
    $display("tile_order: start");
    repeat (200) @(posedge clk);
    ring_rst_n <= 1'b1;
    rst_n <= 1'b1;
    repeat (16) @(posedge clk);

    // Run the double look-up on tiles of every slice
    for (int residue = 0; residue < 6; residue++) begin
      double_lookup(10, residue);
      double_lookup(9, residue);
    end

    // Run six tiles per group on every slice at the ends and middle of the timing range
    $display("tile_order: table_unit_lost, groups of 6, cycle %0d: start", cycle);
    failed_before = failed_tests.size();
    for (int residue = 0; residue < 6; residue++) begin
      for (int latency = 5; latency <= 21; latency += 8) begin
        for (int percent = 72; percent <= 90; percent += 9) begin
          table_unit_lost(6, residue, latency, percent);
        end
      end
    end
    $display("tile_order: table_unit_lost, groups of 6, cycle %0d: 54 runs, %0d failed", cycle,
             failed_tests.size() - failed_before);

    // Sweep one tile per group, the share of one slice in four descriptors of six tiles
    // A table-only write unit and an expander hand-over meet only when both fall in one cycle, so
    // the whole timing range is swept to land on it. Each run prints only when it fails.
    $display("tile_order: table_unit_lost, groups of 1, cycle %0d: start", cycle);
    verbose = 1'b0;
    for (int residue = 0; residue < 6; residue++) begin
      runs = 0;
      failed_before = failed_tests.size();
      for (int latency = 5; latency <= 21; latency++) begin
        for (int percent = 72; percent <= 90; percent += 3) begin
          table_unit_lost(1, residue, latency, percent);
          runs++;
        end
      end
      $display("tile_order: table_unit_lost, groups of 1, tiles of slice %0d, cycle %0d: %0d runs, %0d failed",
               residue, cycle, runs, failed_tests.size() - failed_before);
    end
    verbose = 1'b1;

    if (total_errors == 0) begin
      $display("PASS tile_order_tb: %0d tests, %0d cycles", tests_run, cycle);
    end else begin
      $display("FAIL tile_order_tb: %0d of %0d tests failed, %0d checks", failed_tests.size(), tests_run,
               total_errors);
      foreach (failed_tests[i]) begin
        $display("FAIL tile_order_tb: %s", failed_tests[i]);
      end
      $fatal(1, "tile_order_tb failed");
    end
    $finish;
  end

endmodule
