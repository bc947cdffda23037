--- tb/ce_axi_pkg.sv
+++ tb/ce_axi_pkg.sv
@@ -244,6 +244,9 @@
         end
       end else if (m.arid == 4'd1) begin
         table_reads++;
+        table_read_ports.push_back(port);
+        table_read_cycles.push_back(cycle);
+        table_read_addresses.push_back(m.araddr);
         if (m.arsize != 3'd4 || m.arlen != 0 || m.araddr[3:0] != 0)
           fail($sformatf("%s: table read at 0x%010h with size %0d, length %0d", name(), m.araddr,
                          m.arsize, m.arlen));
@@ -259,6 +262,10 @@
         burst.data.push_back(memory_word(0, word));
         burst.response.push_back(read_error_words.exists(word) ? SLVERR : OKAY);
       end
+      if (m.arid == 4'd1 && table_error_armed[port] && m.araddr == table_error_address[port]) begin
+        table_error_armed[port] = 0;
+        burst.response[0] = SLVERR;
+      end
       if (m.arid == 4'd1)
         table_read_queue.push_back(burst);
       else
@@ -274,6 +281,8 @@
         if (measuring && !reading.tile.expand)
           compress_read_stamps.push_back('{port, cycle});
       end
+      if (read_beat == reading.beats - 1 && find_hold(port, reading.address) >= 0)
+        hold_taken[find_hold(port, reading.address)] = cycle;
       read_beat++;
       if (read_beat == reading.beats) begin
         if (reading.tile != null && reading.id == 0)
@@ -466,10 +475,18 @@
       end
     endfunction
 
+    // A beat shown after this edge is taken in the next cycle at the earliest.
+    function bit held(input read_burst burst, input int beat);
+      int hold = find_hold(port, burst.address);
+      return hold >= 0 && beat == burst.beats - 1 && cycle + 1 < hold_cycles[hold];
+    endfunction
+
     // Pick the next due burst
+    // A held table beat lets data bursts pass.
     function read_burst next_read();
       bit ready0 = data_read_queue.size() > 0 && data_read_queue[0].due <= cycle;
-      bit ready1 = table_read_queue.size() > 0 && table_read_queue[0].due <= cycle;
+      bit ready1 = table_read_queue.size() > 0 && table_read_queue[0].due <= cycle &&
+                   !held(table_read_queue[0], 0);
       bit pick1;
       if (!ready0 && !ready1)
         return null;
@@ -566,6 +583,8 @@
         rvalid = 0;
         if (reading != null)
           rvalid = chance(r_valid_percent[port], stream);
+        if (reading != null && held(reading, read_beat))
+          rvalid = 0;
         if (rvalid) begin
           rid = reading.id;
           rdata = reading.data[read_beat];
--- tb/ce_ref_pkg.sv
+++ tb/ce_ref_pkg.sv
@@ -256,4 +256,44 @@
 
   endclass
 
+  // Size-table cache of one slice
+  // A look-up may meet a cache write that the size table takes in the look-up's cycle or the one
+  // before (offsets -1 and 0). The frozen rule lets the look-up see the entry as it was, the eco
+  // rule as the write leaves it. An earlier write is seen and a later one is not, under both.
+  class size_cache;
+    bit [17:0] tags [32];
+    bit valid [256];
+    entry_t codes [256];
+
+    function bit lookup(input bit [25:0] local_index, output entry_t found);
+      found = codes[local_index[7:0]];
+      return valid[local_index[7:0]] && tags[local_index[7:3]] == local_index[25:8];
+    endfunction
+
+    // Retag the sector, dropping its other seven entries
+    function void allocate(input bit [25:0] local_index, input entry_t entry_codes);
+      if (tags[local_index[7:3]] != local_index[25:8]) begin
+        tags[local_index[7:3]] = local_index[25:8];
+        for (int entry = 0; entry < 8; entry++)
+          valid[{local_index[7:3], 3'(entry)}] = 0;
+      end
+      valid[local_index[7:0]] = 1;
+      codes[local_index[7:0]] = entry_codes;
+    endfunction
+
+    function bit lookup_beside(input bit [25:0] local_index, input bit [25:0] write_index,
+                               input entry_t write_codes, input int offset, input bit eco,
+                               output entry_t found);
+      bit hit;
+      bit seen = offset < -1 || (eco && (offset == -1 || offset == 0));
+      if (seen) begin
+        allocate(write_index, write_codes);
+        return lookup(local_index, found);
+      end
+      hit = lookup(local_index, found);
+      allocate(write_index, write_codes);
+      return hit;
+    endfunction
+  endclass
+
 endpackage
--- tb/ce_tb.sv
+++ tb/ce_tb.sv
@@ -1926,6 +1926,566 @@
     u_stream.gap_percent = 0;
   endtask
 
+  // Size-table writes that meet a look-up
+  //
+  // Every case runs in all six slices at once on tiles T to T + 5, and BYPASS_BASE is a multiple of
+  // 1536, so each slice sees the local indices of the examples: 60 is entry 10 of sector 1, 1596 the
+  // same entry with the next tag, 48 entry 8 and 120 sector 2. A look-up issued in cycle L0 shows as
+  // a table read in L0 + 6 when it misses. A fill is taken four cycles after its table beat, and an
+  // allocation thirteen cycles after the last read beat of its compress tile.
+  localparam bit [27:0] BYPASS_BASE = 28'd2096640;
+  localparam bit [39:0] BYPASS_TABLE_BASE = 40'hD0_0000_0000;
+  localparam int MISS_READ_DELAY = 6;
+  localparam int FILL_DELAY = 4;
+  localparam int ALLOCATION_DELAY = 13;
+  localparam int FILL_GAP = 64;
+  localparam int ALLOCATION_GAP = 120;
+  localparam int LATE_WRITE = 60;
+  localparam int FIRST_OFFSET = -4;
+  localparam int LAST_OFFSET = 3;
+  localparam int COMPARE_BITS = 26;
+
+  class bypass_case;
+    string name;
+    bit allocation;
+    bit read_error;
+    bit [27:0] before_groups [$];
+    bit [27:0] calibration_groups [$];
+    bit [27:0] write_tiles [6];
+    bit [27:0] look_first;
+    int offsets [$];
+    longint lead [6];
+    string verdicts;
+    string failed_points;
+  endclass
+
+  bit eco_rule = 1;
+  bit [27:0] source_of [bit [27:0]];
+  bit [27:0] next_source;
+  bit [27:0] bypass_output;
+
+  function automatic bit [25:0] local_index(input bit [27:0] tile);
+    return 26'(tile / 6);
+  endfunction
+
+  function automatic bit [39:0] entry_address(input bit [27:0] tile);
+    return core_table_base + {8'd0, tile, 4'd0};
+  endfunction
+
+  function automatic string offset_name(input int offset);
+    if (offset == 0)
+      return "L0";
+    if (offset > 0)
+      return $sformatf("L0+%0d", offset);
+    return $sformatf("L0%0d", offset);
+  endfunction
+
+  // Lines of codes 7 and 8 in turn, so that the entries of the two patterns differ in every bit
+  function automatic tile_t alternating_tile(input bit seven_first);
+    tile_t tile = 0;
+    line_t line;
+    int code;
+    for (int j = 0; j < 32; j++) begin
+      code = ((j % 2 == 0) == seven_first) ? 7 : 8;
+      line = ce_data::make_line(code);
+      for (int tries = 0; tries < 8 && ce_model::choose_code(line, 8'hFF) != 4'(code); tries++)
+        line = ce_data::make_line(code);
+      tile[1024 * j +: 1024] = line;
+    end
+    return tile;
+  endfunction
+
+  // Give a tile its own source data, for a compress into it
+  task automatic bypass_tile(input bit [27:0] tile, input bit seven_first);
+    if (source_of.exists(tile))
+      return;
+    source_of[tile] = next_source;
+    ce_memory::preload_tile(next_source, alternating_tile(seven_first));
+    next_source++;
+  endtask
+
+  task automatic bypass_group(input bit [27:0] first, input bit seven_first);
+    for (int s = 0; s < 6; s++)
+      bypass_tile(first + 28'(s), seven_first);
+  endtask
+
+  // Compress a group of six tiles from its sources, which caches them
+  task automatic cache_group(input bit [27:0] first, input bit invalidate);
+    compress(source_of[first], first, 6, 0, invalidate);
+  endtask
+
+  task automatic cache_tile(input bit [27:0] tile, input bit invalidate);
+    compress(source_of[tile], tile, 1, 0, invalidate);
+  endtask
+
+  // Expected look-up outcome in one slice
+  function automatic bit model_hit(input bypass_case c, input int s, input int offset);
+    size_cache cache = new();
+    entry_t found;
+    bit [27:0] look = c.look_first + 28'(s);
+    bit [27:0] written = c.write_tiles[s];
+    entry_t write_codes = ce_memory::read_entry(1, entry_address(written));
+    foreach (c.before_groups[g])
+      for (int k = 0; k < 6; k++)
+        cache.allocate(local_index(c.before_groups[g] + 28'(k)),
+                       ce_memory::read_entry(1, entry_address(c.before_groups[g] + 28'(k))));
+    if (c.read_error)
+      return cache.lookup(local_index(look), found);
+    return cache.lookup_beside(local_index(look), local_index(written), write_codes, offset, eco_rule,
+                               found);
+  endfunction
+
+  function automatic void clear_table_reads();
+    table_read_ports.delete();
+    table_read_cycles.delete();
+    table_read_addresses.delete();
+  endfunction
+
+  // Count the table reads of one entry, and give the cycle of the last
+  function automatic int count_reads(input int port, input bit [39:0] address,
+                                     output longint last_cycle);
+    int reads = 0;
+    last_cycle = -1;
+    foreach (table_read_ports[i])
+      if (table_read_ports[i] == port && table_read_addresses[i] == address) begin
+        last_cycle = table_read_cycles[i];
+        reads++;
+      end
+    return reads;
+  endfunction
+
+  // Run one point of a case
+  // With calibrate set the look-up's tile is left uncached and the write is held late, so the
+  // look-up misses and its table read gives L0 in each slice.
+  task automatic bypass_point(input bypass_case c, input int offset, input bit calibrate);
+    longint start;
+    longint look_cycle [6];
+    longint wanted_cycle [6];
+    longint last_read;
+    longint taken;
+    bit [27:0] look;
+    bit [27:0] written;
+    bit [33:0] table_words [$];
+    int port;
+    int errors_before;
+    int reads;
+    int wanted;
+    bit hit;
+    bit passed;
+    string seen;
+    string expected;
+
+    // Set up the cache from the same idle state
+    if (calibrate)
+      foreach (c.calibration_groups[g])
+        cache_group(c.calibration_groups[g], g == 0);
+    else
+      foreach (c.before_groups[g])
+        cache_group(c.before_groups[g], g == 0);
+    quiesce($sformatf("table_bypass %0s set-up", c.name));
+    errors_before = errors;
+
+    // Place the write
+    @(posedge clk);
+    start = cycle;
+    clear_table_reads();
+    clear_holds();
+    for (int s = 0; s < 6; s++) begin
+      written = c.write_tiles[s];
+      port = int'(written % 6);
+      look_cycle[port] = start + longint'(c.allocation ? ALLOCATION_GAP : FILL_GAP) + c.lead[port];
+      wanted_cycle[port] = look_cycle[port] + longint'(offset) -
+                           longint'(c.allocation ? ALLOCATION_DELAY : FILL_DELAY);
+      if (calibrate)
+        wanted_cycle[port] = start + longint'(c.allocation ? ALLOCATION_GAP : FILL_GAP) + LATE_WRITE;
+      hold_read(port, c.allocation ? {source_of[written], 12'd0} : entry_address(written), wanted_cycle[port]);
+      if (c.read_error) begin
+        table_error_armed[port] = 1;
+        table_error_address[port] = entry_address(written);
+        table_words.push_back(34'(entry_address(written) >> 6));
+      end
+    end
+    foreach (table_words[i])
+      read_error_words[table_words[i]] = 1;
+    if (c.allocation)
+      compress(source_of[c.write_tiles[0]], c.write_tiles[0], 6);
+    else if (c.write_tiles[1] == c.write_tiles[0] + 28'd1)
+      expand(c.write_tiles[0], bypass_output + 28'd8, 6);
+    else
+      for (int s = 0; s < 6; s++)
+        expand(c.write_tiles[s], bypass_output + 28'(16 + s), 1);
+
+    // The error goes to the first expand alone, so the model sees it only there. A tile whose
+    // table read failed reads no data, so the second expand's data read must not be matched to it.
+    while (u_stream.pending.size() > 0)
+      @(posedge clk);
+    foreach (table_words[i])
+      read_error_words.delete(table_words[i]);
+    if (c.read_error)
+      foreach (u_stream.last_record.tiles[i])
+        u_stream.last_record.tiles[i].read_beats = 0;
+
+    // Issue the look-ups
+    while (cycle < start + longint'(c.allocation ? ALLOCATION_GAP : FILL_GAP))
+      @(posedge clk);
+    expand(c.look_first, bypass_output, 6);
+    quiesce($sformatf("table_bypass %0s %0s", c.name, calibrate ? "calibration" : offset_name(offset)));
+
+    // Check the table reads of every slice
+    passed = errors == errors_before;
+    seen = "";
+    expected = "";
+    for (int s = 0; s < 6; s++) begin
+      look = c.look_first + 28'(s);
+      written = c.write_tiles[s];
+      port = int'(look % 6);
+      table_error_armed[port] = 0;
+      reads = count_reads(port, entry_address(look), last_read);
+      if (calibrate) begin
+        if (last_read < 0 || (written == look && reads < 2)) begin
+          fail($sformatf("table_bypass %0s calibration: no table read of tile %0d in slice %0d", c.name,
+                         look, port));
+          return;
+        end
+        c.lead[port] = last_read - longint'(MISS_READ_DELAY) - start -
+                       longint'(c.allocation ? ALLOCATION_GAP : FILL_GAP);
+        seen = {seen, $sformatf(" %0d", c.lead[port])};
+        continue;
+      end
+      hit = model_hit(c, s, offset);
+      wanted = hit ? 0 : 1;
+      if (written == look)
+        wanted++;
+      seen = {seen, $sformatf(" %0d", reads)};
+      expected = {expected, $sformatf(" %0d", wanted)};
+      if (reads != wanted)
+        passed = 0;
+      taken = held_beat_taken(port, c.allocation ? {source_of[written], 12'd0} : entry_address(written));
+      if (taken != wanted_cycle[port]) begin
+        passed = 0;
+        fail($sformatf("table_bypass %0s %0s: the held beat of slice %0d was taken in cycle %0d, not %0d",
+                       c.name, offset_name(offset), port, taken, wanted_cycle[port]));
+      end
+      // A data read of the first expand can hold the second one's table read back by a cycle or two.
+      if (!hit && reads == wanted && !c.allocation && (last_read < look_cycle[port] + MISS_READ_DELAY ||
+                                    (written != look && last_read != look_cycle[port] + MISS_READ_DELAY))) begin
+        passed = 0;
+        fail($sformatf("table_bypass %0s %0s: the table read of slice %0d came in cycle %0d, L0 + 6 is %0d",
+                       c.name, offset_name(offset), port, last_read,
+                       look_cycle[port] + MISS_READ_DELAY));
+      end
+    end
+    if (calibrate) begin
+      note($sformatf("table_bypass: %0s look-ups issue%0s cycles after the descriptor in slices 0 to 5",
+                     c.name, seen));
+      return;
+    end
+    c.verdicts = {c.verdicts, $sformatf(" %0s %0s", offset_name(offset), passed ? "pass" : "FAIL")};
+    if (!passed)
+      c.failed_points = {c.failed_points, " ", offset_name(offset)};
+    $display("table_bypass: %0s, write at %0s, %0s rule: table reads of the looked-up tiles%0s, model%0s: %0s",
+             c.name, offset_name(offset), eco_rule ? "eco" : "frozen", seen, expected,
+             passed ? "pass" : "FAIL");
+  endtask
+
+  task automatic bypass_sweep(input bypass_case c);
+    note($sformatf("table_bypass: %0s", c.name));
+    bypass_point(c, 0, 1);
+    foreach (c.offsets[i])
+      bypass_point(c, c.offsets[i], 0);
+    $display("table_bypass: %0s verdicts:%0s", c.name, c.verdicts);
+    if (c.read_error)
+      clear_error_status();
+  endtask
+
+  function automatic bypass_case new_case(input string name, input bit allocation,
+                                          input bit [27:0] write_first, input bit [27:0] look_first);
+    bypass_case c = new();
+    c.name = name;
+    c.allocation = allocation;
+    c.look_first = look_first;
+    for (int s = 0; s < 6; s++)
+      c.write_tiles[s] = write_first + 28'(s);
+    for (int k = FIRST_OFFSET; k <= LAST_OFFSET; k++)
+      c.offsets.push_back(k);
+    return c;
+  endfunction
+
+  // An expand after a compress of its own tile, unfenced, with the write responses after 0 to 8
+  // cycles. The old codes are cached, and the compress of an all-zero tile writes no data, so a
+  // look-up that missed the allocation would decode the old packed data.
+  task automatic bypass_own_compress(input bit [27:0] tile, input bit [27:0] old_source,
+                                     input bit [27:0] new_source, output string verdicts);
+    int errors_before;
+    int reads;
+    longint last_read;
+    bit passed;
+    verdicts = "";
+    for (int delay = 0; delay <= 8; delay++) begin
+      compress(old_source, tile, 6, 0, 1);
+      quiesce("table_bypass C1 set-up");
+      errors_before = errors;
+      set_ports(2, delay);
+      clear_table_reads();
+      clear_holds();
+      compress(new_source, tile, 6);
+      expand(tile, bypass_output, 6);
+      quiesce($sformatf("table_bypass C1, write responses after %0d cycles", delay));
+      set_ports(2, 2);
+      passed = errors == errors_before;
+      for (int s = 0; s < 6; s++) begin
+        reads = count_reads(int'((tile + 28'(s)) % 6), entry_address(tile + 28'(s)), last_read);
+        if (reads != 0)
+          passed = 0;
+      end
+      if (!passed)
+        fail($sformatf("table_bypass C1: the expand after the compress failed with write responses after %0d cycles",
+                       delay));
+      verdicts = {verdicts, $sformatf(" %0d %0s", delay, passed ? "pass" : "FAIL")};
+    end
+  endtask
+
+  // The same with three table beats of other expands taken in D - 6, D - 5 and D - 4, whose fills
+  // are offered in D - 2 to D, and a look-up of another cached tile in D - 1. The look-up is placed
+  // by the lead that a calibration measured for an expand sent to an idle engine.
+  task automatic bypass_bunched_fills(input bit [27:0] tile, input bit [27:0] old_source,
+                                      input bit [27:0] new_source, input bit [27:0] missing,
+                                      input bit [27:0] cached, input longint lead [6],
+                                      output string verdicts);
+    longint start;
+    longint done_cycle [6];
+    longint taken;
+    int errors_before;
+    int reads;
+    longint last_read;
+    bit passed;
+    verdicts = "";
+    for (int delay = 0; delay <= 4; delay += 4) begin
+      compress(old_source, tile, 6, 0, 1);
+      compress(source_of[cached], cached, 6);
+      quiesce("table_bypass C1 bunched set-up");
+      errors_before = errors;
+      set_ports(2, delay);
+      clear_table_reads();
+      clear_holds();
+
+      // Hold the compress's last beat and the three table beats of each slice
+      @(posedge clk);
+      start = cycle;
+      for (int s = 0; s < 6; s++) begin
+        done_cycle[s] = start + longint'(ALLOCATION_GAP) + lead[s] + 1;
+        hold_read(s, {new_source + 28'(s), 12'd0}, done_cycle[s] - 12);
+        for (int k = 0; k < 3; k++)
+          hold_read(s, entry_address(missing + 28'(6 * k + s)), done_cycle[s] - 6 + k);
+      end
+      compress(new_source, tile, 6);
+      expand(missing, bypass_output + 28'd32, 18);
+      while (cycle < start + longint'(ALLOCATION_GAP))
+        @(posedge clk);
+      expand(cached, bypass_output + 28'd56, 6);
+      expand(tile, bypass_output, 6);
+      quiesce($sformatf("table_bypass C1 with bunched fills, write responses after %0d cycles", delay));
+      set_ports(2, 2);
+
+      passed = errors == errors_before;
+      for (int s = 0; s < 6; s++) begin
+        if (count_reads(s, entry_address(tile + 28'(s)), last_read) != 0 ||
+            count_reads(s, entry_address(cached + 28'(s)), last_read) != 0)
+          passed = 0;
+        taken = held_beat_taken(s, {new_source + 28'(s), 12'd0});
+        if (taken != done_cycle[s] - 12) begin
+          passed = 0;
+          fail($sformatf("table_bypass C1 with bunched fills: the last compress beat of slice %0d was taken in cycle %0d, not %0d",
+                         s, taken, done_cycle[s] - 12));
+        end
+        for (int k = 0; k < 3; k++) begin
+          taken = held_beat_taken(s, entry_address(missing + 28'(6 * k + s)));
+          if (taken != done_cycle[s] - 6 + k) begin
+            passed = 0;
+            fail($sformatf("table_bypass C1 with bunched fills: table beat %0d of slice %0d was taken in cycle %0d, not %0d",
+                           k, s, taken, done_cycle[s] - 6 + k));
+          end
+        end
+      end
+      if (!passed)
+        fail($sformatf("table_bypass C1 with bunched fills failed with write responses after %0d cycles", delay));
+      verdicts = {verdicts, $sformatf(" %0d %0s", delay, passed ? "pass" : "FAIL")};
+    end
+  endtask
+
+  // Look-ups that must miss although the banks still hold the entry. The looked-up tile's fill is
+  // the last cache write before an invalidate right behind it and before a core reset, and a compress
+  // of the tile is the last before another invalidate.
+  task automatic bypass_invalidate(input bit [27:0] near_first, input bit [27:0] look_first,
+                                   output string verdicts);
+    string steps [3] = '{"invalidate behind a fill", "invalidate behind a compress", "core reset"};
+    int wanted [3] = '{2, 1, 2};
+    int errors_before;
+    int reads;
+    longint last_read;
+    bit passed;
+    verdicts = "";
+    for (int step = 0; step < 3; step++) begin
+      cache_group(near_first, 1);
+      quiesce("table_bypass C8 set-up");
+      errors_before = errors;
+      clear_table_reads();
+      if (step == 0) begin
+        expand(look_first, bypass_output + 28'd8, 6);
+        expand(look_first, bypass_output, 6, 0, 1);
+      end
+      if (step == 1) begin
+        cache_group(look_first, 0);
+        expand(look_first, bypass_output, 6, 0, 1);
+      end
+      if (step == 2) begin
+        expand(look_first, bypass_output + 28'd8, 6);
+        quiesce("table_bypass reset set-up");
+        core_reset(CORE_RESET_CYCLES, "table_bypass reset", 1, descriptor(2'd1, look_first, bypass_output, 6));
+      end
+      quiesce($sformatf("table_bypass C8 %0s", steps[step]));
+      passed = errors == errors_before;
+      for (int s = 0; s < 6; s++) begin
+        reads = count_reads(int'((look_first + 28'(s)) % 6), entry_address(look_first + 28'(s)), last_read);
+        if (reads != wanted[step])
+          passed = 0;
+      end
+      if (!passed)
+        fail($sformatf("table_bypass C8: the expand after the %0s did not miss in every slice", steps[step]));
+      verdicts = {verdicts, $sformatf(" %0s %0s", steps[step], passed ? "pass" : "FAIL")};
+      if (step < 2)
+        verdicts = {verdicts, ","};
+    end
+  endtask
+
+  task automatic test_table_bypass();
+    bit [27:0] near = BYPASS_BASE + 28'd60;
+    bit [27:0] far = BYPASS_BASE + 28'd1596;
+    bit [27:0] neighbour = BYPASS_BASE + 28'd48;
+    bit [27:0] other_sector = BYPASS_BASE + 28'd120;
+    bit [27:0] neutral = BYPASS_BASE + 28'd240;
+    bit [27:0] bunch = BYPASS_BASE + 28'd300;
+    bit [27:0] bit_tile;
+    bit [25:0] near_local = local_index(near);
+    bit [27:0] old_source;
+    bit [27:0] new_source;
+    bypass_case cases [$];
+    bypass_case c;
+    bypass_case fill_case;
+    string verdicts;
+    string summary [$];
+    bit [25:0] masks [$];
+    bit [25:0] mask;
+    int rounds;
+
+    note($sformatf("table_bypass: %0s rule", eco_rule ? "eco" : "frozen"));
+    set_ports(2, 2);
+    set_table_base(BYPASS_TABLE_BASE);
+    next_source = region(33);
+    bypass_output = region(34);
+
+    // Tiles, their table entries and packed data
+    // A tile that a case writes has the other pattern of codes than the tile that it looks up.
+    bypass_group(near, 1);
+    bypass_group(far, 0);
+    bypass_group(neighbour, 0);
+    bypass_group(other_sector, 1);
+    bypass_group(neutral, 1);
+    for (int k = 0; k < 3; k++)
+      bypass_group(bunch + 28'(6 * k), 0);
+    cache_group(near, 0);
+    cache_group(far, 0);
+    cache_group(neighbour, 0);
+    cache_group(other_sector, 0);
+    cache_group(neutral, 0);
+    for (int k = 0; k < 3; k++)
+      cache_group(bunch + 28'(6 * k), 0);
+    quiesce("table_bypass tiles");
+
+    // Allocations and fills against cached tiles
+    c = new_case("C2, expand of 60 cached, allocation of 1596", 1, far, near);
+    c.before_groups = '{near};
+    c.calibration_groups = '{neutral};
+    cases.push_back(c);
+    c = new_case("C3, expand of 48 cached, allocation of 1596", 1, far, neighbour);
+    c.before_groups = '{neighbour};
+    c.calibration_groups = '{neutral};
+    cases.push_back(c);
+    c = new_case("C4, second expand of 60, fill of the first, 1596 cached", 0, near, near);
+    c.before_groups = '{far};
+    c.calibration_groups = '{far};
+    cases.push_back(c);
+    c = new_case("C4, the first table read answered SLVERR", 0, near, near);
+    c.read_error = 1;
+    c.before_groups = '{far};
+    c.calibration_groups = '{far};
+    cases.push_back(c);
+    c = new_case("C5, expand of 60 cached, fill of 1596", 0, far, near);
+    c.before_groups = '{near};
+    c.calibration_groups = '{neutral};
+    cases.push_back(c);
+    fill_case = c;
+    c = new_case("C6, expand of 48 cached, fill of 1596", 0, far, neighbour);
+    c.before_groups = '{neighbour};
+    c.calibration_groups = '{neutral};
+    cases.push_back(c);
+    c = new_case("C7, expand of 48 cached, fill of 60", 0, near, neighbour);
+    c.before_groups = '{neighbour};
+    c.calibration_groups = '{neutral};
+    cases.push_back(c);
+    c = new_case("C7, expand of 120 cached, fill of 1596", 0, far, other_sector);
+    c.before_groups = '{other_sector};
+    c.calibration_groups = '{neutral};
+    cases.push_back(c);
+
+    // Each compare bit at L0 - 1 and L0, six a round, then each sector bit together with a tag bit,
+    // which must not retag the looked-up sector
+    for (int k = 0; k < COMPARE_BITS; k++)
+      masks.push_back(26'd1 << k);
+    for (int k = 3; k < 8; k++)
+      masks.push_back((26'd1 << k) | (26'd1 << (k + 8)));
+    rounds = (masks.size() + 5) / 6;
+    for (int round = 0; round < rounds; round++) begin
+      c = new_case($sformatf("compare round %0d", round), 0, far, near);
+      for (int s = 0; s < 6; s++) begin
+        mask = masks[(6 * round + s) % masks.size()];
+        bit_tile = 28'(6 * (near_local ^ mask) + s);
+        bypass_tile(bit_tile, 0);
+        cache_tile(bit_tile, 0);
+        c.write_tiles[s] = bit_tile;
+        c.name = {c.name, s == 0 ? ", index XOR " : " ", $sformatf("%07h", mask)};
+      end
+      c.before_groups = '{near};
+      c.calibration_groups = '{neutral};
+      c.offsets = '{-1, 0};
+      cases.push_back(c);
+    end
+    quiesce("table_bypass compare-bit tiles");
+
+    foreach (cases[i]) begin
+      bypass_sweep(cases[i]);
+      summary.push_back($sformatf("%0s:%0s", cases[i].name, cases[i].verdicts));
+      if (cases[i].failed_points != "")
+        fail($sformatf("table_bypass: %0s differs from the %0s rule at%0s", cases[i].name,
+                       eco_rule ? "eco" : "frozen", cases[i].failed_points));
+    end
+
+    // Compress of the looked-up tile, then the invalidate and a core reset
+    old_source = source_of[near];
+    new_source = next_source;
+    for (int s = 0; s < 6; s++)
+      ce_memory::preload_tile(new_source + 28'(s), tile_t'(0));
+    next_source += 28'd6;
+    bypass_own_compress(near, old_source, new_source, verdicts);
+    summary.push_back($sformatf("C1, compress then expand of 60:%0s", verdicts));
+    bypass_bunched_fills(near, old_source, new_source, bunch, neighbour, fill_case.lead, verdicts);
+    summary.push_back($sformatf("C1 with bunched fills:%0s", verdicts));
+    bypass_invalidate(neighbour, near, verdicts);
+    summary.push_back($sformatf("C8 and reset, expand of 60 that must miss:%0s", verdicts));
+    foreach (summary[i])
+      $display("table_bypass verdict: %0s", summary[i]);
+  endtask
+
   // Run summary
   task automatic finish_run();
     quiesce("end of run");
@@ -1941,17 +2501,8 @@
     $finish;
   endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
-    seed_random(seed);
-    $timeformat(-9, 1, " ns", 12);
-    set_ports(10, 10);
-    note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));
-    power_up();
-    case (test_name)
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "incompressible": test_incompressible();
       "ordering": test_ordering();
@@ -1964,8 +2515,44 @@
       "reset_both": test_reset_both();
       "ring": test_ring();
       "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "table_bypass": test_table_bypass();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin
+    string rule_name;
+    string names [$];
+    int start;
+
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if ($value$plusargs("rule=%s", rule_name)) begin
+      if (rule_name == "frozen")
+        eco_rule = 0;
+      else if (rule_name != "eco")
+        fail($sformatf("unknown size-table rule %s", rule_name));
+    end
+    seed_random(seed);
+    $timeformat(-9, 1, " ns", 12);
+    set_ports(10, 10);
+    note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));
+    power_up();
+
+    // Run a comma-separated list of tests in turn
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (names[i]) begin
+      if (names.size() > 1)
+        note($sformatf("test %s, %0d of %0d", names[i], i + 1, names.size()));
+      run_test(names[i]);
+    end
     finish_run();
   end
 endmodule
--- tb/ce_tb_pkg.sv
+++ tb/ce_tb_pkg.sv
@@ -208,6 +208,52 @@
   int port_bursts [6];
   int port_table_reads [6];
 
+  // Held read beats
+  // The last beat of a burst at a held address goes out no earlier than the hold's cycle, and the
+  // hold keeps the cycle in which that beat was taken. A hold serves one burst.
+  int hold_ports [$];
+  bit [39:0] hold_addresses [$];
+  longint hold_cycles [$];
+  longint hold_taken [$];
+
+  function automatic void hold_read(input int port, input bit [39:0] address, input longint release_cycle);
+    hold_ports.push_back(port);
+    hold_addresses.push_back(address);
+    hold_cycles.push_back(release_cycle);
+    hold_taken.push_back(-1);
+  endfunction
+
+  function automatic int find_hold(input int port, input bit [39:0] address);
+    foreach (hold_ports[i])
+      if (hold_ports[i] == port && hold_addresses[i] == address && hold_taken[i] < 0)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic longint held_beat_taken(input int port, input bit [39:0] address);
+    longint taken = -1;
+    foreach (hold_ports[i])
+      if (hold_ports[i] == port && hold_addresses[i] == address)
+        taken = hold_taken[i];
+    return taken;
+  endfunction
+
+  function automatic void clear_holds();
+    hold_ports.delete();
+    hold_addresses.delete();
+    hold_cycles.delete();
+    hold_taken.delete();
+  endfunction
+
+  // Table reads of every port in turn
+  int table_read_ports [$];
+  longint table_read_cycles [$];
+  bit [39:0] table_read_addresses [$];
+
+  // A table read answered with SLVERR once
+  bit table_error_armed [6];
+  bit [39:0] table_error_address [6];
+
   function automatic void set_ports(input int read_cycles, input int write_cycles,
                                     input int ready_percent = 100, input int valid_percent = 100);
     for (int p = 0; p < 6; p++) begin
