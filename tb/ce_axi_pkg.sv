// AXI4 memory port model

package ce_axi_pkg;

  import ce_ref_pkg::*;
  import ce_tb_pkg::*;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // Manager outputs at a clock edge
  typedef struct packed {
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
  } manager_t;

  class read_burst;
    bit [3:0] id;
    bit [39:0] address;
    int beats;
    bit [511:0] data [$];
    bit [1:0] response [$];
    longint due;
    bit hold_reported;
    tile_record tile;
  endclass

  class write_burst;
    bit [3:0] id;
    bit [39:0] address;
    int beats;
    int received;
    bit [33:0] words [$];
    bit [511:0] data [$];
    bit [63:0] strobes [$];
    longint stamps [$];
    bit error;
    longint due;
    tile_record tile;
  endclass

  class write_beat;
    bit [511:0] data;
    bit [63:0] strobe;
    bit last;
    longint stamp;
  endclass

  class axi_port;
    int port;
    int stream;

    // Subordinate outputs
    bit awready;
    bit wready;
    bit arready;
    bit rvalid;
    bit [3:0] rid;
    bit [511:0] rdata;
    bit [1:0] rresp;
    bit rlast;
    bit bvalid;
    bit [3:0] bid;
    bit [1:0] bresp;

    read_burst data_read_queue [$];
    read_burst table_read_queue [$];
    read_burst reading;
    int read_beat;
    write_burst address_queue [$];
    write_beat data_queue [$];
    write_burst data_response_queue [$];
    write_burst table_response_queue [$];
    write_burst responding;
    bit settled;
    bit unknown_reported;
    manager_t previous;
    bit aw_waiting;
    bit w_waiting;
    bit ar_waiting;

    longint drain_end = -100;
    int read_bursts;
    int write_bursts;
    int table_reads;
    int table_writes;

    function new(input int index);
      port = index;
      stream = index + 1;
    endfunction

    function string name();
      return $sformatf("port %0d", port);
    endfunction

    // The L2 slice shares the core reset and forgets every transaction.
    function void reset();
      data_read_queue.delete();
      table_read_queue.delete();
      data_response_queue.delete();
      table_response_queue.delete();
      address_queue.delete();
      data_queue.delete();
      reading = null;
      responding = null;
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
      settled = 1;
      awready = 0;
      wready = 0;
      arready = 0;
      rvalid = 0;
      rlast = 0;
      bvalid = 0;
      port_busy[port] = 0;
    endfunction

    // Find a burst's tile
    function tile_record find_read_tile(input bit [39:0] address);
      foreach (open_tiles[i]) begin
        tile_record tile = open_tiles[i];
        if (tile.slice != port)
          continue;
        if (!tile.read_seen && tile.read_beats != 0 && {tile.source, 12'd0} == address)
          return tile;
      end
      return null;
    endfunction

    function tile_record find_write_tile(input bit [39:0] address);
      foreach (open_tiles[i]) begin
        tile_record tile = open_tiles[i];
        if (tile.slice != port)
          continue;
        if (!tile.write_seen && tile.write_beats != 0 && {tile.destination, 12'd0} == address)
          return tile;
      end
      return null;
    endfunction

    function tile_record find_table_write(input bit [39:0] address);
      foreach (open_tiles[i]) begin
        tile_record tile = open_tiles[i];
        if (tile.slice != port)
          continue;
        if (tile.table_write && !tile.table_seen &&
            (tile.table_address == address || (tile.has_alternate && tile.alternate_address == address))) begin
          tile.alternate_used = tile.table_address != address;
          return tile;
        end
      end
      return null;
    endfunction

    function bit table_read_expected(input bit [39:0] address);
      foreach (open_tiles[i]) begin
        tile_record tile = open_tiles[i];
        if (tile.slice != port)
          continue;
        if (tile.expand && (tile.table_address == address ||
                            (tile.has_alternate && tile.alternate_address == address)))
          return 1;
      end
      return 0;
    endfunction

    // A compress tile may wait for read data only while an earlier tile still drains and the
    // drain is held up by write back-pressure or by a tile of 64 beats, or while an expand tile
    // of the same slice writes. A few cycles after a drain ends are allowed for the buffer to
    // be released. Write data runs at most one unit ahead of its address, so a held write
    // address holds the drain as well.
    function string drain_state();
      bit draining = 0;
      bit held_up = w_ready_percent[port] < 100 || aw_ready_percent[port] < 100;
      bit expand_writing = 0;
      foreach (open_tiles[i]) begin
        tile_record tile = open_tiles[i];
        if (tile.slice != port)
          continue;
        if (!tile.expand && tile.read_done && !tile.write_done && tile.write_beats != 0) begin
          draining = 1;
          if (tile.write_beats >= 64 || tile.lenient)
            held_up = 1;
        end
        if (tile.expand && tile.read_seen && !tile.write_done)
          expand_writing = 1;
      end
      if ((draining && held_up) || expand_writing || cycle - drain_end <= 4)
        return "";
      if (!draining)
        return "no earlier tile draining";
      return "a drain that nothing holds up";
    endfunction

    function void start_tile(input tile_record tile);
      if (tile.start_cycle < 0)
        tile.start_cycle = cycle;
    endfunction

    // Accept a read address
    function void accept_read(input manager_t m);
      read_burst burst = new();
      bit [33:0] word;

      burst.id = m.arid;
      burst.address = m.araddr;
      burst.beats = int'(m.arlen) + 1;
      burst.due = cycle + longint'(read_latency[port]);
      if ($isunknown({m.arid, m.araddr, m.arlen, m.arsize}))
        fail($sformatf("%s: read address with unknown bits", name()));
      if (m.arid == 4'd0) begin
        read_bursts++;
        if (m.arsize != 3'd6)
          fail($sformatf("%s: data read at 0x%010h with size %0d", name(), m.araddr, m.arsize));
        if (m.araddr[11:0] != 0 || burst.beats > 64)
          fail($sformatf("%s: data read at 0x%010h of %0d beats is not within a tile", name(),
                         m.araddr, burst.beats));
        burst.tile = find_read_tile(m.araddr);
        if (burst.tile == null)
          fail($sformatf("%s: data read at 0x%010h of %0d beats matches no expected tile", name(),
                         m.araddr, burst.beats));
        else begin
          burst.tile.read_seen = 1;
          start_tile(burst.tile);
          if (burst.tile.read_beats > 0 && burst.beats != burst.tile.read_beats)
            fail($sformatf("%s: data read at 0x%010h has %0d beats, expected %0d", name(),
                           m.araddr, burst.beats, burst.tile.read_beats));
        end
      end else if (m.arid == 4'd1) begin
        table_reads++;
        if (m.arsize != 3'd4 || m.arlen != 0 || m.araddr[3:0] != 0)
          fail($sformatf("%s: table read at 0x%010h with size %0d, length %0d", name(), m.araddr,
                         m.arsize, m.arlen));
        if (!table_read_expected(m.araddr))
          fail($sformatf("%s: table read at 0x%010h for no queued expand tile", name(), m.araddr));
      end else begin
        fail($sformatf("%s: read with ID %0d", name(), m.arid));
      end

      // Sample the data at the handshake, so that a read never sees a write whose response is still due.
      for (int b = 0; b < burst.beats; b++) begin
        word = 34'((m.araddr >> 6) + 40'(b));
        burst.data.push_back(memory_word(0, word));
        burst.response.push_back(read_error_words.exists(word) ? SLVERR : OKAY);
      end
      if (m.arid == 4'd1)
        table_read_queue.push_back(burst);
      else
        data_read_queue.push_back(burst);
    endfunction

    // Take a read beat
    function void take_read_beat();
      if (reading == null)
        return;
      if (reading.tile != null && reading.id == 0) begin
        reading.tile.read_cycles.push_back(cycle);
        if (measuring && !reading.tile.expand)
          compress_read_stamps.push_back('{port, cycle});
      end
      read_beat++;
      if (read_beat == reading.beats) begin
        if (reading.tile != null && reading.id == 0)
          reading.tile.read_done = 1;
        reading = null;
      end
    endfunction

    // Accept a write address
    function void accept_write_address(input manager_t m);
      write_burst burst = new();

      burst.id = m.awid;
      burst.address = m.awaddr;
      burst.beats = int'(m.awlen) + 1;
      burst.received = 0;
      if ($isunknown({m.awid, m.awaddr, m.awlen, m.awsize}))
        fail($sformatf("%s: write address with unknown bits", name()));
      if (m.awid == 4'd0) begin
        write_bursts++;
        if (m.awsize != 3'd6)
          fail($sformatf("%s: data write at 0x%010h with size %0d", name(), m.awaddr, m.awsize));
        if (m.awaddr[11:0] != 0 || burst.beats > 64)
          fail($sformatf("%s: data write at 0x%010h of %0d beats is not within a tile", name(),
                         m.awaddr, burst.beats));
        burst.tile = find_write_tile(m.awaddr);
        if (burst.tile == null)
          fail($sformatf("%s: data write at 0x%010h of %0d beats matches no expected tile",
                         name(), m.awaddr, burst.beats));
        else begin
          burst.tile.write_seen = 1;
          start_tile(burst.tile);
          if (burst.tile.write_beats > 0 && burst.beats != burst.tile.write_beats)
            fail($sformatf("%s: data write at 0x%010h has %0d beats, expected %0d", name(),
                           m.awaddr, burst.beats, burst.tile.write_beats));
        end
      end else if (m.awid == 4'd1) begin
        table_writes++;
        if (m.awsize != 3'd4 || m.awlen != 0 || m.awaddr[3:0] != 0)
          fail($sformatf("%s: table write at 0x%010h with size %0d, length %0d", name(), m.awaddr,
                         m.awsize, m.awlen));
        burst.tile = find_table_write(m.awaddr);
        if (burst.tile == null)
          fail($sformatf("%s: table write at 0x%010h matches no expected tile", name(), m.awaddr));
        else begin
          burst.tile.table_seen = 1;
          start_tile(burst.tile);
        end
      end else begin
        fail($sformatf("%s: write with ID %0d", name(), m.awid));
      end
      address_queue.push_back(burst);
    endfunction

    // Check a write beat
    function void check_beat(input write_burst burst, input write_beat beat);
      bit [63:0] wanted;
      int index = burst.received;
      int lanes;

      if (burst.id == 4'd1) begin
        wanted = 64'hFFFF << (16 * burst.address[5:4]);
        if (beat.strobe != wanted)
          fail($sformatf("%s: table write at 0x%010h has strobes %016h", name(), burst.address,
                         beat.strobe));
        if (burst.tile != null && !burst.tile.lenient &&
            beat.data[128 * burst.address[5:4] +: 128] != burst.tile.codes)
          fail($sformatf("%s: table write at 0x%010h carries %032h, expected %032h", name(),
                         burst.address, beat.data[128 * burst.address[5:4] +: 128],
                         burst.tile.codes));
      end else if (burst.tile != null && !burst.tile.lenient) begin
        lanes = (burst.tile.expand || index < burst.beats - 1) ? 64 : burst.tile.last_strobes;
        wanted = (lanes == 64) ? '1 : ((64'd1 << lanes) - 1);
        if (beat.strobe != wanted)
          fail($sformatf("%s: write beat %0d at 0x%010h has strobes %016h, expected %016h", name(),
                         index, burst.address, beat.strobe, wanted));
      end else begin
        if (index < burst.beats - 1 && beat.strobe != '1)
          fail($sformatf("%s: write beat %0d at 0x%010h has strobes %016h", name(), index,
                         burst.address, beat.strobe));
        if (beat.strobe == 0 || ((beat.strobe + 64'd1) & beat.strobe) != 0)
          fail($sformatf("%s: write beat %0d at 0x%010h has strobes %016h", name(), index,
                         burst.address, beat.strobe));
      end
      if (beat.last != (index == burst.beats - 1))
        fail($sformatf("%s: write at 0x%010h of %0d beats has wlast %0d on beat %0d", name(),
                       burst.address, burst.beats, beat.last, index));
    endfunction

    // Check each line's latency
    function void check_latency(input write_burst burst);
      tile_record tile = burst.tile;
      int offset = 0;
      int size;
      int beat;
      longint written;
      longint previous = 0;
      longint bound;
      bit bounded;

      for (int j = 0; j < 32; j++) begin
        size = ce_model::code_size(tile.codes[4*j +: 4]);
        written = burst.stamps[2 * j];
        bounded = 0;
        bound = 0;
        if (size > 0) begin
          beat = (offset + size - 1) / 64;
          if (beat >= tile.read_cycles.size()) begin
            fail($sformatf("%s: expand tile %07h line %0d written before its read beat %0d",
                           name(), tile.source, j, beat));
            return;
          end
          bound = tile.read_cycles[beat] + 6;
          bounded = 1;
        end
        if (j > 0 && (!bounded || previous + 2 > bound)) begin
          bound = previous + 2;
          bounded = 1;
        end
        if (bounded) begin
          latency_lines++;
          if (written - bound > latency_worst)
            latency_worst = int'(written - bound);
          if (written > bound)
            fail($sformatf("%s: expand tile %07h line %0d (code %0d) written in cycle %0d, bound %0d",
                           name(), tile.source, j, tile.codes[4*j +: 4], written, bound));
        end
        previous = written;
        offset += size;
      end
    endfunction

    // Pair data with addresses
    function void collect_write_data();
      write_burst burst;
      write_beat beat;
      bit [33:0] word;

      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        burst = address_queue[0];
        beat = data_queue.pop_front();
        check_beat(burst, beat);
        word = 34'((burst.address >> 6) + 40'(burst.received));
        burst.words.push_back(word);
        burst.data.push_back(beat.data);
        burst.strobes.push_back(beat.strobe);
        burst.stamps.push_back(beat.stamp);
        if (write_error_words.exists(word))
          burst.error = 1;
        if (measuring && burst.id == 0 && burst.tile != null && burst.tile.expand)
          expand_write_stamps.push_back('{port, beat.stamp});
        burst.received++;
        if (burst.received == burst.beats || beat.last) begin
          void'(address_queue.pop_front());
          if (burst.id == 0 && burst.tile != null) begin
            burst.tile.write_done = 1;
            if (!burst.tile.expand)
              drain_end = cycle;
          end
          burst.due = cycle + longint'(write_latency[port]);
          if (burst.id == 0 && burst.tile != null && burst.tile.expand && !burst.tile.lenient &&
              burst.beats == 64 && w_ready_percent[port] >= 100 && aw_ready_percent[port] >= 100)
            check_latency(burst);
          if (burst.id == 4'd1)
            table_response_queue.push_back(burst);
          else
            data_response_queue.push_back(burst);
        end
      end
    endfunction

    // Land a burst only when its response is taken, so that an early read sees old data.
    function void take_response(input write_burst burst);
      bit [511:0] word;
      if (!burst.error)
        foreach (burst.words[i]) begin
          word = memory_word(0, burst.words[i]);
          for (int b = 0; b < 64; b++)
            if (burst.strobes[i][b])
              word[8*b +: 8] = burst.data[i][8*b +: 8];
          set_memory_word(0, burst.words[i], word);
        end
      if (burst.tile != null) begin
        if (cycle > burst.tile.response_cycle)
          burst.tile.response_cycle = cycle;
        if (burst.id == 0)
          burst.tile.write_acked = 1;
        else
          burst.tile.table_acked = 1;
      end
    endfunction

    // Pick the next due burst
    function read_burst next_read();
      bit ready0 = data_read_queue.size() > 0 && data_read_queue[0].due <= cycle;
      bit ready1 = table_read_queue.size() > 0 && table_read_queue[0].due <= cycle;
      bit pick1;
      if (!ready0 && !ready1)
        return null;
      pick1 = ready1;
      if (ready0 && ready1 && !reorder_ids[port])
        pick1 = table_read_queue[0].due < data_read_queue[0].due;
      if (ready0 && ready1 && reorder_ids[port])
        pick1 = chance(50, stream);
      if (pick1)
        return table_read_queue.pop_front();
      return data_read_queue.pop_front();
    endfunction

    function write_burst next_response();
      bit ready0 = data_response_queue.size() > 0 && data_response_queue[0].due <= cycle;
      bit ready1 = table_response_queue.size() > 0 && table_response_queue[0].due <= cycle;
      bit pick1;
      if (!ready0 && !ready1)
        return null;
      pick1 = ready1;
      if (ready0 && ready1 && !reorder_ids[port])
        pick1 = table_response_queue[0].due < data_response_queue[0].due;
      if (ready0 && ready1 && reorder_ids[port])
        pick1 = chance(50, stream);
      if (pick1)
        return table_response_queue.pop_front();
      return data_response_queue.pop_front();
    endfunction

    // Check the hold rules
    function void check_holds(input manager_t m);
      if (aw_waiting && (m.awvalid !== 1'b1 ||
          {m.awid, m.awaddr, m.awlen, m.awsize} !== {previous.awid, previous.awaddr, previous.awlen, previous.awsize}))
        fail($sformatf("%s: write address changed before it was taken", name()));
      if (w_waiting && (m.wvalid !== 1'b1 ||
          {m.wdata, m.wstrb, m.wlast} !== {previous.wdata, previous.wstrb, previous.wlast}))
        fail($sformatf("%s: write data changed before it was taken", name()));
      if (ar_waiting && (m.arvalid !== 1'b1 ||
          {m.arid, m.araddr, m.arlen, m.arsize} !== {previous.arid, previous.araddr, previous.arlen, previous.arsize}))
        fail($sformatf("%s: read address changed before it was taken", name()));
      aw_waiting = m.awvalid === 1'b1 && !awready;
      w_waiting = m.wvalid === 1'b1 && !wready;
      ar_waiting = m.arvalid === 1'b1 && !arready;
      previous = m;
    endfunction

    // One clock edge
    function void clock(input manager_t m);
      write_beat beat;

      // Check that controls are known
      if (settled && !unknown_reported &&
          $isunknown({m.awvalid, m.wvalid, m.bready, m.arvalid, m.rready})) begin
        unknown_reported = 1;
        fail($sformatf("%s: unknown AXI control output after reset", name()));
      end
      check_holds(m);

      // Handshakes of this edge
      if (rvalid && m.rready === 1'b1)
        take_read_beat();
      else if (rvalid && reading != null && reading.id == 0 && reading.tile != null &&
               !reading.tile.expand && !reading.hold_reported && drain_state() != "") begin
        reading.hold_reported = 1;
        fail($sformatf("%s: compress read data at 0x%010h held back at beat %0d with %s", name(),
                       reading.address, read_beat, drain_state()));
      end
      if (bvalid && m.bready === 1'b1 && responding != null) begin
        take_response(responding);
        responding = null;
      end
      if (m.arvalid === 1'b1 && arready)
        accept_read(m);
      if (m.awvalid === 1'b1 && awready)
        accept_write_address(m);
      if (m.wvalid === 1'b1 && wready) begin
        beat = new();
        beat.data = m.wdata;
        beat.strobe = m.wstrb;
        beat.last = m.wlast;
        beat.stamp = cycle;
        if ($isunknown(m.wstrb) || $isunknown(m.wlast))
          fail($sformatf("%s: write beat with unknown strobes or wlast", name()));
        data_queue.push_back(beat);
      end
      collect_write_data();

      // Read data
      if (!(rvalid && m.rready !== 1'b1)) begin
        if (reading == null) begin
          reading = next_read();
          read_beat = 0;
        end
        rvalid = 0;
        if (reading != null)
          rvalid = chance(r_valid_percent[port], stream);
        if (rvalid) begin
          rid = reading.id;
          rdata = reading.data[read_beat];
          rresp = reading.response[read_beat];
          rlast = read_beat == reading.beats - 1;
        end
      end

      // Write responses
      if (!(bvalid && m.bready !== 1'b1)) begin
        if (responding == null)
          responding = next_response();
        bvalid = 0;
        if (responding != null)
          bvalid = chance(b_valid_percent[port], stream);
        if (bvalid) begin
          bid = responding.id;
          bresp = responding.error ? SLVERR : OKAY;
        end
      end

      // Ready back-pressure
      awready = chance(aw_ready_percent[port], stream);
      wready = chance(w_ready_percent[port], stream);
      arready = chance(ar_ready_percent[port], stream);

      port_busy[port] = reading != null || responding != null || address_queue.size() > 0 ||
                        data_queue.size() > 0 || data_read_queue.size() > 0 ||
                        table_read_queue.size() > 0 || data_response_queue.size() > 0 ||
                        table_response_queue.size() > 0;
      port_bursts[port] = read_bursts + write_bursts + table_reads + table_writes;
      port_table_reads[port] = table_reads;
    endfunction

  endclass

endpackage
