// Compress path testbench

module compress_path_tb;

  import ce_pkg::*;

  // Fixed latencies, in cycles from the beat on the port to the output
  localparam int FIRST_STORE_LATENCY = 9;
  localparam int DONE_LATENCY        = 11;

  localparam int RANDOM_TILES = 300;
  localparam int MAX_TILES    = 320;
  localparam int WATCHDOG     = 100000;
  localparam int MAX_ERRORS   = 10;

  localparam int LINE_SIZE   [9] = '{0, 8, 24, 36, 40, 66, 68, 72, 128};
  localparam int SECOND_SIZE [9] = '{0, 0, 8, 16, 16, 32, 32, 32, 64};

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_first;
  logic [7:0]   enc_mask;
  logic         beat_buffer;
  logic         store_valid;
  logic         store_buffer;
  logic [5:0]   store_word;
  logic [511:0] store_data;
  logic         tile_done;
  logic         tile_done_buffer;
  logic [127:0] tile_codes;
  logic [12:0]  tile_length;
  logic [6:0]   tile_beats;

  compress_path #(
    .LANES (16)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .enc_mask         (enc_mask),
    .beat_buffer      (beat_buffer),
    .store_valid      (store_valid),
    .store_buffer     (store_buffer),
    .store_word       (store_word),
    .store_data       (store_data),
    .tile_done        (tile_done),
    .tile_done_buffer (tile_done_buffer),
    .tile_codes       (tile_codes),
    .tile_length      (tile_length),
    .tile_beats       (tile_beats)
  );

  // Count errors and stop after a few
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("FAIL: compress_path_tb stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  // Random helpers
  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // Encode one line as the specification describes it
  function automatic void encode_line(input logic [1023:0] line, input logic [7:0] mask,
                                      output int code, output logic [1023:0] bytes);
    logic [63:0] min8;
    logic [31:0] min4;
    logic [15:0] min2;
    logic [63:0] word8;
    logic [31:0] word4;
    logic [15:0] word2;
    logic [63:0] delta;
    bit          fits [9];
    int          place;

    min8 = '1;
    min4 = '1;
    min2 = '1;
    for (int j = 0; j < 16; j++) begin
      word8 = line[64*j +: 64];
      if (word8 < min8) min8 = word8;
    end
    for (int j = 0; j < 32; j++) begin
      word4 = line[32*j +: 32];
      if (word4 < min4) min4 = word4;
    end
    for (int j = 0; j < 64; j++) begin
      word2 = line[16*j +: 16];
      if (word2 < min2) min2 = word2;
    end

    fits[0] = line == '0;
    fits[1] = 1'b1;
    for (int k = 2; k < 9; k++) fits[k] = 1'b1;
    for (int j = 0; j < 16; j++) begin
      word8 = line[64*j +: 64];
      delta = word8 - min8;
      if (word8 != line[63:0]) fits[1] = 1'b0;
      if (delta >= 64'h100) fits[2] = 1'b0;
      if (delta >= 64'h10000) fits[4] = 1'b0;
      if (delta >= 64'h100000000) fits[7] = 1'b0;
    end
    for (int j = 0; j < 32; j++) begin
      word4 = line[32*j +: 32];
      delta = {32'd0, word4 - min4};
      if (delta >= 64'h100) fits[3] = 1'b0;
      if (delta >= 64'h10000) fits[6] = 1'b0;
    end
    for (int j = 0; j < 64; j++) begin
      word2 = line[16*j +: 16];
      delta = {48'd0, word2 - min2};
      if (delta >= 64'h100) fits[5] = 1'b0;
    end

    code = 8;
    for (int k = 7; k >= 0; k--) begin
      if (fits[k] && mask[k]) code = k;
    end

    bytes = '0;
    place = 0;
    case (code)
      1: begin
        bytes[63:0] = line[63:0];
      end
      2, 4, 7: begin
        bytes[63:0] = min8;
        place = 8;
        for (int j = 0; j < 16; j++) begin
          delta = line[64*j +: 64] - min8;
          for (int b = 0; b < (code == 2 ? 1 : code == 4 ? 2 : 4); b++) begin
            bytes[8*place +: 8] = delta[8*b +: 8];
            place++;
          end
        end
      end
      3, 6: begin
        bytes[31:0] = min4;
        place = 4;
        for (int j = 0; j < 32; j++) begin
          delta = {32'd0, line[32*j +: 32] - min4};
          for (int b = 0; b < (code == 3 ? 1 : 2); b++) begin
            bytes[8*place +: 8] = delta[8*b +: 8];
            place++;
          end
        end
      end
      5: begin
        bytes[15:0] = min2;
        place = 2;
        for (int j = 0; j < 64; j++) begin
          delta = {48'd0, line[16*j +: 16] - min2};
          bytes[8*place +: 8] = delta[7:0];
          place++;
        end
      end
      8: begin
        bytes = line;
      end
      default: begin
      end
    endcase
  endfunction

  // Make a line that aims at one code
  function automatic logic [1023:0] make_line(input int kind);
    logic [1023:0] line;
    logic [63:0]   base;
    int            width;
    int            range_bits;
    int            words;

    line = '0;
    case (kind)
      0: begin
        return line;
      end
      1: begin
        base = random64();
        for (int j = 0; j < 16; j++) line[64*j +: 64] = base;
        return line;
      end
      8: begin
        for (int j = 0; j < 32; j++) line[32*j +: 32] = $urandom();
        return line;
      end
      2: begin width = 64; range_bits = 8;  end
      3: begin width = 32; range_bits = 8;  end
      4: begin width = 64; range_bits = 16; end
      5: begin width = 16; range_bits = 8;  end
      6: begin width = 32; range_bits = 16; end
      default: begin width = 64; range_bits = 32; end
    endcase

    // Spread words over the delta range above a base with room for it
    words = 1024 / width;
    base = random64();
    if (width < 64) base = base & ((64'd1 << width) - 1);
    base = base >> 1;
    for (int j = 0; j < words; j++) begin
      logic [63:0] value;

      value = random64() & ((64'd1 << range_bits) - 1);
      case ($urandom_range(7))
        0: value = 64'd0;
        1: value = (64'd1 << range_bits) - 1;
        default: begin
        end
      endcase
      value = base + value;
      for (int b = 0; b < width; b++) line[width*j + b] = value[b];
    end

    // Push one word just past the range now and then
    if ($urandom_range(9) == 0) begin
      logic [63:0] value;
      int          j;

      j = $urandom_range(words - 1);
      value = base + (64'd1 << range_bits);
      for (int b = 0; b < width; b++) line[width*j + b] = value[b];
    end
    return line;
  endfunction

  // Expected stores and tiles
  int           exp_store_tile [$];
  bit           exp_store_buffer [$];
  int           exp_store_word [$];
  logic [511:0] exp_store_data [$];

  int           exp_tile_serial [$];
  logic [127:0] exp_tile_codes [$];
  int           exp_tile_length [$];
  int           exp_tile_beats [$];
  bit           exp_tile_buffer [$];

  int beat0_cycle  [MAX_TILES];
  int beat63_cycle [MAX_TILES];
  bit first_seen   [MAX_TILES];

  int code_count [9];
  int split_ends = 0;
  int zero_tiles = 0;
  int full_tiles = 0;

  // Pack a tile and queue what it must produce
  task automatic expect_tile(input int serial, input logic [1023:0] lines [32], input logic [7:0] mask,
                             input bit buffer);
    logic [32767:0] packed_tile;
    logic [1023:0]  bytes;
    logic [127:0]   codes;
    int             code;
    int             offset;
    int             beats;
    int             last_code;

    packed_tile = '0;
    codes = '0;
    offset = 0;
    last_code = 0;
    for (int i = 0; i < 32; i++) begin
      encode_line(lines[i], mask, code, bytes);
      codes[4*i +: 4] = 4'(code);
      code_count[code]++;
      for (int b = 0; b < LINE_SIZE[code]; b++) begin
        packed_tile[8*(offset+b) +: 8] = bytes[8*b +: 8];
      end
      last_code = code;
      offset += LINE_SIZE[code];
    end

    // Note a tile whose last beat fills a word and leaves a remainder
    if (offset % 64 != 0 && (offset - SECOND_SIZE[last_code]) / 64 != offset / 64) begin
      split_ends++;
    end

    beats = (offset + 63) / 64;
    if (offset == 0) zero_tiles++;
    if (offset == 4096) full_tiles++;

    for (int w = 0; w < beats; w++) begin
      exp_store_tile.push_back(serial);
      exp_store_buffer.push_back(buffer);
      exp_store_word.push_back(w);
      exp_store_data.push_back(packed_tile[512*w +: 512]);
    end
    exp_tile_serial.push_back(serial);
    exp_tile_codes.push_back(codes);
    exp_tile_length.push_back(offset);
    exp_tile_beats.push_back(beats);
    exp_tile_buffer.push_back(buffer);
  endtask

  // Drive idle cycles with noise on the data
  task automatic idle(input int count);
    for (int c = 0; c < count; c++) begin
      beat_valid  = 1'b0;
      beat_first  = 1'($urandom());
      beat_data   = {16{$urandom()}};
      enc_mask    = 8'($urandom());
      beat_buffer = 1'($urandom());
      @(negedge clk);
    end
  endtask

  // Drive the 64 beats of a tile with gaps of the given chance
  task automatic drive_tile(input int serial, input logic [1023:0] lines [32], input logic [7:0] mask,
                            input bit buffer, input int gap_percent);
    expect_tile(serial, lines, mask, buffer);
    for (int b = 0; b < 64; b++) begin
      if (b > 0 && $urandom_range(99) < gap_percent) begin
        idle($urandom_range(3, 1));
      end
      beat_valid  = 1'b1;
      beat_data   = lines[b/2][512*(b%2) +: 512];
      beat_first  = b == 0;
      enc_mask    = b == 0 ? mask : 8'($urandom());
      beat_buffer = b == 0 ? buffer : 1'($urandom());
      if (b == 0) beat0_cycle[serial] = cycle;
      if (b == 63) beat63_cycle[serial] = cycle;
      @(negedge clk);
    end
    beat_valid = 1'b0;
    beat_first = 1'b0;
  endtask

  // Check the outputs in every cycle
  int stores_seen = 0;
  int tiles_seen = 0;
  int least_first_store = 1 << 30;

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown(store_valid) || $isunknown(tile_done)) begin
        fail("store_valid or tile_done is unknown");
      end

      if (store_valid) begin
        if (exp_store_tile.size() == 0) begin
          fail("store with none expected");
        end else begin
          int           serial;
          bit           buffer;
          int           word;
          logic [511:0] data;

          serial = exp_store_tile.pop_front();
          buffer = exp_store_buffer.pop_front();
          word   = exp_store_word.pop_front();
          data   = exp_store_data.pop_front();
          stores_seen++;
          if (store_buffer !== buffer || store_word !== 6'(word)) begin
            fail($sformatf("tile %0d store to buffer %0d word %0d, expected buffer %0d word %0d",
                           serial, store_buffer, store_word, buffer, word));
          end
          if (store_data !== data) begin
            fail($sformatf("tile %0d word %0d data differs: got %h expected %h", serial, word, store_data, data));
          end
          if (!first_seen[serial]) begin
            first_seen[serial] = 1'b1;
            if (cycle - beat0_cycle[serial] < FIRST_STORE_LATENCY) begin
              fail($sformatf("tile %0d first store %0d cycles after beat 0", serial, cycle - beat0_cycle[serial]));
            end
            if (cycle - beat0_cycle[serial] < least_first_store) begin
              least_first_store = cycle - beat0_cycle[serial];
            end
          end
        end
      end

      if (tile_done) begin
        if (exp_tile_serial.size() == 0) begin
          fail("tile_done with no tile expected");
        end else begin
          int           serial;
          logic [127:0] codes;
          int           length;
          int           beats;
          bit           buffer;

          serial = exp_tile_serial.pop_front();
          codes  = exp_tile_codes.pop_front();
          length = exp_tile_length.pop_front();
          beats  = exp_tile_beats.pop_front();
          buffer = exp_tile_buffer.pop_front();
          tiles_seen++;
          if (tile_codes !== codes) begin
            fail($sformatf("tile %0d codes %h expected %h", serial, tile_codes, codes));
          end
          if (tile_length !== 13'(length) || tile_beats !== 7'(beats) || tile_done_buffer !== buffer) begin
            fail($sformatf("tile %0d length %0d beats %0d buffer %0d, expected %0d %0d %0d", serial,
                           tile_length, tile_beats, tile_done_buffer, length, beats, buffer));
          end
          if (cycle - beat63_cycle[serial] != DONE_LATENCY) begin
            fail($sformatf("tile %0d done %0d cycles after beat 63", serial, cycle - beat63_cycle[serial]));
          end
          if (exp_store_tile.size() != 0 && exp_store_tile[0] <= serial) begin
            fail($sformatf("tile %0d done before its last store", serial));
          end
        end
      end
    end
  end

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("FAIL: compress_path_tb watchdog after %0d cycles", WATCHDOG);
    $fatal(1, "watchdog");
  end

  // Plan each tile: the directed ones first, then random ones
  localparam int DIRECTED_TILES = 9;
  localparam int TILES          = DIRECTED_TILES + RANDOM_TILES;

  function automatic logic [7:0] pick_mask();
    case ($urandom_range(9))
      0, 1: return 8'($urandom());
      2: return 8'h00;
      3: return 8'h01 << $urandom_range(7);
      4: return ~(8'h01 << $urandom_range(7));
      default: return 8'hff;
    endcase
  endfunction

  function automatic void plan_tile(input int number, output int kinds [32], output logic [7:0] mask,
                                    output bit buffer, output int gap_percent, output int pause);
    int style;

    mask = 8'hff;
    buffer = number[0];
    gap_percent = 0;
    pause = 0;
    case (number)
      0: begin
        $display("directed: all-zero tile");
        for (int i = 0; i < 32; i++) kinds[i] = 0;
      end
      1, 2: begin
        $display("directed: incompressible tile, back to back");
        for (int i = 0; i < 32; i++) kinds[i] = 8;
      end
      3: begin
        $display("directed: tile ending in a full word and a remainder");
        for (int i = 0; i < 32; i++) kinds[i] = i == 31 ? 7 : 8;
        mask = 8'h80;
      end
      4: begin
        $display("directed: raw tile right after it");
        for (int i = 0; i < 32; i++) kinds[i] = 8;
      end
      5: begin
        $display("directed: raw and 2-byte base lines");
        for (int i = 0; i < 32; i++) kinds[i] = i % 2 == 0 ? 5 : 8;
      end
      6: begin
        $display("directed: zero lines with code 0 disabled, with gaps");
        for (int i = 0; i < 32; i++) kinds[i] = i % 2 == 0 ? 0 : 1;
        mask = 8'hfe;
        gap_percent = 20;
      end
      7, 8: begin
        $display("directed: every code in turn");
        for (int i = 0; i < 32; i++) kinds[i] = i % 9;
        mask = number == 7 ? 8'hff : 8'h00;
        gap_percent = number == 7 ? 0 : 30;
      end
      default: begin
        style = $urandom_range(9);
        for (int i = 0; i < 32; i++) begin
          case (style)
            1: kinds[i] = 0;
            2: kinds[i] = 8;
            3: kinds[i] = $urandom_range(1) == 1 ? 5 : 6;
            4: kinds[i] = 2 + $urandom_range(5);
            default: kinds[i] = $urandom_range(8);
          endcase
        end
        case ($urandom_range(3))
          0: gap_percent = 0;
          1: gap_percent = 5;
          2: gap_percent = 30;
          default: gap_percent = 70;
        endcase
        mask = pick_mask();
        buffer = 1'($urandom());
        pause = $urandom_range(1) == 1 ? 0 : $urandom_range(20, 1);
      end
    endcase
  endfunction

  // Run every tile, then drain
  logic [1023:0] lines [32];
  int            kinds [32];
  logic [7:0]    mask;
  bit            buffer;
  int            gap_percent;
  int            pause;
  int            seed;

  initial begin
    // Take the seed from the plusarg, else from the simulator
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("compress_path_tb: seed %0d", seed);
    end else begin
      seed = -1;
      $display("compress_path_tb: simulator seed");
    end

    beat_valid  = 1'b0;
    beat_first  = 1'b0;
    beat_data   = '0;
    enc_mask    = '0;
    beat_buffer = 1'b0;
    rst_n       = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    for (int number = 0; number < TILES; number++) begin
      plan_tile(number, kinds, mask, buffer, gap_percent, pause);
      for (int i = 0; i < 32; i++) lines[i] = make_line(kinds[i]);
      if (pause > 0) idle(pause);
      drive_tile(number, lines, mask, buffer, gap_percent);
      if (number >= DIRECTED_TILES && (number - DIRECTED_TILES + 1) % 50 == 0) begin
        $display("random: %0d of %0d tiles sent, %0d done, %0d stores checked", number - DIRECTED_TILES + 1,
                 RANDOM_TILES, tiles_seen, stores_seen);
      end
    end

    // Drain and report
    idle(40);
    if (exp_tile_serial.size() != 0 || exp_store_tile.size() != 0) begin
      fail($sformatf("%0d tiles and %0d stores still expected", exp_tile_serial.size(), exp_store_tile.size()));
    end
    for (int k = 0; k < 9; k++) begin
      if (code_count[k] == 0) fail($sformatf("code %0d never chosen", k));
    end
    if (split_ends == 0) fail("no tile ended with a word and a remainder");
    if (least_first_store != FIRST_STORE_LATENCY) begin
      fail($sformatf("least first-store latency %0d, expected %0d", least_first_store, FIRST_STORE_LATENCY));
    end
    $display("codes chosen: %0d %0d %0d %0d %0d %0d %0d %0d %0d", code_count[0], code_count[1], code_count[2],
             code_count[3], code_count[4], code_count[5], code_count[6], code_count[7], code_count[8]);
    $display("tiles %0d, stores %0d, all-zero %0d, full %0d, split ends %0d", tiles_seen, stores_seen,
             zero_tiles, full_tiles, split_ends);
    if (errors == 0) begin
      $display("PASS: compress_path_tb %0d tiles", tiles_seen);
    end else begin
      $display("FAIL: compress_path_tb %0d errors", errors);
      $fatal(1, "errors");
    end
    $finish;
  end

endmodule
