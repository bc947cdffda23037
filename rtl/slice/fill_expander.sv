// Fill expander

module fill_expander
  import ce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [127:0] tile_codes,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_last
);

  // Encoded line size in bytes
  function automatic logic [7:0] line_size(input logic [3:0] code);
    case (code)
      CODE_REPEAT: line_size = 8'd8;
      CODE_B8D1:   line_size = 8'd24;
      CODE_B4D1:   line_size = 8'd36;
      CODE_B8D2:   line_size = 8'd40;
      CODE_B2D1:   line_size = 8'd66;
      CODE_B4D2:   line_size = 8'd68;
      CODE_B8D4:   line_size = 8'd72;
      CODE_RAW:    line_size = 8'd128;
      default:     line_size = 8'd0;
    endcase
  endfunction

  // Bytes read by the first half, base and first deltas
  function automatic logic [6:0] head_size(input logic [3:0] code);
    case (code)
      CODE_REPEAT: head_size = 7'd8;
      CODE_B8D1:   head_size = 7'd16;
      CODE_B4D1:   head_size = 7'd20;
      CODE_B8D2:   head_size = 7'd24;
      CODE_B2D1:   head_size = 7'd34;
      CODE_B4D2:   head_size = 7'd36;
      CODE_B8D4:   head_size = 7'd40;
      CODE_RAW:    head_size = 7'd64;
      default:     head_size = 7'd0;
    endcase
  endfunction

  // Delta bytes of the first half, the second window's start
  function automatic logic [6:0] half_skip(input logic [3:0] code);
    case (code)
      CODE_B8D1: half_skip = 7'd8;
      CODE_B4D1: half_skip = 7'd16;
      CODE_B8D2: half_skip = 7'd16;
      CODE_B2D1: half_skip = 7'd32;
      CODE_B4D2: half_skip = 7'd32;
      CODE_B8D4: half_skip = 7'd32;
      CODE_RAW:  half_skip = 7'd64;
      default:   half_skip = 7'd0;
    endcase
  endfunction

  logic         advance;
  logic         window_issue;
  logic         window_early;
  logic         tile_retire;
  logic         tile_ending;
  logic         tile_take;
  logic         current_load_new;
  logic         waiting_load_new;
  logic         beat_take;
  logic         beat_owned;
  logic         current_covered;
  logic         head_ready;
  logic         line_ready;
  logic [1:0]   window_drop;
  logic [1:0]   fifo_drop;
  logic [1:0]   fifo_kept;

  logic         current_valid;
  logic [127:0] current_codes;
  logic [12:0]  current_sum;
  logic [7:0]   current_size;
  logic [5:0]   current_lines;
  logic         waiting_valid;
  logic [127:0] waiting_codes;
  logic         waiting_nonzero;
  logic [6:0]   beats_taken;
  logic [6:0]   beats_after;

  logic [1:0]   fifo_count;
  logic [511:0] fifo_low;
  logic [511:0] fifo_high;
  logic [511:0] fifo_third;

  logic         line_fresh;
  logic         window_phase;
  logic [4:0]   line_index;
  logic [4:0]   line_after;
  logic [5:0]   window_count;
  logic [12:0]  last_size;
  logic         front_now;
  logic         front_after;
  logic         front_whole;
  logic [12:0]  line_start;
  logic [3:0]   line_code;
  logic [1:0]   need_head;
  logic [1:0]   need_line;
  logic         drop_head;
  logic [1:0]   drop_line;
  logic [4:0]   second_offset;
  logic [4:0]   window_offset;
  logic [3:0]   next_code;
  logic [12:0]  next_start;

  logic         line_load;
  logic [4:0]   load_index;
  logic         load_last;
  logic [5:0]   load_offset;
  logic [7:0]   load_size;
  logic [7:0]   load_head_end;
  logic [8:0]   load_line_end;
  logic [7:0]   load_second;
  logic [8:0]   load_drop_end;

  logic [511:0] window;
  logic         place_valid;
  logic         place_last;
  logic [63:0]  place_base;
  logic [511:0] place_delta;
  logic         place_split_word;
  logic         place_split_half;

  // Pipeline advance
  assign advance = !out_valid | out_ready;

  // Tile acceptance
  // The next tile is taken only near the end of the current one. Its first
  // read beat can be taken at the pins two cycles later, and its first line
  // must then issue within three cycles of that beat. So four windows may
  // remain after this cycle once line 30 is in the buffer, and three before,
  // because a late beat of line 30 holds back both of its windows.
  assign window_count = {line_index, window_phase};
  assign tile_ending = !line_fresh & ((window_count >= 6'd61) | (front_whole & ((window_count == 6'd60) | ((window_count == 6'd59) & advance))));
  assign tile_ready = !waiting_valid & (!current_valid | tile_ending);
  assign tile_take = tile_valid & tile_ready;
  assign current_load_new = tile_take & (!current_valid | tile_retire);
  assign waiting_load_new = tile_take & current_valid & !tile_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      current_valid <= tile_retire ? (waiting_valid | current_load_new) : (current_valid | current_load_new);
      waiting_valid <= !tile_retire & (waiting_valid | waiting_load_new);
    end
  end

  // Sum the current tile's line sizes, one line a cycle
  // The sum runs well ahead of the lines that go out, so beats are owned
  // before the lines that read them are due.
  always_ff @(posedge clk) begin
    if (current_load_new) begin
      current_codes <= tile_codes;
      current_sum <= 13'(line_size(tile_codes[3:0])) + 13'(line_size(tile_codes[7:4]));
      current_size <= 8'd0;
      current_lines <= 6'd2;
    end else if (tile_retire) begin
      current_codes <= waiting_codes;
      current_sum <= 13'(line_size(waiting_codes[3:0])) + 13'(line_size(waiting_codes[7:4]));
      current_size <= 8'd0;
      current_lines <= 6'd2;
    end else begin
      current_sum <= current_sum + 13'(current_size);
      current_size <= current_lines[5] ? 8'd0 : line_size(current_codes[4*current_lines[4:0] +: 4]);
      current_lines <= current_lines + 6'(!current_lines[5]);
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_load_new) begin
      waiting_codes <= tile_codes;
      waiting_nonzero <= |tile_codes;
    end
  end

  // Beat ownership
  // A beat of the waiting tile is taken only as the current tile issues its
  // last window, so the waiting tile's first line never sits behind it.
  assign current_covered = current_valid & ({beats_taken, 6'd0} < current_sum);
  assign beat_owned = current_covered | (tile_retire & waiting_valid & waiting_nonzero);
  assign beats_after = beats_taken + 7'd1;

  // Find whether line 30 is whole in the buffer next cycle
  assign last_size = 13'(line_size(current_codes[127:124]));
  assign front_now = {beats_taken, 6'd0} + last_size >= current_sum;
  assign front_after = {beats_after, 6'd0} + last_size >= current_sum;
  assign front_whole = front_now | (beat_take & front_after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_taken <= 7'd0;
    end else if (tile_retire) begin
      beats_taken <= 7'(beat_take);
    end else if (beat_take) begin
      beats_taken <= beats_after;
    end
  end

  // Window issue
  // The first half may issue while the line's last beat is being taken,
  // because only the second half reads it.
  assign head_ready = window_phase | (line_code == CODE_ZERO) | ((fifo_count >= need_head) & ({1'b0, fifo_count} + 3'd1 >= {1'b0, need_line}));
  assign line_ready = window_phase | (line_code == CODE_ZERO) | (fifo_count >= need_line);
  assign window_early = current_valid & !line_fresh & advance & head_ready;
  assign window_drop = window_phase ? drop_line : {1'b0, drop_head};
  assign tile_retire = current_valid & !line_fresh & advance & window_phase & (line_index == 5'd31);

  // Take a beat while the buffer has room after this cycle's drop
  assign beat_ready = beat_owned & ((fifo_count != 2'd3) | (window_early & (window_drop != 2'd0)));
  assign beat_take = beat_valid & beat_ready;
  assign window_issue = window_early & (line_ready | beat_take);

  // Beat buffer
  // It holds three beats, as many as one line can span, so a tile's last beat
  // can enter a cycle before the tile's last line starts. That cycle takes a
  // table beat that returns between two bursts, which would otherwise hold
  // back the next tile's first beat and cost a write cycle.
  assign fifo_drop = window_issue ? window_drop : 2'd0;
  assign fifo_kept = fifo_count - fifo_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_kept + 2'(beat_take);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_kept == 2'd0) begin
      fifo_low <= beat_data;
    end else if (fifo_drop == 2'd1) begin
      fifo_low <= fifo_high;
    end else if (fifo_drop == 2'd2) begin
      fifo_low <= fifo_third;
    end
    if (fifo_kept == 2'd1) begin
      fifo_high <= beat_data;
    end else if (fifo_drop == 2'd1) begin
      fifo_high <= fifo_third;
    end
    if (fifo_kept == 2'd2) begin
      fifo_third <= beat_data;
    end
  end

  // Next line prefetch
  // A new tile's first line comes from here one cycle after the tile is
  // taken, which keeps the code input off the line decode path.
  assign line_after = line_index + 5'd1;

  always_ff @(posedge clk) begin
    if (current_load_new) begin
      next_code <= tile_codes[3:0];
      next_start <= 13'd0;
    end else if (line_index == 5'd31) begin
      next_code <= waiting_load_new ? tile_codes[3:0] : waiting_codes[3:0];
      next_start <= 13'd0;
    end else begin
      next_code <= current_codes[4*line_after +: 4];
      next_start <= line_start + 13'(line_size(line_code));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_fresh <= 1'b0;
    end else begin
      line_fresh <= current_load_new;
    end
  end

  // Line decode
  assign line_load = line_fresh | (window_issue & window_phase);
  assign load_index = (line_fresh | tile_retire) ? 5'd0 : line_after;
  assign load_last = (load_index == 5'd31);
  assign load_offset = next_start[5:0];
  assign load_size = line_size(next_code);
  assign load_head_end = {2'b00, load_offset} + {1'b0, head_size(next_code)} + 8'd63;
  assign load_line_end = {3'b000, load_offset} + {1'b0, load_size} + 9'd63;
  assign load_second = {2'b00, load_offset} + {1'b0, half_skip(next_code)};
  assign load_drop_end = {3'b000, load_offset} + {1'b0, load_size} + (load_last ? 9'd63 : 9'd0);

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_code <= next_code;
      line_start <= next_start;
      line_index <= load_index;
      need_head <= load_head_end[7:6];
      need_line <= load_line_end[7:6];
      drop_head <= load_second[6];
      drop_line <= load_drop_end[7:6] - {1'b0, load_second[6]};
      second_offset <= load_second[5:1];
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      window_phase <= 1'b0;
      window_offset <= load_offset[5:1];
    end else if (window_issue) begin
      window_phase <= 1'b1;
      window_offset <= second_offset;
    end
  end

  // Stage 1, window alignment and placement
  fill_window u_window (
    .low    (fifo_low),
    .high   (fifo_high),
    .offset (window_offset),
    .window (window)
  );

  fill_place u_place (
    .clk        (clk),
    .load       (advance),
    .hold_base  (window_issue & !window_phase),
    .window     (window),
    .code       (line_code),
    .half       (window_phase),
    .base_word  (place_base),
    .delta_beat (place_delta),
    .split_word (place_split_word),
    .split_half (place_split_half)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      place_last <= 1'b0;
    end else if (advance) begin
      place_valid <= window_issue;
      place_last <= window_issue & window_phase & (line_index == 5'd31);
    end
  end

  // Stage 2, base plus delta
  fill_add u_add (
    .clk        (clk),
    .load       (advance),
    .base_word  (place_base),
    .delta_beat (place_delta),
    .split_word (place_split_word),
    .split_half (place_split_half),
    .line_beat  (out_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (advance) begin
      out_valid <= place_valid;
      out_last <= place_last;
    end
  end

endmodule
