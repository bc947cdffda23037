// Fill expander unit testbench

module fill_expander_tb;

  localparam int MAX_TILES = 2048;
  localparam longint WATCHDOG = 3000;
  localparam int STREAM_BYTES = 4160;

  typedef logic [1023:0] line_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tile_valid = 1'b0;
  logic         tile_ready;
  logic [127:0] tile_codes = '0;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [511:0] beat_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [511:0] out_data;
  logic         out_last;

  fill_expander dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile_codes (tile_codes),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last)
  );

  always #5 clk = ~clk;

  // Tiles of the whole run
  logic [127:0] code_word [MAX_TILES];
  logic [511:0] packed_beat [MAX_TILES][64];
  logic [511:0] expect_beat [MAX_TILES][64];
  int           packed_count [MAX_TILES];
  int           line_code [MAX_TILES][32];
  int           line_end [MAX_TILES][32];
  longint       accept_at [MAX_TILES];
  longint       done_at [MAX_TILES];
  longint       taken_at [MAX_TILES][32];
  longint       shown_at [MAX_TILES][32];

  logic [7:0]   stream [STREAM_BYTES];

  // Run state
  longint       cycle = 0;
  int           tiles_built = 0;
  int           phase_end = 0;
  int           tile_next = 0;
  int           beat_tile = 0;
  int           beat_index = 0;
  int           out_tile = 0;
  int           out_beat = 0;
  bit           out_shown = 1'b0;
  int           tile_gap = 0;
  int           beat_gap = 0;
  bit           full_rate = 1'b0;
  int           out_ready_percent = 100;
  int           beat_gap_percent = 0;
  int           tile_gap_percent = 0;
  int           tile_gap_longest = 0;
  longint       last_stall = -1000;
  longint       last_progress = 0;
  longint       phase_first_out = -1;
  longint       phase_last_out = -1;
  int           errors = 0;
  int           lines_checked = 0;
  int           lines_skipped = 0;
  int           worst_free_latency = 0;
  int           worst_latency = 0;
  int           least_margin = 1000;
  int           code_count [9];

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $fatal(1, "fill_expander_tb FAIL: too many errors");
    end
  endtask

  // Encoding tables
  function automatic int encoded_bytes(input int code);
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
      2, 4, 7: return 8;
      3, 6: return 4;
      5: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int delta_bytes(input int code);
    case (code)
      2, 3, 5: return 1;
      4, 6: return 2;
      7: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic logic [63:0] size_mask(input int bytes);
    return (bytes >= 8) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << (8 * bytes)) - 64'd1);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] word_of(input line_t line, input int size, input int index);
    logic [63:0] value;
    value = '0;
    for (int b = 0; b < size; b++) begin
      value[8*b +: 8] = line[8*(size*index+b) +: 8];
    end
    return value;
  endfunction

  // Reference encoder
  function automatic bit line_fits(input line_t line, input int code);
    logic [63:0] low;
    logic [63:0] word;
    int size;
    int count;
    if (code == 0) begin
      return line == '0;
    end
    if (code == 8) begin
      return 1'b1;
    end
    if (code == 1) begin
      for (int i = 1; i < 16; i++) begin
        if (word_of(line, 8, i) != word_of(line, 8, 0)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    end
    size = base_bytes(code);
    count = 128 / size;
    low = word_of(line, size, 0);
    for (int i = 1; i < count; i++) begin
      word = word_of(line, size, i);
      if (word < low) begin
        low = word;
      end
    end
    for (int i = 0; i < count; i++) begin
      word = word_of(line, size, i) - low;
      if ((word & ~size_mask(delta_bytes(code))) != 64'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int choose_code(input line_t line, input logic [7:0] enable);
    for (int code = 0; code < 8; code++) begin
      if (enable[code] && line_fits(line, code)) begin
        return code;
      end
    end
    return 8;
  endfunction

  task automatic encode_line(input line_t line, input int code, input int at);
    logic [63:0] low;
    logic [63:0] word;
    int size;
    int step;
    int count;
    case (code)
      0: begin
      end
      1: begin
        for (int b = 0; b < 8; b++) begin
          stream[at+b] = line[8*b +: 8];
        end
      end
      8: begin
        for (int b = 0; b < 128; b++) begin
          stream[at+b] = line[8*b +: 8];
        end
      end
      default: begin
        size = base_bytes(code);
        step = delta_bytes(code);
        count = 128 / size;
        low = word_of(line, size, 0);
        for (int i = 1; i < count; i++) begin
          word = word_of(line, size, i);
          if (word < low) begin
            low = word;
          end
        end
        for (int b = 0; b < size; b++) begin
          stream[at+b] = low[8*b +: 8];
        end
        for (int i = 0; i < count; i++) begin
          word = word_of(line, size, i) - low;
          for (int b = 0; b < step; b++) begin
            stream[at+size+step*i+b] = word[8*b +: 8];
          end
        end
      end
    endcase
  endtask

  // Reference decoder, words wrap within their size
  function automatic line_t decode_line(input int at, input int code);
    line_t line;
    logic [63:0] base;
    logic [63:0] delta;
    logic [63:0] word;
    int size;
    int step;
    line = '0;
    case (code)
      0: begin
      end
      1: begin
        for (int b = 0; b < 128; b++) begin
          line[8*b +: 8] = stream[at+b%8];
        end
      end
      8: begin
        for (int b = 0; b < 128; b++) begin
          line[8*b +: 8] = stream[at+b];
        end
      end
      default: begin
        size = base_bytes(code);
        step = delta_bytes(code);
        base = '0;
        for (int b = 0; b < size; b++) begin
          base[8*b +: 8] = stream[at+b];
        end
        for (int i = 0; i < 128 / size; i++) begin
          delta = '0;
          for (int b = 0; b < step; b++) begin
            delta[8*b +: 8] = stream[at+size+step*i+b];
          end
          word = (base + delta) & size_mask(size);
          for (int b = 0; b < size; b++) begin
            line[8*(size*i+b) +: 8] = word[8*b +: 8];
          end
        end
      end
    endcase
    return line;
  endfunction

  // Line that fits a given code
  function automatic line_t make_line(input int code);
    line_t line;
    logic [63:0] word_limit;
    logic [63:0] delta_limit;
    logic [63:0] base;
    logic [63:0] delta;
    logic [63:0] word;
    int size;
    int count;
    int zero_at;
    line = '0;
    case (code)
      0: begin
      end
      1: begin
        base = random_word();
        for (int i = 0; i < 16; i++) begin
          line[64*i +: 64] = base;
        end
      end
      8: begin
        for (int i = 0; i < 32; i++) begin
          line[32*i +: 32] = $urandom;
        end
      end
      default: begin
        size = base_bytes(code);
        count = 128 / size;
        word_limit = size_mask(size);
        delta_limit = size_mask(delta_bytes(code));
        base = random_word() & word_limit;
        // Push the base's low bytes near a carry now and then
        if ($urandom_range(3) == 0) begin
          base = (base & ~delta_limit) | (delta_limit - 64'($urandom_range(15)));
        end
        if (word_limit - base < delta_limit) begin
          base = word_limit - delta_limit - 64'($urandom_range(255));
        end
        zero_at = $urandom_range(count - 1);
        for (int i = 0; i < count; i++) begin
          delta = random_word() & delta_limit;
          if ($urandom_range(7) == 0) begin
            delta = delta_limit;
          end
          if (i == zero_at) begin
            delta = 64'd0;
          end
          word = base + delta;
          for (int b = 0; b < size; b++) begin
            line[8*(size*i+b) +: 8] = word[8*b +: 8];
          end
        end
      end
    endcase
    return line;
  endfunction

  // Line code for each kind of tile
  function automatic int pick_target(input int kind, input int line);
    int roll;
    roll = $urandom_range(99);
    case (kind)
      1: return 0;
      2: return 8;
      3: return (roll < 70) ? 1 : ((roll < 85) ? 0 : 2);
      4: return (line == 0) ? $urandom_range(1, 7) : 8;
      5: return $urandom_range(5, 8);
      6: return (roll < 80) ? 0 : $urandom_range(8);
      7: return (line < 16) ? 1 : 8;
      8: return (line % 2 == 0) ? 1 : 8;
      9: return $urandom_range(1, 4);
      default: return $urandom_range(8);
    endcase
  endfunction

  // Reference packer
  // Kind 10 packs random bytes under random codes, whose words can wrap,
  // and is checked against the decoder alone.
  task automatic build_tile(input int kind);
    line_t line;
    logic [7:0] enable;
    int t;
    int code;
    int at;
    int start;
    int beats;
    t = tiles_built;
    enable = 8'hFF;
    if ((kind == 0) && ($urandom_range(3) == 0)) begin
      enable = 8'($urandom);
    end
    at = 0;
    code_word[t] = '0;
    // Start from junk, so bytes past the packed length are random
    for (int b = 0; b < STREAM_BYTES; b++) begin
      stream[b] = 8'($urandom);
    end
    for (int j = 0; j < 32; j++) begin
      start = at;
      if (kind == 10) begin
        code = $urandom_range(8);
        line = decode_line(start, code);
      end else begin
        line = make_line(pick_target(kind, j));
        code = choose_code(line, enable);
        encode_line(line, code, start);
        if (decode_line(start, code) != line) begin
          fail($sformatf("testbench encoder and decoder differ on code %0d", code));
        end
      end
      code_count[code]++;
      code_word[t][4*j +: 4] = 4'(code);
      line_code[t][j] = code;
      at += encoded_bytes(code);
      line_end[t][j] = (code == 0) ? -1 : (at - 1) / 64;
      expect_beat[t][2*j] = line[511:0];
      expect_beat[t][2*j+1] = line[1023:512];
      taken_at[t][j] = -1;
      shown_at[t][j] = -1;
    end
    beats = (at + 63) / 64;
    for (int k = 0; k < beats; k++) begin
      for (int b = 0; b < 64; b++) begin
        packed_beat[t][k][8*b +: 8] = stream[64*k+b];
      end
    end
    packed_count[t] = beats;
    accept_at[t] = -1;
    done_at[t] = -1;
    tiles_built++;
  endtask

  // Latency rule for one line
  task automatic check_latency(input int t, input int j);
    longint bound;
    longint since;
    longint shown;
    shown = shown_at[t][j];
    if (line_code[t][j] != 0) begin
      if (taken_at[t][j] < 0) begin
        fail($sformatf("tile %0d line %0d written before its last beat was taken", t, j));
        return;
      end
      bound = taken_at[t][j] + 4;
      since = taken_at[t][j];
      if (j > 0) begin
        if (shown_at[t][j-1] + 2 > bound) begin
          bound = shown_at[t][j-1] + 2;
        end
        if (shown_at[t][j-1] < since) begin
          since = shown_at[t][j-1];
        end
      end
    end else if (j > 0) begin
      bound = shown_at[t][j-1] + 2;
      since = shown_at[t][j-1];
    end else begin
      since = accept_at[t];
      if ((t > 0) && (done_at[t-1] > since)) begin
        since = done_at[t-1];
      end
      bound = since + 4;
    end
    if (last_stall >= since - 4) begin
      lines_skipped++;
      return;
    end
    lines_checked++;
    if (shown > bound) begin
      fail($sformatf("tile %0d line %0d code %0d first beat at %0d, bound %0d", t, j, line_code[t][j], shown, bound));
    end
    if (int'(bound - shown) < least_margin) begin
      least_margin = int'(bound - shown);
    end
    if (line_code[t][j] != 0) begin
      if (int'(shown - taken_at[t][j]) > worst_latency) begin
        worst_latency = int'(shown - taken_at[t][j]);
      end
      if (((j == 0) || (shown > shown_at[t][j-1] + 2)) && (int'(shown - taken_at[t][j]) > worst_free_latency)) begin
        worst_free_latency = int'(shown - taken_at[t][j]);
      end
    end
  endtask

  // Drivers and monitor
  always @(posedge clk) begin
    if (rst_n) begin
      // Check the control outputs are known
      if ($isunknown({tile_ready, beat_ready, out_valid, out_last})) begin
        fail("unknown value on tile_ready, beat_ready, out_valid or out_last");
      end

      // Tile codes
      if (tile_valid && tile_ready) begin
        accept_at[tile_next] = cycle;
        tile_next++;
        tile_gap = (($urandom_range(99) < tile_gap_percent) ? $urandom_range(tile_gap_longest) : 0);
      end
      if (tile_gap > 0) begin
        tile_gap--;
        tile_valid <= 1'b0;
      end else if (tile_next < phase_end) begin
        tile_valid <= 1'b1;
        tile_codes <= code_word[tile_next];
      end else begin
        tile_valid <= 1'b0;
      end

      // Read beats
      if (beat_valid && beat_ready) begin
        for (int j = 0; j < 32; j++) begin
          if (line_end[beat_tile][j] == beat_index) begin
            taken_at[beat_tile][j] = cycle;
          end
        end
        beat_index++;
        if (beat_index == packed_count[beat_tile]) begin
          beat_tile++;
          beat_index = 0;
        end
        if ($urandom_range(99) < beat_gap_percent) begin
          beat_gap = $urandom_range(1, 3);
        end
      end
      while ((beat_tile < tile_next) && (packed_count[beat_tile] == 0)) begin
        beat_tile++;
      end
      if (beat_gap > 0) begin
        beat_gap--;
        beat_valid <= 1'b0;
      end else if (beat_tile < tile_next) begin
        beat_valid <= 1'b1;
        beat_data <= packed_beat[beat_tile][beat_index];
      end else begin
        beat_valid <= 1'b0;
      end

      // Write beats
      if (!out_ready) begin
        last_stall = cycle;
      end
      if (full_rate && !out_valid && (phase_first_out >= 0) && (out_tile < phase_end)) begin
        fail($sformatf("no write beat at full rate before tile %0d beat %0d", out_tile, out_beat));
      end
      if (out_valid) begin
        if (out_tile >= tile_next) begin
          fail($sformatf("output beat with no tile accepted (tile %0d)", out_tile));
        end else begin
          if (!out_shown) begin
            out_shown = 1'b1;
            if (out_beat % 2 == 0) begin
              shown_at[out_tile][out_beat/2] = cycle;
              check_latency(out_tile, out_beat / 2);
            end
          end
          if (out_data !== expect_beat[out_tile][out_beat]) begin
            fail($sformatf("tile %0d beat %0d (line %0d code %0d) data mismatch", out_tile, out_beat, out_beat / 2, line_code[out_tile][out_beat/2]));
          end
          if (out_last !== (out_beat == 63)) begin
            fail($sformatf("tile %0d beat %0d out_last is %b", out_tile, out_beat, out_last));
          end
        end
        if (out_ready) begin
          if (phase_first_out < 0) begin
            phase_first_out = cycle;
          end
          phase_last_out = cycle;
          last_progress = cycle;
          out_shown = 1'b0;
          out_beat++;
          if (out_beat == 64) begin
            done_at[out_tile] = cycle;
            out_tile++;
            out_beat = 0;
          end
        end
      end
      out_ready <= ($urandom_range(99) < out_ready_percent);

      if ((out_tile < phase_end) && (cycle - last_progress > WATCHDOG)) begin
        $fatal(1, "fill_expander_tb FAIL: watchdog, no write beat for %0d cycles (tile %0d beat %0d)", WATCHDOG, out_tile, out_beat);
      end
    end
    cycle++;
  end

  // Test phases
  task automatic run_phase(input string name, input int count, input logic [15:0] kinds, input bit steady,
                           input int ready_percent, input int beat_percent, input int tile_percent, input int tile_longest);
    int kind_list [16];
    int kind_count;
    int errors_before;
    longint start;
    kind_count = 0;
    for (int k = 0; k < 16; k++) begin
      if (kinds[k]) begin
        kind_list[kind_count] = k;
        kind_count++;
      end
    end
    errors_before = errors;
    for (int i = 0; i < count; i++) begin
      build_tile(kind_list[$urandom_range(kind_count - 1)]);
    end
    full_rate = steady;
    out_ready_percent = ready_percent;
    beat_gap_percent = beat_percent;
    tile_gap_percent = tile_percent;
    tile_gap_longest = tile_longest;
    phase_first_out = -1;
    start = cycle;
    last_progress = cycle;
    phase_end = tiles_built;
    while (out_tile < phase_end) begin
      @(posedge clk);
    end
    full_rate = 1'b0;
    if (steady && (phase_last_out - phase_first_out + 1 != 64 * count)) begin
      fail($sformatf("%s: %0d write beats took %0d cycles", name, 64 * count, phase_last_out - phase_first_out + 1));
    end
    $display("phase %s: %0d tiles, %0d cycles%s, %0d errors", name, count, cycle - start,
             steady ? $sformatf(", %0d beats in %0d cycles", 64 * count, phase_last_out - phase_first_out + 1) : "",
             errors - errors_before);
    out_ready_percent = 100;
    repeat (8) @(posedge clk);
  endtask

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int c = 0; c < 9; c++) begin
      code_count[c] = 0;
    end
    out_ready_percent = 100;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    run_phase("mixed", 300, 16'h0001, 1'b1, 100, 0, 0, 0);
    run_phase("zero and raw", 150, 16'h0047, 1'b1, 100, 0, 0, 0);
    run_phase("short lines", 150, 16'h0288, 1'b1, 100, 0, 0, 0);
    run_phase("three-beat lines", 150, 16'h0130, 1'b1, 100, 0, 0, 0);
    run_phase("random streams", 100, 16'h0400, 1'b1, 100, 0, 0, 0);
    run_phase("back-pressure", 400, 16'h07FF, 1'b0, 60, 20, 20, 40);
    run_phase("idle gaps", 100, 16'h07FF, 1'b0, 100, 10, 60, 120);

    $display("codes used: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d", code_count[0], code_count[1],
             code_count[2], code_count[3], code_count[4], code_count[5], code_count[6], code_count[7], code_count[8]);
    $display("latency: %0d lines checked, %0d skipped after a stall, least margin %0d, worst w-r %0d unchained, %0d chained",
             lines_checked, lines_skipped, least_margin, worst_free_latency, worst_latency);
    if (errors != 0) begin
      $fatal(1, "fill_expander_tb FAIL: %0d errors", errors);
    end
    $display("fill_expander_tb PASS: %0d tiles, %0d write beats checked", tiles_built, 64 * tiles_built);
    $finish;
  end

endmodule
