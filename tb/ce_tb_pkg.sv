// Testbench state and descriptor model

package ce_tb_pkg;

  import ce_ref_pkg::*;

  // Run state
  longint cycle = 0;
  real period_ns = 0.74;
  int errors = 0;

  // Messages stay out of line, so that their many callers stay small.
  class ce_log;

    static function void note(input string text);
      $display("[%t] %s", $realtime, text);
    endfunction

    static function void failure(input string text);
      errors++;
      $display("BENCH FAIL %s", text);
      $error("%s", text);
      if (errors >= 20) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

  endclass

  function automatic void note(input string text);
    ce_log::note(text);
  endfunction

  function automatic void fail(input string text);
    ce_log::failure(text);
  endfunction

  // Random streams: 0 data, 1 to 6 memory ports, 7 stream host, 8 ring host
  bit [63:0] random_state [9];

  function automatic void seed_random(input int unsigned seed);
    foreach (random_state[i])
      random_state[i] = 64'h9E3779B97F4A7C15 * (64'(seed) + 64'(i) * 64'h1000193 + 1);
  endfunction

  function automatic bit [31:0] random32(input int stream = 0);
    bit [63:0] x = random_state[stream];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state[stream] = x;
    return 32'((x * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  // Draw the halves in turn. The simulator may evaluate the operands of one expression in any
  // order, and depending on the build it evaluates both arms of a ?: operator, or of an if and
  // else that assign one variable, before it chooses. So every draw in the bench stands in a
  // statement of its own, and a conditional draw sits in an if with no else.
  function automatic bit [63:0] random64(input int stream = 0);
    bit [31:0] high = random32(stream);
    bit [31:0] low = random32(stream);
    return {high, low};
  endfunction

  // Give value with the chance given in percent, else draw from low to high
  function automatic int random_or(input int percent, input int value, input int low,
                                   input int high, input int stream = 0);
    int result = value;
    if (!chance(percent, stream))
      result = random_range(low, high, stream);
    return result;
  endfunction

  function automatic int random_range(input int low, input int high, input int stream = 0);
    if (high <= low)
      return low;
    return low + int'(random32(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent, input int stream = 0);
    if (percent >= 100)
      return 1;
    if (percent <= 0)
      return 0;
    return (random32(stream) % 100) < 32'(percent);
  endfunction

  // Served and expected memories
  bit [511:0] memory [bit [33:0]];
  bit [511:0] expected_memory [bit [33:0]];
  bit unknown_words [bit [33:0]];
  bit read_error_words [bit [33:0]];
  bit write_error_words [bit [33:0]];

  function automatic bit [511:0] memory_word(input bit which, input bit [33:0] word);
    if (which == 0)
      return memory.exists(word) ? memory[word] : '0;
    return expected_memory.exists(word) ? expected_memory[word] : '0;
  endfunction

  function automatic void set_memory_word(input bit which, input bit [33:0] word,
                                          input bit [511:0] data);
    if (which == 0)
      memory[word] = data;
    else
      expected_memory[word] = data;
  endfunction

  class ce_memory;

    static function void read_tile(input bit which, input bit [27:0] tile, output tile_t bytes);
      bytes = 0;
      for (int w = 0; w < 64; w++)
        bytes[512 * w +: 512] = memory_word(which, {tile, 6'(w)});
    endfunction

    // Write a tile's first bytes
    static function void write_tile(input bit which, input bit [27:0] tile, input tile_t bytes,
                                    input int count = 4096);
      bit [511:0] word;
      bit [511:0] mask;
      int lanes;
      for (int w = 0; w < 64 && 64 * w < count; w++) begin
        lanes = (count - 64 * w >= 64) ? 64 : count - 64 * w;
        mask = (lanes == 64) ? '1 : ((512'd1 << (8 * lanes)) - 1);
        word = memory_word(which, {tile, 6'(w)});
        word = (word & ~mask) | (bytes[512 * w +: 512] & mask);
        set_memory_word(which, {tile, 6'(w)}, word);
      end
    endfunction

    // Preload both memories
    static function void preload_tile(input bit [27:0] tile, input tile_t bytes);
      write_tile(0, tile, bytes);
      write_tile(1, tile, bytes);
    endfunction

    static function entry_t read_entry(input bit which, input bit [39:0] address);
      bit [511:0] word = memory_word(which, 34'(address >> 6));
      return word[128 * address[5:4] +: 128];
    endfunction

    static function void write_entry(input bit which, input bit [39:0] address,
                                     input entry_t entry);
      bit [511:0] word = memory_word(which, 34'(address >> 6));
      word[128 * address[5:4] +: 128] = entry;
      set_memory_word(which, 34'(address >> 6), word);
    endfunction

    static function void mark_unknown_tile(input bit [27:0] tile);
      for (int w = 0; w < 64; w++)
        unknown_words[{tile, 6'(w)}] = 1;
    endfunction

    // Compare the memories, then let unknown words take the served values.
    static function int check_memory(input string where);
      int mismatches = 0;
      bit [511:0] served;
      bit [511:0] wanted;
      bit [33:0] index;

      foreach (expected_memory[i]) begin
        index = i;
        if (unknown_words.exists(index))
          continue;
        served = memory_word(0, index);
        wanted = expected_memory[index];
        if (served != wanted) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: memory at 0x%010h differs from the model\n  served %0128h\n  model  %0128h",
                           where, {index, 6'd0}, served, wanted));
        end
      end
      foreach (memory[i]) begin
        index = i;
        if (!expected_memory.exists(index) && !unknown_words.exists(index)) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: memory at 0x%010h was written outside the model", where,
                           {index, 6'd0}));
        end
      end
      foreach (unknown_words[i]) begin
        index = i;
        expected_memory[index] = memory_word(0, index);
      end
      unknown_words.delete();
      note($sformatf("%s: memory checked, %0d words, %0d mismatches", where,
                     expected_memory.size(), mismatches));
      return mismatches;
    endfunction

  endclass

  // Memory port settings
  int read_latency [6];
  int write_latency [6];
  int aw_ready_percent [6];
  int w_ready_percent [6];
  int ar_ready_percent [6];
  int r_valid_percent [6];
  int b_valid_percent [6];
  bit reorder_ids [6];

  bit port_busy [6];
  int port_bursts [6];
  int port_table_reads [6];

  function automatic void set_ports(input int read_cycles, input int write_cycles,
                                    input int ready_percent = 100, input int valid_percent = 100);
    for (int p = 0; p < 6; p++) begin
      read_latency[p] = read_cycles;
      write_latency[p] = write_cycles;
      aw_ready_percent[p] = ready_percent;
      w_ready_percent[p] = ready_percent;
      ar_ready_percent[p] = ready_percent;
      r_valid_percent[p] = valid_percent;
      b_valid_percent[p] = valid_percent;
      reorder_ids[p] = 0;
    end
  endfunction

  // Expected work of one tile
  class tile_record;
    int serial;
    int slice;
    bit expand;
    bit [27:0] source;
    bit [27:0] destination;
    bit [39:0] table_address;
    int read_beats;
    int write_beats;
    int last_strobes;
    bit table_write;
    entry_t codes;
    bit [3:0] status;
    bit lenient;
    bit has_alternate;
    bit [39:0] alternate_address;
    bit alternate_used;

    longint start_cycle = -1;
    longint response_cycle = -1;
    bit read_seen;
    bit read_done;
    bit write_seen;
    bit write_done;
    bit write_acked;
    bit table_seen;
    bit table_acked;
    longint read_cycles [$];
  endclass

  // Expected completion of one descriptor
  class descriptor_record;
    int serial;
    descriptor_t descriptor;
    bit [3:0] status;
    int beats;
    int other_beats;
    tile_record tiles [$];
  endclass

  // Open tiles of every slice
  tile_record open_tiles [$];

  descriptor_record expected_completions [$];
  int tile_serial = 0;
  int descriptor_serial = 0;

  // Open outcomes of the next descriptor
  localparam int ANY_BEATS = -2;
  bit lenient_next = 0;
  int other_beats_next = -1;
  bit alternate_next = 0;
  bit [39:0] alternate_base = 0;

  // Modelled engine state
  bit [7:0] core_enable = 8'hFF;
  bit [39:0] core_table_base = 0;
  bit [7:0] ring_enable = 8'hFF;
  bit [39:0] ring_table_base = 0;
  int descriptors_done = 0;
  int tiles_compressed [6];
  int tiles_expanded [6];
  int good_compressed [6];
  int good_expanded [6];
  bit [2:0] error_status [6];

  // Expand latency and throughput records
  bit measuring = 0;
  typedef struct {
    int port;
    longint cycle;
  } stamp_t;
  stamp_t compress_read_stamps [$];
  stamp_t expand_write_stamps [$];
  int latency_lines = 0;
  int latency_worst = -1000;

  class ce_expect;

    static function bit tile_has_error(input bit [27:0] tile, input int first, input int count,
                                       input bit read_side);
      for (int w = first; w < first + count; w++)
        if (read_side ? read_error_words.exists({tile, 6'(w)}) : write_error_words.exists({tile, 6'(w)}))
          return 1;
      return 0;
    endfunction

    // Model a taken descriptor
    static function descriptor_record model_descriptor(input descriptor_t d);
      descriptor_record record = new();
      tile_record tile;
      tile_t source_bytes;
      tile_t image;
      tile_t lines;
      entry_t codes;
      int length;
      bit [27:0] t;
      bit [33:0] table_word;

      record.serial = descriptor_serial++;
      record.descriptor = d;
      record.status = ce_model::descriptor_rejection(d);
      record.beats = 0;
      record.other_beats = -1;
      if (record.status != 0)
        return record;

      for (int i = 0; i < int'(d.count); i++) begin
        tile = new();
        tile.serial = tile_serial++;
        tile.expand = d.opcode[0];
        tile.source = d.source + 28'(i);
        tile.destination = d.destination + 28'(i);
        t = tile.expand ? tile.source : tile.destination;
        tile.slice = int'(t % 6);
        tile.table_address = core_table_base + {8'd0, t, 4'd0};
        table_word = 34'(tile.table_address >> 6);
        tile.status = 0;

        if (!tile.expand) begin
          ce_memory::read_tile(1, tile.source, source_bytes);
          ce_model::pack_tile(source_bytes, core_enable, codes, image, length);
          tile.codes = codes;
          tile.read_beats = 64;
          tile.write_beats = ce_model::packed_beats(length);
          tile.last_strobes = length - 64 * (tile.write_beats - 1);
          tile.table_write = 1;
          if (tile_has_error(tile.source, 0, 64, 1)) begin
            tile.status = 2;
            tile.lenient = 1;
            tile.write_beats = -1;
            ce_memory::mark_unknown_tile(tile.destination);
            unknown_words[table_word] = 1;
          end else begin
            if (tile_has_error(tile.destination, 0, tile.write_beats, 0) ||
                write_error_words.exists(table_word))
              tile.status = 3;
            if (!tile_has_error(tile.destination, 0, tile.write_beats, 0))
              ce_memory::write_tile(1, tile.destination, image, length);
            if (!write_error_words.exists(table_word))
              ce_memory::write_entry(1, tile.table_address, tile.codes);
          end
        end else begin
          codes = ce_memory::read_entry(1, tile.table_address);
          tile.codes = codes;
          tile.table_write = 0;
          if (read_error_words.exists(table_word)) begin
            tile.status = 2;
            tile.lenient = 1;
            tile.read_beats = -1;
            tile.write_beats = -1;
            ce_memory::mark_unknown_tile(tile.destination);
          end else if (!unpack_tile_from(tile.source, codes, lines, length)) begin
            tile.status = 1;
            tile.read_beats = 0;
            tile.write_beats = 0;
          end else begin
            tile.read_beats = ce_model::packed_beats(length);
            tile.write_beats = 64;
            tile.last_strobes = 64;
            if (tile_has_error(tile.source, 0, tile.read_beats, 1)) begin
              tile.status = 2;
              tile.lenient = 1;
              ce_memory::mark_unknown_tile(tile.destination);
            end else if (tile_has_error(tile.destination, 0, 64, 0)) begin
              tile.status = 3;
            end else begin
              ce_memory::write_tile(1, tile.destination, lines);
            end
          end
        end

        // Count the tile
        if (tile.expand) begin
          tiles_expanded[tile.slice]++;
          if (tile.status == 0)
            good_expanded[tile.slice]++;
        end else begin
          tiles_compressed[tile.slice]++;
          if (tile.status == 0)
            good_compressed[tile.slice]++;
        end
        if (tile.status != 0)
          error_status[tile.slice][tile.status - 1] = 1;

        // Apply the open outcomes
        if (lenient_next) begin
          tile.lenient = 1;
          tile.read_beats = tile.read_beats == 0 ? 0 : -1;
          ce_memory::mark_unknown_tile(tile.destination);
        end
        if (alternate_next) begin
          tile.has_alternate = 1;
          tile.alternate_address = alternate_base + {8'd0, t, 4'd0};
          unknown_words[table_word] = 1;
          unknown_words[34'(tile.alternate_address >> 6)] = 1;
        end

        if (tile.status > record.status)
          record.status = tile.status;
        if (tile.status == 0)
          record.beats += tile.expand ? tile.read_beats : tile.write_beats;
        record.tiles.push_back(tile);
        open_tiles.push_back(tile);
      end
      if (lenient_next)
        record.other_beats = other_beats_next;
      lenient_next = 0;
      other_beats_next = -1;
      alternate_next = 0;
      return record;
    endfunction

    static function bit unpack_tile_from(input bit [27:0] source, input entry_t codes,
                                         output tile_t lines, output int length);
      tile_t image;
      ce_memory::read_tile(1, source, image);
      return ce_model::unpack_tile(image, codes, lines, length);
    endfunction

    // Find a tile's missing bursts
    static function string tile_missing(input tile_record tile);
      if (tile.lenient)
        return "";
      if (tile.read_beats > 0 && !tile.read_done)
        return "its data read";
      if (tile.write_beats > 0 && !tile.write_acked)
        return "the response of its data write";
      if (tile.table_write && !tile.table_acked)
        return "the response of its table write";
      return "";
    endfunction

    // Retire a finished descriptor
    static function void retire_tiles(input descriptor_record record);
      foreach (record.tiles[i]) begin
        tile_record tile = record.tiles[i];
        for (int k = 0; k < open_tiles.size(); k++)
          if (open_tiles[k] == tile) begin
            open_tiles.delete(k);
            break;
          end
      end
    endfunction

    // Forget descriptors in flight
    static function void drop_in_flight();
      foreach (expected_completions[i]) begin
        descriptor_record record = expected_completions[i];
        foreach (record.tiles[k]) begin
          tile_record tile = record.tiles[k];
          ce_memory::mark_unknown_tile(tile.destination);
          unknown_words[34'(tile.table_address >> 6)] = 1;
        end
      end
      expected_completions.delete();
      open_tiles.delete();
    endfunction

    // Rate over the window in which every port is busy. The first and last tile of each port
    // are left out, so that the change from one kind of tile to the other stays outside.
    static function void steady_rate(input stamp_t stamps [$], output real gbps,
                                     output longint first, output longint last);
      longint mine [$];
      longint beats = 0;
      int margin;
      first = 0;
      last = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int p = 0; p < 6; p++) begin
        mine.delete();
        foreach (stamps[i])
          if (stamps[i].port == p)
            mine.push_back(stamps[i].cycle);
        if (mine.size() == 0) begin
          gbps = 0.0;
          first = 0;
          last = 0;
          return;
        end
        mine.sort();
        margin = (mine.size() >= 192) ? 64 : 0;
        if (mine[margin] > first)
          first = mine[margin];
        if (mine[mine.size() - 1 - margin] < last)
          last = mine[mine.size() - 1 - margin];
      end
      foreach (stamps[i])
        if (stamps[i].cycle >= first && stamps[i].cycle <= last)
          beats++;
      if (last <= first)
        gbps = 0.0;
      else
        gbps = real'(beats) * 64.0 / (real'(last - first + 1) * period_ns);
    endfunction

    static function void report_outstanding();
      descriptor_record record;
      string missing;
      note($sformatf("%0d descriptors outstanding", expected_completions.size()));
      if (expected_completions.size() == 0)
        return;
      record = expected_completions[0];
      note($sformatf("oldest: descriptor %0d tag %02h opcode %0d source %07h destination %07h count %0d",
                     record.serial, record.descriptor.tag, record.descriptor.opcode,
                     record.descriptor.source, record.descriptor.destination, record.descriptor.count));
      foreach (record.tiles[i]) begin
        missing = tile_missing(record.tiles[i]);
        if (missing != "")
          note($sformatf("  tile %0d in slice %0d still needs %s", i, record.tiles[i].slice, missing));
      end
    endfunction

    static function void clear_stamps();
      compress_read_stamps.delete();
      expand_write_stamps.delete();
    endfunction

  endclass

  // Ring frames and registers
  class ce_frames;

    static function bit [63:0] make(input bit [7:0] hops, input bit [7:0] address,
                                    input bit [1:0] kind, input bit [39:0] data);
      return {data, 6'd0, kind, address, hops};
    endfunction

    // Check a returned frame
    static function bit check(input bit [63:0] request, input bit [63:0] response);
      bit [7:0] hops = request[7:0];
      bit [63:0] wanted;
      if (hops == 8'd255 || hops > 8'd6) begin
        wanted = request;
        if (hops != 8'd255)
          wanted[7:0] = hops - 8'd7;
        if (response != wanted) begin
          fail($sformatf("ring frame %016h not taken came back as %016h, expected %016h", request,
                         response, wanted));
          return 0;
        end
        return 1;
      end
      if (response[7:0] != 8'd255 || response[15:8] != request[15:8] ||
          response[17:16] != (request[17:16] | 2'd2) || response[23:20] != 0 ||
          response[19:18] == 0 || (request[17:16] == 2'd0 && response[63:24] != request[63:24])) begin
        fail($sformatf("ring frame %016h came back as %016h", request, response));
        return 0;
      end
      return 1;
    endfunction

    static function bit writable(input int node, input bit [7:0] address);
      return node == 0 ? address <= 8'd1 : address == 8'd0;
    endfunction

    static function bit readable(input int node, input bit [7:0] address);
      return node == 0 ? address <= 8'd3 : address <= 8'd2;
    endfunction

    // Apply a write's answer
    static function void written(input int node, input bit [7:0] address, input bit [39:0] data,
                                 input bit [1:0] status, input bit must_take);
      if (status == 0)
        return;
      if (!writable(node, address)) begin
        if (status != 3)
          fail($sformatf("write to node %0d register %0d answered %0d, expected 3", node,
                         address, status));
        return;
      end
      if (status == 3 || (must_take && status != 1))
        fail($sformatf("write to node %0d register %0d answered %0d", node, address, status));
      if (status != 1)
        return;
      if (node == 0 && address == 8'd0)
        ring_enable = data[7:0];
      else if (node == 0)
        ring_table_base = {data[39:4], 4'd0};
      else
        error_status[node - 1] &= ~data[2:0];
    endfunction

    static function void read_answered(input int node, input bit [7:0] address,
                                       input bit [1:0] status, input bit may_refuse);
      if (status == 0)
        return;
      if (!readable(node, address)) begin
        if (status != 3)
          fail($sformatf("read of node %0d register %0d answered %0d, expected 3", node,
                         address, status));
        return;
      end
      if (status != 1 && !(may_refuse && status == 2))
        fail($sformatf("read of node %0d register %0d answered %0d", node, address, status));
    endfunction

  endclass

endpackage
