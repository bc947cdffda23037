// Tile control

module tile_ctrl
  import ce_pkg::*;
#(
  parameter int DEPTH = 10,
  parameter int INFLIGHT = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  // Tile commands
  input  logic               tcmd_valid,
  output logic               tcmd_ready,
  input  logic [TCMD_W-1:0]  tcmd_data,

  // Tile done
  output logic               tdone_valid,
  input  logic               tdone_ready,
  output logic [TDONE_W-1:0] tdone_data,
  input  logic               update_pending,
  output logic               slice_busy,

  // Ring events
  output logic [2:0]         error_event,
  output logic               compress_done,
  output logic               expand_done,

  // Size table
  output logic               lookup_valid,
  output logic [25:0]        lookup_index,
  input  logic               result_valid,
  input  logic               result_hit,
  input  logic [127:0]       result_codes,
  output logic               cache_write_valid,
  input  logic               cache_write_ready,
  output logic [25:0]        cache_write_index,
  output logic [127:0]       cache_write_codes,
  input  logic               cache_write_idle,
  output logic               cache_invalidate,

  // Read requests
  output logic               data_read_valid,
  input  logic               data_read_taken,
  output logic [27:0]        data_read_tile,
  output logic [7:0]         data_read_length,
  output logic               table_read_valid,
  input  logic               table_read_taken,
  output logic [35:0]        table_read_address,

  // Read beats
  input  logic               arrival_data,
  input  logic               read_ready,
  output logic               read_allow,
  input  logic               head_valid,
  input  logic               head_table,
  input  logic               head_error,
  input  logic [511:0]       head_data,
  output logic               head_take,

  // Compress path
  output logic               compress_beat_valid,
  output logic               compress_beat_first,
  output logic [7:0]         compress_mask,
  output logic               compress_buffer,
  input  logic               tile_done,
  input  logic               tile_done_buffer,
  input  logic [127:0]       tile_codes,
  input  logic [12:0]        tile_length,
  input  logic [6:0]         tile_beats,

  // Fill expander
  output logic               expand_tile_valid,
  input  logic               expand_tile_ready,
  output logic [127:0]       expand_tile_codes,
  output logic               expand_beat_valid,
  input  logic               expand_beat_ready,

  // Write units
  output logic               unit_valid,
  input  logic               unit_taken,
  output logic [1:0]         unit_kind,
  output logic [27:0]        unit_tile,
  output logic [6:0]         unit_beats,
  output logic [5:0]         unit_tail,
  output logic               unit_buffer,
  output logic [35:0]        unit_table,
  output logic [127:0]       unit_codes,
  input  logic               write_busy,
  input  logic               write_expand,
  input  logic [5:0]         write_count,

  // Drain state
  output logic               early_drain,
  output logic               early_buffer,
  input  logic               drain_active,
  input  logic               drain_buffer,
  input  logic [6:0]         drain_count,
  input  logic [6:0]         drain_left,
  input  logic               drain_finish,

  // Write responses
  input  logic               response_valid,
  input  logic               response_table,
  input  logic               response_error
);

  // In-flight limit
  // A compress tile lives about 100 cycles to its first read beat, 64 beats, 11 cycles to its done report,
  // a drain of up to 65 write cycles and 100 cycles to its last write response, some 340 cycles.
  // At one tile per 64 cycles that is 5.3 tiles, so six are kept in flight and four more queue.

  localparam int PTR_W = $clog2(DEPTH);
  localparam int FIFO_W = 3;
  localparam int TABLE_READS = 4;

  localparam logic [1:0] UNIT_EXPAND = 2'd0;
  localparam logic [1:0] UNIT_DRAIN  = 2'd1;
  localparam logic [1:0] UNIT_TABLE  = 2'd2;

  // Handover point in the current expand burst
  // The next tile is given to the expander when this many beats of the burst have gone. Its first
  // read beat is then taken at the pins four cycles before the expander can pass its first line,
  // which reaches the write port just as the burst ends.
  localparam logic [5:0] HAND_POINT = 6'd56;

  // Compress path latencies
  // Its first store can come 9 cycles after beat 0 enters, and its done report 11 cycles after beat 63.
  // Only the rate rests on them, since the beat gate keeps every store below the words already drained.
  localparam int STORE_LATENCY = 9;
  localparam logic [3:0] DONE_LATENCY = 4'd11;

  // Beat 0 enters a buffer once the drain of its previous occupant has this many beats or fewer
  // to push, so the drain reads, which run two cycles ahead of its pushes, end before the first store.
  localparam logic [6:0] DRAIN_LEAD = 7'(STORE_LATENCY + 2);

  typedef enum logic [1:0] {
    LOOK_SCAN,
    LOOK_WAIT,
    LOOK_RESULT,
    LOOK_MISS
  } look_state_t;

  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] pointer);
    return (pointer == PTR_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [6:0] half_size(input logic [3:0] code);
    case (code)
      4'd0: return 7'd0;
      4'd1: return 7'd4;
      4'd2: return 7'd12;
      4'd3: return 7'd18;
      4'd4: return 7'd20;
      4'd5: return 7'd33;
      4'd6: return 7'd34;
      4'd7: return 7'd36;
      default: return 7'd64;
    endcase
  endfunction

  // Contexts

  logic [1:0]   ctx_kind   [DEPTH];
  logic [4:0]   ctx_slot   [DEPTH];
  logic [7:0]   ctx_mask   [DEPTH];
  logic [27:0]  ctx_source [DEPTH];
  logic [27:0]  ctx_dest   [DEPTH];
  logic [25:0]  ctx_local  [DEPTH];
  logic [35:0]  ctx_table  [DEPTH];
  logic [127:0] ctx_codes  [DEPTH];
  logic [6:0]   ctx_beats  [DEPTH];
  logic [5:0]   ctx_tail   [DEPTH];
  logic         ctx_buffer [DEPTH];

  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] looked;
  logic [DEPTH-1:0] sought;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] passed;
  logic [DEPTH-1:0] handed;
  logic [DEPTH-1:0] read_done;
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] data_written;
  logic [DEPTH-1:0] table_written;
  logic [DEPTH-1:0] illegal;
  logic [DEPTH-1:0] read_error;
  logic [DEPTH-1:0] write_error;
  logic [DEPTH-1:0] no_access;

  logic [PTR_W-1:0] tail_ptr;
  logic [PTR_W-1:0] look_ptr;
  logic [PTR_W-1:0] issue_ptr;
  logic [PTR_W-1:0] hand_ptr;
  logic [PTR_W-1:0] retire_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;
  logic [2:0]       inflight;
  logic             ready_q;

  logic             accept;
  logic             retire;

  // Command intake

  assign accept = tcmd_valid && ready_q;
  assign tcmd_ready = ready_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      ctx_kind[tail_ptr] <= tcmd_data[TCMD_KIND_LSB +: 2];
      ctx_slot[tail_ptr] <= tcmd_data[TCMD_SLOT_LSB +: SLOT_W];
      ctx_mask[tail_ptr] <= tcmd_data[TCMD_MASK_LSB +: 8];
      ctx_source[tail_ptr] <= tcmd_data[TCMD_SRC_LSB +: TILE_W];
      ctx_dest[tail_ptr] <= tcmd_data[TCMD_DST_LSB +: TILE_W];
      ctx_local[tail_ptr] <= tcmd_data[TCMD_LOCAL_LSB +: LOCAL_W];
      ctx_table[tail_ptr] <= tcmd_data[TCMD_TABLE_LSB +: 36];
    end
  end

  assign count_next = count + {{PTR_W{1'b0}}, accept} - {{PTR_W{1'b0}}, retire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ptr <= '0;
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        tail_ptr <= step(tail_ptr);
      end
      count <= count_next;
      ready_q <= count_next < (PTR_W+1)'(DEPTH);
    end
  end

  // Lookup of expand tiles

  look_state_t      look_state;
  logic [1:0]       look_kind;
  logic             look_pending;
  logic [DEPTH-1:0] same_tile;
  logic             hazard;
  logic             invalidate_ready;
  logic             look_step;
  logic             look_issue;
  logic             look_capture;
  logic             miss_issue;
  logic [2:0]       table_pending;

  logic [PTR_W-1:0] table_ctx [TABLE_READS];
  logic [1:0]       table_rd;
  logic [1:0]       table_wr;
  logic [2:0]       table_count;

  logic             s0_valid;
  logic             s0_hold;
  logic [PTR_W-1:0] s0_ctx;
  logic [127:0]     s0_codes;
  logic             s0_fill;
  logic             s0_error;
  logic             s1_valid;
  logic [PTR_W-1:0] s1_ctx;
  logic             s1_fill;
  logic             s1_error;
  logic             s1_illegal;
  logic [9:0]       s1_group [4];
  logic [9:0]       group_sum [4];
  logic             codes_illegal;
  logic [11:0]      total_half;
  logic [6:0]       total_beats;

  logic             fill_accept;
  logic [PTR_W-1:0] fill_ctx;
  logic [1:0]       fill_lane;
  logic [127:0]     fill_codes;

  logic             alloc_write;
  logic [PTR_W-1:0] alloc_ctx;
  logic             fill_write;
  logic [PTR_W-1:0] fill_write_ctx;
  logic [PTR_W-1:0] write_ctx;
  logic [PTR_W-1:0] fill_queue [TABLE_READS];
  logic [1:0]       fill_rd;
  logic [1:0]       fill_wr;
  logic [2:0]       fill_count;
  logic             fill_push;
  logic             fill_pop;
  logic [2:0]       fill_inflight;

  assign look_kind = ctx_kind[look_ptr];
  // Look up each command once
  // A missed expand is marked looked only when its fill arrives, so with every context live the pointer
  // comes round to it before then. The mark set at its look-up keeps it from a second one.
  assign look_pending = live[look_ptr] && !sought[look_ptr];

  // Match the tile against earlier compresses
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      same_tile[entry] = live[entry] && looked[entry] && ctx_kind[entry] == KIND_COMPRESS
                         && ctx_local[entry] == ctx_local[look_ptr];
    end
  end

  // Hold the lookup while that compress is in flight
  // Its cache write, table write and data writes are all done once it retires.
  assign hazard = |same_tile;

  assign invalidate_ready = retire_ptr == look_ptr && cache_write_idle && !alloc_write && !fill_write
                            && !s0_valid && !s1_valid && table_count == 3'd0;

  assign look_step = look_state == LOOK_SCAN && look_pending
                     && (look_kind == KIND_COMPRESS || (look_kind == KIND_INVALIDATE && invalidate_ready));
  assign look_issue = look_state == LOOK_SCAN && look_pending && look_kind == KIND_EXPAND && !hazard;
  assign look_capture = look_state == LOOK_RESULT && !fill_accept && !s0_hold;
  assign fill_inflight = table_count + fill_count + {2'b00, s0_valid && s0_fill} + {2'b00, s1_valid && s1_fill};
  assign miss_issue = look_state == LOOK_MISS && table_pending == 3'd0 && !table_read_valid
                      && fill_inflight < 3'(TABLE_READS);

  assign lookup_valid = look_issue;
  assign lookup_index = ctx_local[look_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_state <= LOOK_SCAN;
      look_ptr <= '0;
      cache_invalidate <= 1'b0;
    end else begin
      cache_invalidate <= look_step && look_kind == KIND_INVALIDATE;
      case (look_state)
        LOOK_SCAN: begin
          if (look_step) begin
            look_ptr <= step(look_ptr);
          end else if (look_issue) begin
            look_state <= LOOK_WAIT;
          end
        end
        LOOK_WAIT: begin
          if (result_valid) begin
            look_state <= result_hit ? LOOK_RESULT : LOOK_MISS;
          end
        end
        LOOK_RESULT: begin
          if (look_capture) begin
            look_ptr <= step(look_ptr);
            look_state <= LOOK_SCAN;
          end
        end
        default: begin
          if (miss_issue) begin
            look_ptr <= step(look_ptr);
            look_state <= LOOK_SCAN;
          end
        end
      endcase
    end
  end

  // Read the table on a miss
  // The same-tile hold keeps the read behind its own tile's table write. The wait here covers only
  // the table writes reported done by the time the miss issues.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_valid <= 1'b0;
    end else if (miss_issue) begin
      table_read_valid <= 1'b1;
    end else if (table_read_taken) begin
      table_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_issue) begin
      table_read_address <= ctx_table[look_ptr];
      table_ctx[table_wr] <= look_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_rd <= '0;
      table_wr <= '0;
      table_count <= '0;
    end else begin
      if (miss_issue) begin
        table_wr <= table_wr + 2'd1;
      end
      if (fill_accept) begin
        table_rd <= table_rd + 2'd1;
      end
      table_count <= table_count + {2'b00, miss_issue} - {2'b00, fill_accept};
    end
  end

  // Take table beats
  // They are taken in every cycle but the rare one of a compress done report, so an expand beat
  // behind one is hardly ever held.
  assign fill_accept = head_valid && head_table && table_count != 3'd0 && !s0_hold;
  assign fill_ctx = table_ctx[table_rd];
  assign fill_lane = ctx_table[fill_ctx][1:0];
  assign fill_codes = head_data[{fill_lane, 7'd0} +: 128];

  // Capture codes
  // The codes of the contexts have one write port, which a compress done report takes first.
  assign s0_hold = s0_valid && tile_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (!s0_hold) begin
      s0_valid <= fill_accept || look_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      s0_ctx <= fill_ctx;
      s0_codes <= fill_codes;
      s0_fill <= 1'b1;
      s0_error <= head_error;
    end else if (look_capture) begin
      s0_ctx <= look_ptr;
      s0_codes <= result_codes;
      s0_fill <= 1'b0;
      s0_error <= 1'b0;
    end
  end

  // Sum the line sizes in units of two bytes
  always_comb begin
    codes_illegal = 1'b0;
    for (int line = 0; line < 32; line++) begin
      if (s0_codes[4*line +: 4] > CODE_RAW) begin
        codes_illegal = 1'b1;
      end
    end
    for (int group = 0; group < 4; group++) begin
      group_sum[group] = '0;
      for (int line = 0; line < 8; line++) begin
        group_sum[group] = group_sum[group] + {3'd0, half_size(s0_codes[32*group + 4*line +: 4])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid && !s0_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid && !s0_hold) begin
      s1_ctx <= s0_ctx;
      s1_fill <= s0_fill;
      s1_error <= s0_error;
      s1_illegal <= codes_illegal;
      s1_group <= group_sum;
    end
  end

  assign total_half = {2'b00, s1_group[0]} + {2'b00, s1_group[1]} + {2'b00, s1_group[2]} + {2'b00, s1_group[3]};
  assign total_beats = 7'((total_half + 12'd31) >> 5);

  // Write the cache
  // A compress allocation goes first and fills wait in a queue as deep as the table reads.
  assign fill_write = fill_count != 3'd0;
  assign fill_write_ctx = fill_queue[fill_rd];
  assign write_ctx = alloc_write ? alloc_ctx : fill_write_ctx;
  assign cache_write_valid = alloc_write || fill_write;
  assign cache_write_index = ctx_local[write_ctx];
  assign cache_write_codes = ctx_codes[write_ctx];
  assign fill_push = s1_valid && s1_fill && !s1_error;
  assign fill_pop = cache_write_ready && !alloc_write && fill_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_write <= 1'b0;
      fill_rd <= '0;
      fill_wr <= '0;
      fill_count <= '0;
    end else begin
      if (tile_done) begin
        alloc_write <= 1'b1;
      end else if (cache_write_ready) begin
        alloc_write <= 1'b0;
      end
      if (fill_push) begin
        fill_wr <= fill_wr + 2'd1;
      end
      if (fill_pop) begin
        fill_rd <= fill_rd + 2'd1;
      end
      fill_count <= fill_count + {2'b00, fill_push} - {2'b00, fill_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_push) begin
      fill_queue[fill_wr] <= s1_ctx;
    end
  end

  // Issue of read bursts

  logic [PTR_W-1:0] read_ctx   [8];
  logic             read_comp  [8];
  logic [6:0]       read_beats [8];
  logic [FIFO_W-1:0] read_rd;
  logic [FIFO_W-1:0] read_pin;
  logic [FIFO_W-1:0] read_wr;

  logic [1:0]       issue_kind;
  logic             issue_pending;
  logic             issue_quiet;
  logic             issue_burst;
  logic             issue_step;
  logic             read_room;

  assign issue_kind = ctx_kind[issue_ptr];
  assign issue_pending = live[issue_ptr] && looked[issue_ptr] && !issued[issue_ptr] && inflight != 3'(INFLIGHT);
  assign issue_quiet = issue_kind == KIND_INVALIDATE
                       || (issue_kind == KIND_EXPAND && (no_access[issue_ptr] || ctx_beats[issue_ptr] == 7'd0));
  assign read_room = read_wr + 3'd1 != read_rd;
  assign issue_burst = issue_pending && !issue_quiet && !data_read_valid && read_room;
  assign issue_step = (issue_pending && issue_quiet) || issue_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr <= '0;
      data_read_valid <= 1'b0;
    end else begin
      if (issue_step) begin
        issue_ptr <= step(issue_ptr);
      end
      if (issue_burst) begin
        data_read_valid <= 1'b1;
      end else if (data_read_taken) begin
        data_read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_burst) begin
      data_read_tile <= ctx_source[issue_ptr];
      data_read_length <= (issue_kind == KIND_COMPRESS) ? 8'd63 : {1'b0, ctx_beats[issue_ptr] - 7'd1};
      read_ctx[read_wr] <= issue_ptr;
      read_comp[read_wr] <= issue_kind == KIND_COMPRESS;
      read_beats[read_wr] <= (issue_kind == KIND_COMPRESS) ? 7'd64 : ctx_beats[issue_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + {2'b00, issue_step} - {2'b00, retire};
    end
  end

  // Read beats at the pins

  logic [6:0]        pin_count;
  logic [FIFO_W-1:0] pin_next;
  logic [FIFO_W-1:0] pin_after;
  logic [FIFO_W-1:0] pin_waiting;
  logic              pin_advance;
  logic              ok0;
  logic              ok1;
  logic              ok2;
  logic [6:0]        pin_left;

  assign pin_next = read_pin + 3'd1;
  assign pin_after = read_pin + 3'd2;
  assign pin_waiting = read_wr - read_pin;
  assign pin_advance = arrival_data && pin_count + 7'd1 == read_beats[read_pin];
  assign pin_left = read_beats[read_pin] - pin_count - {6'd0, arrival_data};

  // An expand tile takes read beats only once the expander has it
  assign ok0 = pin_waiting < 3'd1 || read_comp[read_pin] || handed[read_ctx[read_pin]];
  assign ok1 = pin_waiting < 3'd2 || read_comp[pin_next] || handed[read_ctx[pin_next]];
  assign ok2 = pin_waiting < 3'd3 || read_comp[pin_after] || handed[read_ctx[pin_after]];

  // Allow the next beat
  // One beat may already be on its way while ready is high, so the beat after it may belong to the next tile.
  always_comb begin
    if (pin_advance) begin
      read_allow = pin_waiting < 3'd2 || (ok1 && (read_beats[pin_next] > 7'd1 || !read_ready || ok2));
    end else begin
      read_allow = pin_waiting == 3'd0 || (ok0 && (pin_left > 7'd1 || !read_ready || ok1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pin <= '0;
      pin_count <= '0;
    end else if (pin_advance) begin
      read_pin <= pin_next;
      pin_count <= '0;
    end else if (arrival_data) begin
      pin_count <= pin_count + 7'd1;
    end
  end

  // Read beats at the head

  logic [PTR_W-1:0] head_ctx;
  logic             head_comp;
  logic [6:0]       head_count;
  logic             head_present;
  logic             parity;
  logic [1:0]       assembling;
  logic [1:0]       drain_owed;
  logic [PTR_W-1:0] compress_ctx [2];
  logic [DEPTH-1:0] compress_onehot [2];
  logic             gate_open;
  logic             consume;
  logic             head_last;

  assign head_ctx = read_ctx[read_rd];
  assign head_comp = read_comp[read_rd];
  assign head_present = head_valid && !head_table && read_rd != read_wr;
  assign head_last = head_count + 7'd1 == read_beats[read_rd];

  // Gate the compress beats
  // Beat b may enter a buffer only after the drain of its previous occupant has pushed beyond word b,
  // because the stores that beat b can cause never reach past word b.
  assign gate_open = (head_count != 7'd0 || !assembling[parity])
                     && (!drain_owed[parity]
                         || (drain_active && drain_buffer == parity && drain_count > head_count
                             && (head_count != 7'd0 || drain_left <= DRAIN_LEAD)));

  assign compress_beat_valid = head_present && head_comp && gate_open;
  assign compress_beat_first = head_count == 7'd0;
  assign compress_mask = ctx_mask[head_ctx];
  assign compress_buffer = parity;
  assign expand_beat_valid = head_present && !head_comp && handed[head_ctx];
  assign consume = compress_beat_valid || (expand_beat_valid && expand_beat_ready);
  assign head_take = consume || fill_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_rd <= '0;
      read_wr <= '0;
      head_count <= '0;
      parity <= 1'b0;
    end else begin
      if (issue_burst) begin
        read_wr <= read_wr + 3'd1;
      end
      if (consume && head_last) begin
        read_rd <= read_rd + 3'd1;
        head_count <= '0;
        if (head_comp) begin
          parity <= !parity;
        end
      end else if (consume) begin
        head_count <= head_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compress_beat_valid && head_count == 7'd0) begin
      compress_ctx[parity] <= head_ctx;
      compress_onehot[parity] <= DEPTH'(1) << head_ctx;
      ctx_buffer[head_ctx] <= parity;
    end
  end

  // Expect the done report
  logic [3:0] done_countdown;
  logic       done_buffer_ahead;
  logic       done_ahead;

  assign done_ahead = done_countdown == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_countdown <= '0;
    end else if (compress_beat_valid && head_last) begin
      done_countdown <= DONE_LATENCY - 4'd1;
    end else if (done_countdown != 4'd0) begin
      done_countdown <= done_countdown - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (compress_beat_valid && head_last) begin
      done_buffer_ahead <= parity;
    end
  end

  // Track buffer occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembling <= '0;
      drain_owed <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (compress_beat_valid && head_count == 7'd0 && parity == buffer[0]) begin
          assembling[buffer] <= 1'b1;
        end else if (tile_done && tile_done_buffer == buffer[0]) begin
          assembling[buffer] <= 1'b0;
        end
        if (tile_done && tile_done_buffer == buffer[0]) begin
          drain_owed[buffer] <= tile_beats != 7'd0;
        end else if (drain_finish && drain_buffer == buffer[0]) begin
          drain_owed[buffer] <= 1'b0;
        end
      end
    end
  end

  // Compress results

  logic [PTR_W-1:0] done_ctx;
  logic [DEPTH-1:0] done_onehot;
  logic [127:0]     codes_data;
  logic [PTR_W-1:0] queue_ctx [8];
  logic [FIFO_W-1:0] queue_rd;
  logic [FIFO_W-1:0] queue_wr;
  logic             queue_nonempty;

  assign done_ctx = compress_ctx[tile_done_buffer];
  assign done_onehot = compress_onehot[tile_done_buffer];
  assign queue_nonempty = queue_rd != queue_wr;

  always_ff @(posedge clk) begin
    if (tile_done) begin
      alloc_ctx <= done_ctx;
      queue_ctx[queue_wr] <= done_ctx;
    end
  end

  assign codes_data = tile_done ? tile_codes : s0_codes;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if ((tile_done && done_onehot[entry]) || (s0_valid && !s0_error && !tile_done && s0_ctx == PTR_W'(entry))) begin
        ctx_codes[entry] <= codes_data;
      end
      if (tile_done && done_onehot[entry]) begin
        ctx_beats[entry] <= tile_beats;
        ctx_tail[entry] <= tile_length[5:0];
      end else if (s1_valid && s1_ctx == PTR_W'(entry)) begin
        ctx_beats[entry] <= total_beats;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= '0;
    end else begin
      table_pending <= table_pending + {2'b00, tile_done} - {2'b00, response_valid && response_table};
    end
  end

  // Expander handover

  logic             hand_request;
  logic             hand_accept;
  logic             hand_pending;
  logic             hand_skip;
  logic             hand_expand;
  logic [1:0]       hand_kind;
  logic             write_open;
  logic             direct_next;
  logic             direct_take;
  logic             queue_take;

  assign hand_kind = ctx_kind[hand_ptr];
  assign hand_pending = live[hand_ptr] && issued[hand_ptr] && !passed[hand_ptr];
  assign hand_skip = hand_pending && (hand_kind == KIND_INVALIDATE || no_access[hand_ptr]
                                      || (hand_kind == KIND_COMPRESS && read_done[hand_ptr]));
  assign hand_expand = hand_pending && hand_kind == KIND_EXPAND && !no_access[hand_ptr];

  // Open the write port to the next expand burst
  // It stays shut in a cycle that loads a write unit, since a hand-over would replace the unit before
  // the AXI port takes it. An expand thus goes ahead only of drains reported while its hand-over
  // waits, and never of one that has started.
  assign write_open = !unit_valid && !early_drain && !direct_next && !direct_take && !queue_take
                      && (!write_busy || (write_expand && write_count >= HAND_POINT));

  assign hand_accept = hand_request && expand_tile_ready;
  assign expand_tile_valid = hand_request;
  assign expand_tile_codes = ctx_codes[hand_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand_ptr <= '0;
      hand_request <= 1'b0;
    end else begin
      if (hand_accept) begin
        hand_request <= 1'b0;
        hand_ptr <= step(hand_ptr);
      end else if (hand_skip) begin
        hand_ptr <= step(hand_ptr);
      end else if (hand_expand && !hand_request && write_open) begin
        hand_request <= 1'b1;
      end
    end
  end

  // Write units

  logic             request_valid;
  logic [1:0]       request_kind;
  logic [PTR_W-1:0] request_ctx;

  // Start a drain ahead of its done report
  // With the write port about to be free, the drain reads its first word in the cycle the report comes,
  // which the buffer hand-over needs for a tile of 63 beats. The hint stays up in the report cycle for a
  // drain that could not start before it.
  assign direct_take = tile_done && !request_valid && !queue_nonempty && !hand_request;
  assign early_drain = (done_ahead && !request_valid && !queue_nonempty && !hand_request
                        && !(write_busy && write_expand))
                       || (direct_take && tile_beats != 7'd0);
  assign early_buffer = done_buffer_ahead;
  assign queue_take = !request_valid && !hand_request && queue_nonempty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_next <= 1'b0;
    end else begin
      direct_next <= early_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      queue_rd <= '0;
      queue_wr <= '0;
    end else begin
      if (tile_done && !direct_take) begin
        queue_wr <= queue_wr + 3'd1;
      end
      if (hand_accept) begin
        request_valid <= 1'b1;
      end else if (direct_take) begin
        request_valid <= 1'b1;
      end else if (queue_take) begin
        request_valid <= 1'b1;
        queue_rd <= queue_rd + 3'd1;
      end else if (unit_taken) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hand_accept) begin
      request_kind <= UNIT_EXPAND;
      request_ctx <= hand_ptr;
    end else if (direct_take) begin
      request_kind <= (tile_beats != 7'd0) ? UNIT_DRAIN : UNIT_TABLE;
      request_ctx <= done_ctx;
    end else if (queue_take) begin
      request_kind <= (ctx_beats[queue_ctx[queue_rd]] != 7'd0) ? UNIT_DRAIN : UNIT_TABLE;
      request_ctx <= queue_ctx[queue_rd];
    end
  end

  assign unit_valid = request_valid;
  assign unit_kind = request_kind;
  assign unit_tile = ctx_dest[request_ctx];
  assign unit_beats = ctx_beats[request_ctx];
  assign unit_tail = ctx_tail[request_ctx];
  assign unit_buffer = ctx_buffer[request_ctx];
  assign unit_table = ctx_table[request_ctx];
  assign unit_codes = ctx_codes[request_ctx];

  // Write responses

  logic [PTR_W-1:0]  data_resp_ctx  [8];
  logic [PTR_W-1:0]  table_resp_ctx [8];
  logic [FIFO_W-1:0] data_resp_rd;
  logic [FIFO_W-1:0] data_resp_wr;
  logic [FIFO_W-1:0] table_resp_rd;
  logic [FIFO_W-1:0] table_resp_wr;
  logic              data_response;
  logic              table_response;
  logic [PTR_W-1:0]  data_resp_head;
  logic [PTR_W-1:0]  table_resp_head;

  assign data_response = response_valid && !response_table;
  assign table_response = response_valid && response_table;
  assign data_resp_head = data_resp_ctx[data_resp_rd];
  assign table_resp_head = table_resp_ctx[table_resp_rd];

  always_ff @(posedge clk) begin
    if (unit_taken && request_kind != UNIT_TABLE) begin
      data_resp_ctx[data_resp_wr] <= request_ctx;
    end
    if (unit_taken && request_kind != UNIT_EXPAND) begin
      table_resp_ctx[table_resp_wr] <= request_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_resp_rd <= '0;
      data_resp_wr <= '0;
      table_resp_rd <= '0;
      table_resp_wr <= '0;
    end else begin
      if (unit_taken && request_kind != UNIT_TABLE) begin
        data_resp_wr <= data_resp_wr + 3'd1;
      end
      if (unit_taken && request_kind != UNIT_EXPAND) begin
        table_resp_wr <= table_resp_wr + 3'd1;
      end
      if (data_response) begin
        data_resp_rd <= data_resp_rd + 3'd1;
      end
      if (table_response) begin
        table_resp_rd <= table_resp_rd + 3'd1;
      end
    end
  end

  // Retire in order

  logic [1:0]   retire_kind;
  logic         finished;
  logic [2:0]   retire_status;
  logic         tdone_q;
  logic [TDONE_W-1:0] tdone_data_q;

  assign retire_kind = ctx_kind[retire_ptr];

  always_comb begin
    case (retire_kind)
      KIND_COMPRESS: finished = done[retire_ptr] && table_written[retire_ptr]
                                && (data_written[retire_ptr] || ctx_beats[retire_ptr] == 7'd0);
      KIND_EXPAND: finished = no_access[retire_ptr] || data_written[retire_ptr];
      default: finished = 1'b1;
    endcase
  end

  assign retire = live[retire_ptr] && passed[retire_ptr] && finished
                  && (retire_kind == KIND_INVALIDATE || !tdone_q);

  always_comb begin
    if (write_error[retire_ptr]) begin
      retire_status = ST_WRITE_ERR[2:0];
    end else if (read_error[retire_ptr]) begin
      retire_status = ST_READ_ERR[2:0];
    end else if (illegal[retire_ptr]) begin
      retire_status = ST_ILLEGAL[2:0];
    end else begin
      retire_status = ST_DONE[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_ptr <= '0;
      tdone_q <= 1'b0;
      error_event <= '0;
      compress_done <= 1'b0;
      expand_done <= 1'b0;
    end else begin
      if (retire) begin
        retire_ptr <= step(retire_ptr);
      end
      if (retire && retire_kind != KIND_INVALIDATE) begin
        tdone_q <= 1'b1;
      end else if (tdone_ready) begin
        tdone_q <= 1'b0;
      end
      error_event <= retire ? {write_error[retire_ptr], read_error[retire_ptr], illegal[retire_ptr]} : 3'b000;
      compress_done <= retire && retire_kind == KIND_COMPRESS;
      expand_done <= retire && retire_kind == KIND_EXPAND;
    end
  end

  always_ff @(posedge clk) begin
    if (retire && retire_kind != KIND_INVALIDATE) begin
      tdone_data_q[TDONE_SLOT_LSB +: SLOT_W] <= ctx_slot[retire_ptr];
      tdone_data_q[TDONE_STAT_LSB +: 3] <= retire_status;
      tdone_data_q[TDONE_BEATS_LSB +: 7] <= (retire_status == 3'd0) ? ctx_beats[retire_ptr] : 7'd0;
    end
  end

  assign tdone_valid = tdone_q;
  assign tdone_data = tdone_data_q;

  // Drive busy straight from a register
  // It feeds the slice gate enable in the spine, which leaves little time behind the port. The ring
  // node raises its update a cycle after the event pulses, so the pulses keep the slice busy until then,
  // and the register starts high like the ring node's own update after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_busy <= 1'b1;
    end else begin
      slice_busy <= count_next != '0 || retire || (tdone_q && !tdone_ready)
                    || error_event != 3'b000 || compress_done || expand_done || update_pending;
    end
  end

  // Context flags

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      looked <= '0;
      sought <= '0;
      issued <= '0;
      passed <= '0;
      handed <= '0;
      read_done <= '0;
      done <= '0;
      data_written <= '0;
      table_written <= '0;
      illegal <= '0;
      read_error <= '0;
      write_error <= '0;
      no_access <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (accept && tail_ptr == PTR_W'(entry)) begin
          live[entry] <= 1'b1;
          looked[entry] <= 1'b0;
          sought[entry] <= 1'b0;
          issued[entry] <= 1'b0;
          passed[entry] <= 1'b0;
          handed[entry] <= 1'b0;
          read_done[entry] <= 1'b0;
          done[entry] <= 1'b0;
          data_written[entry] <= 1'b0;
          table_written[entry] <= 1'b0;
          illegal[entry] <= 1'b0;
          read_error[entry] <= 1'b0;
          write_error[entry] <= 1'b0;
          no_access[entry] <= 1'b0;
        end else begin
          if (retire && retire_ptr == PTR_W'(entry)) begin
            live[entry] <= 1'b0;
          end
          if ((look_step && look_ptr == PTR_W'(entry)) || (s1_valid && s1_ctx == PTR_W'(entry))) begin
            looked[entry] <= 1'b1;
          end
          if ((look_step || look_issue) && look_ptr == PTR_W'(entry)) begin
            sought[entry] <= 1'b1;
          end
          if (s1_valid && s1_ctx == PTR_W'(entry)) begin
            illegal[entry] <= s1_illegal && !s1_error;
            no_access[entry] <= s1_illegal || s1_error;
          end
          if (issue_step && issue_ptr == PTR_W'(entry)) begin
            issued[entry] <= 1'b1;
          end
          if ((hand_accept || hand_skip) && hand_ptr == PTR_W'(entry)) begin
            passed[entry] <= 1'b1;
          end
          if (hand_accept && hand_ptr == PTR_W'(entry)) begin
            handed[entry] <= 1'b1;
          end
          if ((issue_step && issue_quiet && issue_ptr == PTR_W'(entry))
              || (consume && head_last && head_ctx == PTR_W'(entry))) begin
            read_done[entry] <= 1'b1;
          end
          if (tile_done && done_onehot[entry]) begin
            done[entry] <= 1'b1;
          end
          if (data_response && data_resp_head == PTR_W'(entry)) begin
            data_written[entry] <= 1'b1;
          end
          if (table_response && table_resp_head == PTR_W'(entry)) begin
            table_written[entry] <= 1'b1;
          end
          if ((s1_valid && s1_error && s1_ctx == PTR_W'(entry))
              || (consume && head_error && head_ctx == PTR_W'(entry))) begin
            read_error[entry] <= 1'b1;
          end
          if (response_valid && response_error
              && (response_table ? table_resp_head : data_resp_head) == PTR_W'(entry)) begin
            write_error[entry] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
