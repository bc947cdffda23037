// Slice testbench

`timescale 1ns/1ps

module ce_slice_tb;

  import ce_pkg::*;

  typedef logic [1023:0] line_t;

  localparam longint TABLE_BASE = 40'h80_0000_0000;
  localparam longint WATCHDOG = 400000;

  // ---------------------------------------------------------------
  // Clocks and reset

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #0.37 clk = !clk;
  always #2.5 ring_clk = !ring_clk;

  // The slice is busy while its ring node has an update to send
  always @(posedge clk) begin
    if (rst_n && reset_cycles == 0 && cycle > 60 && dut.update_pending && !slice_busy) begin
      fail("ring update pending while the slice is not busy");
    end
  end

  // Control outputs are known from the second cycle of reset on
  always @(posedge clk) begin
    if (cycle > 2 && $isunknown({tcmd_ready, tdone_valid, slice_busy, axi_awvalid, axi_wvalid, axi_bready,
                                 axi_arvalid, axi_rready})) begin
      fail("control output unknown");
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("FAIL watchdog at cycle %0d, %0d errors", cycle, errors);
      $fatal(1, "watchdog");
    end
  end

  // ---------------------------------------------------------------
  // Device under test

  logic               tcmd_valid;
  logic               tcmd_ready;
  logic [TCMD_W-1:0]  tcmd_data;
  logic               tdone_valid;
  logic               tdone_ready;
  logic [TDONE_W-1:0] tdone_data;
  logic               slice_busy;
  logic               ring_wake;
  logic               ring_out_valid;
  logic [7:0]         ring_out_data;
  logic [15:0]        scan_out;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  ce_slice #(
    .LANES (16)
  ) dut (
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

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------
  // Reference encoder

  function automatic int code_size(input int code);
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

  function automatic int word_size(input int code);
    case (code)
      2, 4, 7: return 8;
      3, 6: return 4;
      5: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int delta_size(input int code);
    case (code)
      2, 3, 5: return 1;
      4, 6: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic logic [63:0] get_word(input line_t line, input int index, input int bytes);
    logic [63:0] word;
    word = '0;
    for (int b = 0; b < bytes; b++) begin
      word[8*b +: 8] = line[8*(index*bytes + b) +: 8];
    end
    return word;
  endfunction

  function automatic logic [63:0] line_min(input line_t line, input int bytes);
    logic [63:0] smallest;
    smallest = get_word(line, 0, bytes);
    for (int i = 1; i < 128 / bytes; i++) begin
      if (get_word(line, i, bytes) < smallest) begin
        smallest = get_word(line, i, bytes);
      end
    end
    return smallest;
  endfunction

  function automatic bit code_fits(input line_t line, input int code);
    logic [63:0] base;
    logic [63:0] limit;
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
        bytes = word_size(code);
        base = line_min(line, bytes);
        limit = 64'd1 << (8 * delta_size(code));
        for (int i = 0; i < 128 / bytes; i++) begin
          if (get_word(line, i, bytes) - base >= limit) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
    endcase
  endfunction

  function automatic int choose_code(input line_t line, input logic [7:0] mask);
    for (int code = 0; code < 8; code++) begin
      if (mask[code] && code_fits(line, code)) begin
        return code;
      end
    end
    return 8;
  endfunction

  // Packed tile of the last call
  logic [7:0]   pack_bytes [4096];
  int           pack_length;
  logic [127:0] pack_codes;

  task automatic pack_tile(input longint tile, input logic [7:0] mask);
    line_t line;
    int code;
    int offset;
    int bytes;
    int deltas;
    logic [63:0] base;
    logic [63:0] delta;
    offset = 0;
    pack_codes = '0;
    for (int i = 0; i < 4096; i++) begin
      pack_bytes[i] = 8'h00;
    end
    for (int l = 0; l < 32; l++) begin
      line = source_line[tile * 32 + l];
      code = choose_code(line, mask);
      pack_codes[4*l +: 4] = 4'(code);
      case (code)
        0: begin
        end
        1: begin
          for (int b = 0; b < 8; b++) begin
            pack_bytes[offset + b] = line[8*b +: 8];
          end
        end
        8: begin
          for (int b = 0; b < 128; b++) begin
            pack_bytes[offset + b] = line[8*b +: 8];
          end
        end
        default: begin
          bytes = word_size(code);
          deltas = delta_size(code);
          base = line_min(line, bytes);
          for (int b = 0; b < bytes; b++) begin
            pack_bytes[offset + b] = base[8*b +: 8];
          end
          for (int i = 0; i < 128 / bytes; i++) begin
            delta = get_word(line, i, bytes) - base;
            for (int b = 0; b < deltas; b++) begin
              pack_bytes[offset + bytes + i*deltas + b] = delta[8*b +: 8];
            end
          end
        end
      endcase
      offset += code_size(code);
    end
    pack_length = offset;
  endtask

  function automatic int packed_beats(input int length);
    return (length + 63) / 64;
  endfunction

  function automatic int codes_length(input logic [127:0] codes);
    int total;
    total = 0;
    for (int l = 0; l < 32; l++) begin
      total += code_size(int'(codes[4*l +: 4]));
    end
    return total;
  endfunction

  // ---------------------------------------------------------------
  // Source data

  line_t source_line [longint];

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // Make a line of one kind
  // Kinds 0 to 7 aim at that code and kind 8 is random, so the reference decides the actual code.
  function automatic line_t make_line(input int kind);
    line_t line;
    logic [63:0] base;
    int bytes;
    int spread;
    line = '0;
    case (kind)
      0: line = '0;
      1: begin
        base = random64();
        for (int i = 0; i < 16; i++) begin
          line[64*i +: 64] = base;
        end
      end
      8: begin
        for (int i = 0; i < 16; i++) begin
          line[64*i +: 64] = random64();
        end
      end
      default: begin
        bytes = word_size(kind);
        spread = 8 * delta_size(kind);
        base = random64() >> (66 - 8*bytes);
        for (int i = 0; i < 128 / bytes; i++) begin
          logic [63:0] delta;
          logic [63:0] word;
          delta = random64();
          if (spread < 64) begin
            delta = delta & ((64'd1 << spread) - 64'd1);
          end
          word = base + delta;
          for (int b = 0; b < bytes; b++) begin
            line[8*(i*bytes + b) +: 8] = word[8*b +: 8];
          end
        end
      end
    endcase
    return line;
  endfunction

  // Fill a source tile
  // Style 0 mixes every kind, style 1 keeps the packed tile at 63 beats or fewer, style 2 is random,
  // style 3 ends in twelve zero lines, style 4 is all zero, style 5 is style 1 with a short first line
  // and style 6 mixes the nonzero kinds.
  task automatic make_tile(input longint tile, input int style);
    for (int l = 0; l < 32; l++) begin
      int kind;
      case (style)
        0: kind = int'($urandom_range(0, 8));
        1: kind = (l == 5 || l == 20) ? 7 : 8;
        2: kind = 8;
        3: kind = (l >= 20) ? 0 : int'($urandom_range(1, 8));
        5: kind = (l == 0) ? int'($urandom_range(1, 4)) : ((l == 5 || l == 20) ? 7 : 8);
        6: kind = int'($urandom_range(1, 8));
        default: kind = 0;
      endcase
      source_line[tile * 32 + l] = make_line(kind);
    end
  endtask

  // ---------------------------------------------------------------
  // Memory

  logic [511:0] memory [longint];
  longint read_latency = 20;
  longint read_jitter = 0;
  longint write_latency = 20;
  int read_gap_percent = 0;
  int write_stall_percent = 0;
  bit read_error_tile [longint];
  bit write_error_tile [longint];
  bit touched_tile [longint];

  function automatic logic [511:0] memory_word(input longint key);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return '0;
  endfunction

  task automatic write_source(input longint tile);
    for (int beat = 0; beat < 64; beat++) begin
      memory[(tile << 6) + beat] = source_line[tile * 32 + beat / 2][512*(beat % 2) +: 512];
    end
  endtask

  task automatic fill_tile(input longint tile, input logic [7:0] pattern);
    for (int beat = 0; beat < 64; beat++) begin
      memory[(tile << 6) + beat] = {64{pattern}};
    end
  endtask

  function automatic logic [7:0] memory_byte(input longint address);
    logic [511:0] word;
    word = memory_word(address >> 6);
    return word[8*(address % 64) +: 8];
  endfunction

  task automatic write_table(input longint tile, input logic [127:0] codes);
    longint address;
    logic [511:0] word;
    address = TABLE_BASE + 16 * tile;
    word = memory_word(address >> 6);
    word[128*((address >> 4) % 4) +: 128] = codes;
    memory[address >> 6] = word;
  endtask

  function automatic logic [127:0] read_table(input longint tile);
    longint address;
    logic [511:0] word;
    address = TABLE_BASE + 16 * tile;
    word = memory_word(address >> 6);
    return word[128*((address >> 4) % 4) +: 128];
  endfunction

  // Store a packed tile as if an earlier compress had written it
  task automatic store_packed(input longint tile, input logic [7:0] mask);
    logic [511:0] word;
    pack_tile(tile, mask);
    for (int beat = 0; beat < packed_beats(pack_length); beat++) begin
      for (int b = 0; b < 64; b++) begin
        word[8*b +: 8] = pack_bytes[64*beat + b];
      end
      memory[(tile << 6) + beat] = word;
    end
    write_table(tile, pack_codes);
  endtask

  // ---------------------------------------------------------------
  // AXI subordinate

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          length;
    longint      due;
  } read_request_t;

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          length;
    int          size;
  } write_request_t;

  typedef struct {
    logic [3:0] id;
    bit         error;
    longint     due;
    int         order;
  } response_t;

  read_request_t  read_queue [$];
  write_request_t write_queue [$];
  response_t      response_queue [$];
  longint         commit_key [$];
  logic [511:0]   commit_data [$];
  logic [63:0]    commit_strobe [$];
  int             commit_sequence [$];
  int             write_sequence = 0;

  read_request_t reading;
  bit            read_busy = 0;
  int            read_beat = 0;
  bit            read_failed = 0;
  int            write_beat = 0;
  bit            write_failed = 0;
  int            ar_count = 0;
  int            aw_count = 0;
  int            table_reads = 0;
  int            table_writes_open = 0;
  int            reset_cycles = 0;

  // Read beat and write beat times for the latency check
  longint read_taken [longint];
  longint write_shown [64];
  logic   last_wvalid = 0;
  logic   last_wready = 0;

  // Expand tiles by destination
  longint expand_source [longint];
  logic [127:0] expand_codes [longint];
  int latency_checked = 0;
  int latency_worst = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
      read_queue.delete();
      write_queue.delete();
      response_queue.delete();
      commit_key.delete();
      commit_data.delete();
      commit_strobe.delete();
      commit_sequence.delete();
      table_writes_open = 0;
      read_busy = 0;
      write_beat = 0;
      write_failed = 0;
      reset_cycles++;
      if (reset_cycles > 1 && (axi_rready || axi_bready)) begin
        fail("read or response ready high in reset");
      end
    end else begin
      reset_cycles = 0;
      // Read address
      if (axi_arvalid && axi_arready) begin
        read_request_t request;
        request.id = axi_arid;
        request.address = axi_araddr;
        request.length = int'(axi_arlen) + 1;
        request.due = cycle + read_latency + longint'($urandom_range(0, int'(read_jitter)));
        if (axi_arid == AXI_ID_DATA && (axi_arsize != 3'd6 || axi_araddr[11:0] != 12'd0)) begin
          fail($sformatf("bad data read %h size %0d", axi_araddr, axi_arsize));
        end
        if (axi_arid == AXI_ID_TABLE && (axi_arsize != 3'd4 || axi_arlen != 8'd0 || axi_araddr[3:0] != 4'd0)) begin
          fail($sformatf("bad table read %h", axi_araddr));
        end
        if (axi_arid == AXI_ID_DATA) begin
          touched_tile[axi_araddr >> 12] = 1;
        end else begin
          table_reads++;
          if (table_writes_open != 0) begin
            fail($sformatf("table read %h sent with %0d table writes outstanding", axi_araddr, table_writes_open));
          end
        end
        read_queue.push_back(request);
        ar_count++;
      end
      axi_arready <= 1'b1;

      // Read data
      if (axi_rvalid && axi_rready) begin
        if (reading.id == AXI_ID_DATA) begin
          read_taken[((reading.address >> 12) << 6) + read_beat] = cycle;
        end
        read_beat++;
        if (read_beat == reading.length) begin
          read_busy = 0;
        end
      end
      if (!read_busy && read_queue.size() != 0 && read_queue[0].due <= cycle) begin
        reading = read_queue.pop_front();
        read_busy = 1;
        read_beat = 0;
      end
      if (read_busy && (!axi_rvalid || axi_rready)) begin
        if (int'($urandom_range(0, 99)) < read_gap_percent) begin
          axi_rvalid <= 1'b0;
        end else begin
          longint key;
          key = (reading.address >> 6) + read_beat;
          axi_rvalid <= 1'b1;
          axi_rid <= reading.id;
          axi_rdata <= memory_word(key);
          axi_rresp <= read_error_tile.exists(reading.address >> 12) ? 2'b10 : 2'b00;
          axi_rlast <= read_beat == reading.length - 1;
        end
      end else if (!read_busy && axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
      end

      // Write address
      if (axi_awvalid && axi_awready) begin
        write_request_t request;
        request.id = axi_awid;
        request.address = axi_awaddr;
        request.length = int'(axi_awlen) + 1;
        request.size = int'(axi_awsize);
        if (axi_awid == AXI_ID_DATA && (axi_awsize != 3'd6 || axi_awaddr[11:0] != 12'd0)) begin
          fail($sformatf("bad data write %h size %0d", axi_awaddr, axi_awsize));
        end
        if (axi_awid == AXI_ID_TABLE && (axi_awsize != 3'd4 || axi_awlen != 8'd0 || axi_awaddr[3:0] != 4'd0)) begin
          fail($sformatf("bad table write %h", axi_awaddr));
        end
        if (axi_awid == AXI_ID_DATA) begin
          touched_tile[axi_awaddr >> 12] = 1;
        end else begin
          table_writes_open++;
        end
        write_queue.push_back(request);
        aw_count++;
      end
      axi_awready <= 1'b1;

      // Write data
      if (last_wvalid && !last_wready && !axi_wvalid) begin
        fail("write valid dropped accesses_before ready");
      end
      if (axi_wvalid && !(last_wvalid && !last_wready)) begin
        write_shown[write_beat] = cycle;
      end
      last_wvalid = axi_wvalid;
      last_wready = axi_wready;
      if (axi_wvalid && axi_wready) begin
        write_request_t request;
        longint key;
        if (write_queue.size() == 0) begin
          fail("write data without address");
        end else begin
          request = write_queue[0];
          key = (request.address >> 6) + write_beat;
          if (request.id == AXI_ID_TABLE) begin
            logic [63:0] lanes;
            lanes = 64'hFFFF << (16 * ((request.address >> 4) % 4));
            if (axi_wstrb != lanes) begin
              fail($sformatf("table write strobes %h", axi_wstrb));
            end
          end
          if (write_error_tile.exists(request.address >> 12)) begin
            write_failed = 1;
          end
          if (request.id == AXI_ID_DATA && drain_length.exists(request.address >> 12) && request.length != 64) begin
            check_drain_beat(request.address >> 12, write_beat, request.length);
          end
          commit_key.push_back(key);
          commit_data.push_back(axi_wdata);
          commit_strobe.push_back(axi_wstrb);
          commit_sequence.push_back(write_sequence);
          if (axi_wlast != (write_beat == request.length - 1)) begin
            fail($sformatf("write last wrong at beat %0d of %0d", write_beat, request.length));
          end
          write_beat++;
          if (write_beat == request.length) begin
            response_t response;
            response.id = request.id;
            response.error = write_failed;
            response.due = cycle + write_latency;
            response.order = write_sequence;
            response_queue.push_back(response);
            write_sequence++;
            write_failed = 0;
            if (request.id == AXI_ID_DATA && request.length == 64 && expand_source.exists(request.address >> 12)) begin
              check_latency(request.address >> 12);
            end
            void'(write_queue.pop_front());
            write_beat = 0;
          end
        end
      end
      axi_wready <= (write_queue.size() != 0 || (axi_awvalid && axi_awready))
                    && int'($urandom_range(0, 99)) >= write_stall_percent;

      // Write response and commit
      if (axi_bvalid && axi_bready) begin
        response_t response;
        response = response_queue.pop_front();
        if (response.id == AXI_ID_TABLE) begin
          table_writes_open--;
        end
        while (commit_sequence.size() != 0 && commit_sequence[0] == response.order) begin
          logic [511:0] word;
          word = memory_word(commit_key[0]);
          for (int b = 0; b < 64; b++) begin
            if (commit_strobe[0][b]) begin
              word[8*b +: 8] = commit_data[0][8*b +: 8];
            end
          end
          memory[commit_key[0]] = word;
          void'(commit_key.pop_front());
          void'(commit_data.pop_front());
          void'(commit_strobe.pop_front());
          void'(commit_sequence.pop_front());
        end
      end
      if (response_queue.size() != 0 && response_queue[0].due <= cycle
          && !(axi_bvalid && !axi_bready)) begin
        axi_bvalid <= 1'b1;
        axi_bid <= response_queue[0].id;
        axi_bresp <= response_queue[0].error ? 2'b10 : 2'b00;
      end else if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // Each drained beat against the packed tile
  task automatic check_drain_beat(input longint destination, input int beat, input int length);
    logic [63:0] strobes;
    int tail;
    tail = drain_length[destination] - 64 * beat;
    strobes = (tail >= 64) ? {64{1'b1}} : ((64'd1 << tail) - 64'd1);
    if (length != packed_beats(drain_length[destination])) begin
      fail($sformatf("drain of tile %0d has %0d beats, expected %0d", destination, length,
                     packed_beats(drain_length[destination])));
    end
    if (axi_wstrb != strobes) begin
      fail($sformatf("drain of tile %0d beat %0d strobes %h, expected %h", destination, beat, axi_wstrb, strobes));
    end
    for (int b = 0; b < 64; b++) begin
      if (strobes[b] && axi_wdata[8*b +: 8] != drain_word[(destination << 6) + beat][8*b +: 8]) begin
        fail($sformatf("drain of tile %0d beat %0d byte %0d is %h, expected %h", destination, beat, b,
                       axi_wdata[8*b +: 8], drain_word[(destination << 6) + beat][8*b +: 8]));
        break;
      end
    end
  endtask

  // Latency of every expanded line
  task automatic check_latency(input longint destination);
    longint source;
    logic [127:0] codes;
    int offset;
    longint previous;
    longint bound;
    longint read_cycle;
    source = expand_source[destination];
    codes = expand_codes[destination];
    offset = 0;
    previous = -1000;
    for (int l = 0; l < 32; l++) begin
      int code;
      code = int'(codes[4*l +: 4]);
      bound = previous + 2;
      if (code != 0) begin
        read_cycle = read_taken[(source << 6) + (offset + code_size(code) - 1) / 64];
        if (read_cycle + 6 > bound) begin
          bound = read_cycle + 6;
        end
        if (int'(write_shown[2*l] - read_cycle) > latency_worst) begin
          latency_worst = int'(write_shown[2*l] - read_cycle);
        end
      end
      if (l != 0 && write_shown[2*l] > bound) begin
        fail($sformatf("expand tile %0d line %0d written at %0d, bound %0d", destination, l, write_shown[2*l], bound));
      end
      previous = write_shown[2*l];
      offset += code_size(code);
    end
    if (codes[3:0] != 4'd0) begin
      read_cycle = read_taken[(source << 6) + (code_size(int'(codes[3:0])) - 1) / 64];
      if (write_shown[0] > read_cycle + 6) begin
        fail($sformatf("expand tile %0d line 0 written %0d cycles after its read beat", destination, write_shown[0] - read_cycle));
      end
    end
    latency_checked++;
  endtask

  // ---------------------------------------------------------------
  // Commands and reports

  typedef struct {
    logic [4:0] slot;
    logic [2:0] status;
    logic [6:0] beats;
  } report_t;

  logic [TCMD_W-1:0] command_queue [$];
  report_t           report_queue [$];
  longint            report_cycle [$];
  int                slot_next = 0;
  int                reports = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tcmd_valid <= 1'b0;
      tdone_ready <= 1'b0;
      if (reset_cycles > 1 && tcmd_ready) begin
        fail("command ready high in reset");
      end
    end else begin
      if (tcmd_valid && tcmd_ready) begin
        void'(command_queue.pop_front());
      end
      tcmd_valid <= command_queue.size() != 0;
      if (command_queue.size() != 0) begin
        tcmd_data <= command_queue[0];
      end
      tdone_ready <= 1'b1;
      if (tdone_valid && tdone_ready) begin
        report_t expected;
        if (report_queue.size() == 0) begin
          fail($sformatf("unexpected tile done %h", tdone_data));
        end else begin
          expected = report_queue.pop_front();
          if (tdone_data != {expected.beats, expected.status, expected.slot}) begin
            fail($sformatf("tile done slot %0d status %0d beats %0d, expected slot %0d status %0d beats %0d",
                           tdone_data[4:0], tdone_data[7:5], tdone_data[14:8],
                           expected.slot, expected.status, expected.beats));
          end
        end
        report_cycle.push_back(cycle);
        reports++;
      end
    end
  end

  function automatic logic [TCMD_W-1:0] make_command(input logic [1:0] kind, input int slot,
                                                      input logic [7:0] mask, input longint source,
                                                      input longint destination, input longint tile);
    logic [TCMD_W-1:0] command;
    command = '0;
    command[TCMD_KIND_LSB +: 2] = kind;
    command[TCMD_SLOT_LSB +: 5] = 5'(slot);
    command[TCMD_MASK_LSB +: 8] = mask;
    command[TCMD_SRC_LSB +: 28] = 28'(source);
    command[TCMD_DST_LSB +: 28] = 28'(destination);
    command[TCMD_LOCAL_LSB +: 26] = 26'(tile / 6);
    command[TCMD_TABLE_LSB +: 36] = 36'((TABLE_BASE + 16 * tile) >> 4);
    return command;
  endfunction

  // Expected results of compress tiles
  longint       compress_tile [$];
  logic [7:0]   compress_mask_of [longint];
  logic [511:0] old_last_word [longint];
  logic [511:0] drain_word [longint];
  int           drain_length [longint];

  task automatic send_compress(input longint source, input longint destination, input logic [7:0] mask,
                               input bit read_fails);
    report_t report;
    pack_tile(source, mask);
    report.slot = 5'(slot_next);
    report.status = read_fails ? 3'd2 : (write_error_tile.exists(destination) ? 3'd3 : 3'd0);
    report.beats = (report.status == 3'd0) ? 7'(packed_beats(pack_length)) : 7'd0;
    report_queue.push_back(report);
    command_queue.push_back(make_command(KIND_COMPRESS, slot_next, mask, source, destination, destination));
    slot_next = (slot_next + 1) % 32;
    if (!read_fails) begin
      compress_tile.push_back(source);
      compress_tile.push_back(destination);
      compress_mask_of[destination] = mask;
      old_last_word[destination] = memory_word((destination << 6) + packed_beats(pack_length) - 1);
      drain_length[destination] = pack_length;
      for (int beat = 0; beat < packed_beats(pack_length); beat++) begin
        for (int b = 0; b < 64; b++) begin
          drain_word[(destination << 6) + beat][8*b +: 8] = pack_bytes[64*beat + b];
        end
      end
    end
  endtask

  // Expected results of expand tiles, with the codes the table holds when it is sent
  longint expand_tile [$];

  task automatic send_expand(input longint source, input longint destination, input logic [127:0] codes,
                             input logic [2:0] status);
    report_t report;
    bit illegal_code;
    illegal_code = 0;
    for (int l = 0; l < 32; l++) begin
      if (codes[4*l +: 4] > 4'd8) begin
        illegal_code = 1;
      end
    end
    report.slot = 5'(slot_next);
    report.status = illegal_code ? 3'd1 : status;
    report.beats = (report.status == 3'd0) ? 7'(packed_beats(codes_length(codes))) : 7'd0;
    report_queue.push_back(report);
    command_queue.push_back(make_command(KIND_EXPAND, slot_next, 8'hFF, source, destination, source));
    slot_next = (slot_next + 1) % 32;
    if (!illegal_code) begin
      expand_source[destination] = source;
      expand_codes[destination] = codes;
      if (status == 3'd0) begin
        expand_tile.push_back(source);
        expand_tile.push_back(destination);
      end
    end
  endtask

  task automatic send_invalidate();
    command_queue.push_back(make_command(KIND_INVALIDATE, 0, 8'h00, 0, 0, 0));
  endtask

  // Wait until every report is in and the slice is idle
  task automatic drain_slice(input string phase);
    longint start;
    start = cycle;
    while (report_queue.size() != 0 || command_queue.size() != 0 || slice_busy) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("%s did not finish, %0d reports missing", phase, report_queue.size()));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Compare memory with the reference
  task automatic check_compress();
    while (compress_tile.size() != 0) begin
      longint source;
      longint destination;
      int beats;
      source = compress_tile.pop_front();
      destination = compress_tile.pop_front();
      pack_tile(source, compress_mask_of[destination]);
      beats = packed_beats(pack_length);
      for (int b = 0; b < 64 * beats; b++) begin
        logic [7:0] expected;
        expected = (b < pack_length) ? pack_bytes[b] : old_last_word[destination][8*(b % 64) +: 8];
        if (memory_byte((destination << 12) + b) != expected) begin
          fail($sformatf("compress tile %0d byte %0d is %h, expected %h", destination, b,
                         memory_byte((destination << 12) + b), expected));
          break;
        end
      end
      if (read_table(destination) != pack_codes) begin
        fail($sformatf("table entry of tile %0d is %h, expected %h", destination, read_table(destination), pack_codes));
      end
    end
  endtask

  task automatic check_expand();
    while (expand_tile.size() != 0) begin
      longint source;
      longint destination;
      source = expand_tile.pop_front();
      destination = expand_tile.pop_front();
      for (int beat = 0; beat < 64; beat++) begin
        logic [511:0] expected;
        expected = source_line[source * 32 + beat / 2][512*(beat % 2) +: 512];
        if (memory_word((destination << 6) + beat) != expected) begin
          fail($sformatf("expand tile %0d beat %0d differs", destination, beat));
          break;
        end
      end
    end
  endtask

  // Cycles per tile over the last reports of a run
  function automatic real rate(input int tiles);
    int last;
    last = report_cycle.size() - 1;
    return real'(report_cycle[last] - report_cycle[last - tiles + 1]) / real'(tiles - 1);
  endfunction

  // ---------------------------------------------------------------
  // Test sequence

  real compress_rate;
  real incompressible_rate;
  real expand_rate;
  real turn_rate;
  real short_rate;
  real miss_rate;
  real short_miss_rate;
  real mixed_miss_rate;

  initial begin
    longint base;
    int reads_before;
    $display("ce_slice_tb: start");
    repeat (40) @(posedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Mixed compress tiles
    $display("phase 1: compress of mixed tiles");
    for (int t = 0; t < 8; t++) begin
      make_tile(1000 + t, 0);
      write_source(1000 + t);
      fill_tile(6 * (t + 1), 8'hA5);
      send_compress(1000 + t, 6 * (t + 1), (t == 3) ? 8'h5A : 8'hFF, 0);
    end
    drain_slice("phase 1");
    check_compress();
    $display("phase 1: %0d reports, %0d errors", reports, errors);

    // Compress at full rate
    $display("phase 2: compress run at 100-cycle latencies");
    read_latency = 100;
    write_latency = 100;
    base = reports;
    for (int t = 0; t < 24; t++) begin
      make_tile(2000 + t, 1);
      write_source(2000 + t);
      fill_tile(6 * (100 + t), 8'hA5);
      send_compress(2000 + t, 6 * (100 + t), 8'hFF, 0);
    end
    drain_slice("phase 2");
    compress_rate = rate(16);
    check_compress();
    $display("phase 2: %0.2f cycles per tile of 63 beats or fewer, %0d errors", compress_rate, errors);
    for (int t = 0; t < 16; t++) begin
      make_tile(2100 + t, 2);
      write_source(2100 + t);
      fill_tile(6 * (200 + t), 8'hA5);
      send_compress(2100 + t, 6 * (200 + t), 8'hFF, 0);
    end
    drain_slice("phase 2 incompressible");
    incompressible_rate = rate(12);
    check_compress();
    $display("phase 2: %0.2f cycles per incompressible tile, %0d errors", incompressible_rate, errors);

    // Expand after an invalidate, then again from the cache
    $display("phase 3: expand with misses, then hits");
    reads_before = table_reads;
    send_invalidate();
    for (int t = 0; t < 16; t++) begin
      send_expand(6 * (100 + t), 6 * (300 + t), read_table(6 * (100 + t)), 3'd0);
      for (int l = 0; l < 32; l++) begin
        source_line[6 * (100 + t) * 32 + l] = source_line[(2000 + t) * 32 + l];
      end
    end
    drain_slice("phase 3 misses");
    miss_rate = rate(12);
    check_expand();
    if (table_reads - reads_before != 16) begin
      fail($sformatf("expand after an invalidate made %0d table reads, expected 16", table_reads - reads_before));
    end
    reads_before = table_reads;
    $display("phase 3: %0.2f cycles per expand tile after an invalidate, %0d lines checked for latency, %0d errors",
             miss_rate, latency_checked * 32, errors);
    for (int t = 0; t < 16; t++) begin
      send_expand(6 * (100 + t), 6 * (400 + t), read_table(6 * (100 + t)), 3'd0);
    end
    drain_slice("phase 3 hits");
    expand_rate = rate(12);
    if (table_reads != reads_before) begin
      fail($sformatf("expand from the cache made %0d table reads", table_reads - reads_before));
    end
    for (int t = 0; t < 16; t++) begin
      make_tile(6 * (620 + t), 5);
      store_packed(6 * (620 + t), 8'hFF);
      send_expand(6 * (620 + t), 6 * (640 + t), read_table(6 * (620 + t)), 3'd0);
    end
    drain_slice("phase 3 short first lines");
    check_expand();
    short_miss_rate = rate(12);
    for (int t = 0; t < 16; t++) begin
      send_expand(6 * (620 + t), 6 * (660 + t), read_table(6 * (620 + t)), 3'd0);
    end
    drain_slice("phase 3 short first lines from the cache");
    check_expand();
    short_rate = rate(12);
    $display("phase 3: %0.2f cycles per expand tile with a short first line, %0.2f after an invalidate",
             short_rate, short_miss_rate);
    send_invalidate();
    for (int t = 0; t < 16; t++) begin
      make_tile(6 * (680 + t), 6);
      store_packed(6 * (680 + t), 8'hFF);
      send_expand(6 * (680 + t), 6 * (740 + t), read_table(6 * (680 + t)), 3'd0);
    end
    drain_slice("phase 3 mixed tiles after an invalidate");
    check_expand();
    mixed_miss_rate = rate(12);
    $display("phase 3: %0.2f cycles per expand tile of mixed lines after an invalidate", mixed_miss_rate);
    if (short_rate > expand_rate) begin
      expand_rate = short_rate;
    end
    if (short_miss_rate > miss_rate) begin
      miss_rate = short_miss_rate;
    end
    reads_before = table_reads;
    check_expand();
    $display("phase 3: %0.2f cycles per expand tile from the cache, %0d errors", expand_rate, errors);
    for (int t = 0; t < 8; t++) begin
      send_expand(6 * (1 + t), 6 * (500 + t), read_table(6 * (1 + t)), 3'd0);
      for (int l = 0; l < 32; l++) begin
        source_line[6 * (1 + t) * 32 + l] = source_line[(1000 + t) * 32 + l];
      end
    end
    drain_slice("phase 3 mixed");
    check_expand();
    for (int t = 0; t < 8; t++) begin
      make_tile(6 * (600 + t), (t == 5) ? 4 : 3);
      store_packed(6 * (600 + t), 8'hFF);
      send_expand(6 * (600 + t), 6 * (610 + t), read_table(6 * (600 + t)), 3'd0);
    end
    drain_slice("phase 3 zero tails");
    check_expand();
    $display("phase 3: mixed tiles expanded, worst line latency %0d cycles, %0d errors", latency_worst, errors);

    // Compress of T, then expand of T with slow write responses
    $display("phase 4: compress then expand of one tile");
    read_latency = 30;
    write_latency = 200;
    for (int t = 0; t < 4; t++) begin
      make_tile(6 * (700 + t), 0);
      store_packed(6 * (700 + t), 8'hFF);
      make_tile(3000 + t, 0);
      write_source(3000 + t);
      send_compress(3000 + t, 6 * (700 + t), 8'hFF, 0);
      pack_tile(3000 + t, 8'hFF);
      for (int l = 0; l < 32; l++) begin
        source_line[6 * (700 + t) * 32 + l] = source_line[(3000 + t) * 32 + l];
      end
      send_expand(6 * (700 + t), 6 * (800 + t), pack_codes, 3'd0);
    end
    drain_slice("phase 4");
    check_compress();
    check_expand();
    $display("phase 4: %0d errors", errors);

    // Illegal code
    $display("phase 5: illegal code");
    write_latency = 20;
    begin
      logic [127:0] codes;
      int accesses_before;
      codes = '0;
      codes[4*7 +: 4] = 4'd9;
      write_table(6 * 900, codes);
      send_invalidate();
      accesses_before = ar_count + aw_count;
      touched_tile.delete();
      send_expand(6 * 900, 6 * 901, codes, 3'd1);
      drain_slice("phase 5");
      if (touched_tile.exists(6 * 900) || touched_tile.exists(6 * 901)) begin
        fail("illegal tile made a data access");
      end
      if (ar_count + aw_count != accesses_before + 1) begin
        fail($sformatf("illegal tile made %0d accesses, expected the table read only", ar_count + aw_count - accesses_before));
      end
    end
    $display("phase 5: %0d errors", errors);

    // Error responses
    $display("phase 6: error responses");
    make_tile(4000, 0);
    write_source(4000);
    read_error_tile[4000] = 1;
    send_compress(4000, 6 * 950, 8'hFF, 1);
    make_tile(4001, 0);
    for (int l = 0; l < 32; l++) begin
      source_line[6 * 951 * 32 + l] = source_line[4001 * 32 + l];
    end
    store_packed(6 * 951, 8'hFF);
    write_error_tile[6 * 952] = 1;
    send_expand(6 * 951, 6 * 952, read_table(6 * 951), 3'd3);
    drain_slice("phase 6");
    $display("phase 6: %0d errors", errors);

    // Stalls on both data channels
    $display("phase 7: compress and expand under read gaps and write stalls");
    read_latency = 40;
    write_latency = 40;
    read_gap_percent = 20;
    write_stall_percent = 30;
    for (int t = 0; t < 8; t++) begin
      make_tile(5000 + t, (t % 2 == 0) ? 1 : 0);
      write_source(5000 + t);
      fill_tile(6 * (1000 + t), 8'hA5);
      send_compress(5000 + t, 6 * (1000 + t), 8'hFF, 0);
    end
    drain_slice("phase 7 compress");
    check_compress();
    for (int t = 0; t < 8; t++) begin
      send_expand(6 * (1000 + t), 6 * (1100 + t), read_table(6 * (1000 + t)), 3'd0);
      for (int l = 0; l < 32; l++) begin
        source_line[6 * (1000 + t) * 32 + l] = source_line[(5000 + t) * 32 + l];
      end
    end
    expand_source.delete();
    drain_slice("phase 7 expand");
    check_expand();
    $display("phase 7: %0d errors", errors);

    // Failed table read
    $display("phase 8: failed table read");
    read_gap_percent = 0;
    write_stall_percent = 0;
    begin
      longint tile;
      int reads;
      tile = 6 * 5000;
      make_tile(tile, 0);
      store_packed(tile, 8'hFF);
      read_error_tile[(TABLE_BASE + 16 * tile) >> 12] = 1;
      touched_tile.delete();
      reads = table_reads;
      send_expand(tile, 6 * 5001, read_table(tile), 3'd2);
      expand_tile.delete();
      drain_slice("phase 8");
      if (touched_tile.exists(tile) || touched_tile.exists(6 * 5001)) begin
        fail("tile with a failed table read made a data access");
      end
      if (table_reads != reads + 1) begin
        fail($sformatf("failed table read made %0d table reads", table_reads - reads));
      end
    end
    $display("phase 8: %0d errors", errors);

    // Miss while a table write is outstanding
    $display("phase 9: miss behind a table write");
    write_latency = 150;
    make_tile(4100, 0);
    write_source(4100);
    fill_tile(6 * 5100, 8'hA5);
    send_compress(4100, 6 * 5100, 8'hFF, 0);
    while (table_writes_open == 0) begin
      @(posedge clk);
    end
    make_tile(6 * 5102, 0);
    store_packed(6 * 5102, 8'hFF);
    send_expand(6 * 5102, 6 * 5103, read_table(6 * 5102), 3'd0);
    drain_slice("phase 9 miss");
    check_compress();
    check_expand();
    write_latency = 20;
    $display("phase 9: %0d errors", errors);

    // Entries that share a slot or a sector
    $display("phase 10: cache slots and sectors");
    begin
      longint slot_a;
      longint slot_b;
      longint slot_c;
      longint slot_d;
      longint order [7];
      int misses [7];
      int reads;
      // Local indices: a and b share an entry, c shares a's sector, d has c's tag in a's entry
      slot_a = 6 * 6000;
      slot_b = 6 * (6000 + 256);
      slot_c = 6 * (6000 + 512 + 1);
      slot_d = 6 * (6000 + 512);
      order = '{slot_a, slot_a, slot_b, slot_a, slot_c, slot_d, slot_a};
      misses = '{1, 0, 1, 1, 1, 1, 1};
      make_tile(slot_a, 0);
      store_packed(slot_a, 8'hFF);
      make_tile(slot_b, 0);
      store_packed(slot_b, 8'hFF);
      make_tile(slot_c, 0);
      store_packed(slot_c, 8'hFF);
      make_tile(slot_d, 0);
      store_packed(slot_d, 8'hFF);
      for (int step = 0; step < 7; step++) begin
        reads = table_reads;
        send_expand(order[step], 6 * (6100 + step), read_table(order[step]), 3'd0);
        drain_slice("phase 10");
        check_expand();
        if (table_reads - reads != misses[step]) begin
          fail($sformatf("cache step %0d made %0d table reads, expected %0d", step, table_reads - reads, misses[step]));
        end
      end
    end
    $display("phase 10: %0d errors", errors);

    // Compress and expand tiles in turn
    $display("phase 11: compress and expand in turn");
    read_latency = 100;
    write_latency = 100;
    for (int t = 0; t < 12; t++) begin
      make_tile(6 * (7200 + t), 1);
      store_packed(6 * (7200 + t), 8'hFF);
      send_expand(6 * (7200 + t), 6 * (7300 + t), read_table(6 * (7200 + t)), 3'd0);
    end
    drain_slice("phase 11 cache fill");
    for (int t = 0; t < 12; t++) begin
      make_tile(7000 + t, 1);
      write_source(7000 + t);
      fill_tile(6 * (7100 + t), 8'hA5);
      send_compress(7000 + t, 6 * (7100 + t), 8'hFF, 0);
      send_expand(6 * (7200 + t), 6 * (7400 + t), read_table(6 * (7200 + t)), 3'd0);
    end
    drain_slice("phase 11");
    turn_rate = rate(16) * 2.0;
    check_compress();
    check_expand();
    read_jitter = 40;
    send_invalidate();
    for (int t = 0; t < 24; t++) begin
      make_tile(7500 + t, 0);
      write_source(7500 + t);
      fill_tile(6 * (7600 + t), 8'hA5);
      send_compress(7500 + t, 6 * (7600 + t), 8'hFF, 0);
      make_tile(6 * (7700 + t), 0);
      store_packed(6 * (7700 + t), 8'hFF);
      send_expand(6 * (7700 + t), 6 * (7800 + t), read_table(6 * (7700 + t)), 3'd0);
    end
    drain_slice("phase 11 with misses");
    check_compress();
    check_expand();
    read_jitter = 0;
    $display("phase 11: %0.2f cycles per compress and expand pair, %0d errors", turn_rate, errors);

    // Cache hit captured at every offset from a compress done report
    $display("phase 12: lookups against done reports");
    read_latency = 20;
    write_latency = 20;
    make_tile(6 * 9000, 0);
    store_packed(6 * 9000, 8'hFF);
    send_expand(6 * 9000, 6 * 9001, read_table(6 * 9000), 3'd0);
    drain_slice("phase 12 fill");
    check_expand();
    for (int offset = 1; offset < 11; offset++) begin
      make_tile(9100 + offset, 1);
      write_source(9100 + offset);
      fill_tile(6 * (9200 + offset), 8'hA5);
      send_compress(9100 + offset, 6 * (9200 + offset), 8'hFF, 0);
      while (dut.u_tile_ctrl.done_countdown != 4'(offset)) begin
        @(posedge clk);
      end
      send_expand(6 * 9000, 6 * (9300 + offset), read_table(6 * 9000), 3'd0);
      drain_slice("phase 12");
      check_compress();
      check_expand();
    end
    $display("phase 12: %0d errors", errors);

    // Core reset in the middle of traffic
    $display("phase 13: core reset in mid-traffic");
    for (int t = 0; t < 6; t++) begin
      make_tile(8000 + t, 1);
      write_source(8000 + t);
      send_compress(8000 + t, 6 * (8100 + t), 8'hFF, 0);
    end
    repeat (300) @(posedge clk);
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    command_queue.delete();
    report_queue.delete();
    compress_tile.delete();
    expand_tile.delete();
    rst_n = 1'b1;
    for (int t = 0; t < 4; t++) begin
      make_tile(8200 + t, 0);
      write_source(8200 + t);
      fill_tile(6 * (8300 + t), 8'hA5);
      send_compress(8200 + t, 6 * (8300 + t), 8'hFF, 0);
    end
    drain_slice("phase 13");
    check_compress();
    $display("phase 13: %0d errors", errors);

    $display("rates: compress %0.2f, incompressible %0.2f, expand %0.2f, after an invalidate %0.2f and %0.2f of mixed lines, cycles per tile",
             compress_rate, incompressible_rate, expand_rate, miss_rate, mixed_miss_rate);
    if (compress_rate > 64.1) begin
      fail($sformatf("compress run at %0.2f cycles per tile, above 64", compress_rate));
    end
    if (incompressible_rate > 65.1) begin
      fail($sformatf("incompressible run at %0.2f cycles per tile, above 65", incompressible_rate));
    end
    if (expand_rate > 64.1) begin
      fail($sformatf("expand run at %0.2f cycles per tile, above 64", expand_rate));
    end
    if (mixed_miss_rate > 65.1) begin
      fail($sformatf("expand of mixed lines after an invalidate at %0.2f cycles per tile, above 65", mixed_miss_rate));
    end
    if (miss_rate > 65.1) begin
      fail($sformatf("expand after an invalidate at %0.2f cycles per tile, above 65", miss_rate));
    end
    if (errors == 0) begin
      $display("PASS ce_slice_tb: %0d tiles reported, %0d cycles", reports, cycle);
    end else begin
      $display("FAIL ce_slice_tb: %0d errors", errors);
      $fatal(1, "ce_slice_tb failed");
    end
    $finish;
  end

endmodule
