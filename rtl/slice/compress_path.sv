// Compress datapath

module compress_path #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_first,
  input  logic [7:0]   enc_mask,
  input  logic         beat_buffer,
  output logic         store_valid,
  output logic         store_buffer,
  output logic [5:0]   store_word,
  output logic [511:0] store_data,
  output logic         tile_done,
  output logic         tile_done_buffer,
  output logic [127:0] tile_codes,
  output logic [12:0]  tile_length,
  output logic [6:0]   tile_beats
);

  import ce_pkg::*;

  localparam int BEAT_BITS = LANES * 32;

  // A line is two beats, so one line per two cycles needs a whole beat per cycle.
  if (LANES * 4 != BEAT_BYTES) begin : g_lanes_check
    $error("LANES must be 16: the path takes one 512-bit beat per cycle");
  end

  // Register the input beat
  logic                 in_valid;
  logic                 in_first;
  logic [BEAT_BITS-1:0] in_data;
  logic [7:0]           in_mask;
  logic                 in_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= beat_valid;
      in_first <= beat_valid & beat_first;
    end
  end

  always_ff @(posedge clk) begin
    in_data   <= beat_data;
    in_mask   <= enc_mask;
    in_buffer <= beat_buffer;
  end

  // Count beats within the tile
  logic [5:0] beat_count;
  logic [5:0] beat_index;
  logic [7:0] tile_mask;
  logic       tile_buffer;

  assign beat_index = in_first ? 6'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 6'd0;
    end else if (in_valid) begin
      beat_count <= beat_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_first) begin
      tile_mask   <= in_mask;
      tile_buffer <= in_buffer;
    end
  end

  // Carry each line's controls to the select stage
  localparam int LINE_STAGES = 5;

  // Keep the stages in packed vectors. Sign-off's RTL reader numbers the
  // elements of an unpacked array from the far end, so its names would pair
  // stage 1 of the netlist with stage 4.
  logic [LINE_STAGES:0]      line_valid;
  logic [LINE_STAGES:0]      line_first;
  logic [LINE_STAGES:0]      line_last;
  logic [LINE_STAGES:0][7:0] line_mask;
  logic [LINE_STAGES:0]      line_tile_buffer;

  assign line_valid[0]       = in_valid & beat_index[0];
  assign line_first[0]       = beat_index[5:1] == 5'd0;
  assign line_last[0]        = &beat_index[5:1];
  assign line_mask[0]        = tile_mask;
  assign line_tile_buffer[0] = tile_buffer;

  for (genvar stage = 1; stage <= LINE_STAGES; stage++) begin : g_line_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_valid[stage] <= 1'b0;
      end else begin
        line_valid[stage] <= line_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      line_first[stage]       <= line_first[stage-1];
      line_last[stage]        <= line_last[stage-1];
      line_mask[stage]        <= line_mask[stage-1];
      line_tile_buffer[stage] <= line_tile_buffer[stage-1];
    end
  end

  // Hold the beats until the packer takes them
  logic [BEAT_BITS-1:0] fit_beat;
  logic [BEAT_BITS-1:0] pack_beat;

  line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk        (clk),
    .beat_valid (in_valid),
    .beat_data  (in_data),
    .fit_beat   (fit_beat),
    .pack_beat  (pack_beat)
  );

  // Find the line minimum at each word size
  logic [63:0] line_min8;
  logic [31:0] line_min4;
  logic [15:0] line_min2;

  min_search #(
    .LANES (LANES)
  ) u_min_search (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (in_valid),
    .beat_second (beat_index[0]),
    .beat_data   (in_data),
    .line_min8   (line_min8),
    .line_min4   (line_min4),
    .line_min2   (line_min2)
  );

  // Test every encoding, one beat per cycle
  logic [7:0]           line_fit;
  logic [63:0]          base8;
  logic [31:0]          base4;
  logic [15:0]          base2;

  delta_fit #(
    .LANES (LANES)
  ) u_delta_fit (
    .clk       (clk),
    .beat_data (fit_beat),
    .line_min8 (line_min8),
    .line_min4 (line_min4),
    .line_min2 (line_min2),
    .base_load (line_valid[4]),
    .line_fit  (line_fit),
    .base8     (base8),
    .base4     (base4),
    .base2     (base2)
  );

  // Choose the code and place the line
  logic       chunk_valid;
  logic [8:0] chunk_code;
  logic [4:0] chunk_rotate;
  logic [4:0] chunk_start;
  logic [5:0] chunk_length;
  logic       chunk_first;
  logic       chunk_last;
  logic       chunk_buffer;

  encode_select u_encode_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .line_valid       (line_valid[LINE_STAGES]),
    .line_first       (line_first[LINE_STAGES]),
    .line_last        (line_last[LINE_STAGES]),
    .line_mask        (line_mask[LINE_STAGES]),
    .line_buffer      (line_tile_buffer[LINE_STAGES]),
    .line_fit         (line_fit),
    .chunk_valid      (chunk_valid),
    .chunk_code       (chunk_code),
    .chunk_rotate     (chunk_rotate),
    .chunk_start      (chunk_start),
    .chunk_length     (chunk_length),
    .chunk_first      (chunk_first),
    .chunk_last       (chunk_last),
    .chunk_buffer     (chunk_buffer),
    .tile_codes       (tile_codes),
    .tile_length      (tile_length),
    .tile_beats       (tile_beats),
    .tile_done_buffer (tile_done_buffer)
  );

  // Pack the chosen bytes into tile words
  line_packer #(
    .LANES (LANES)
  ) u_line_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .chunk_valid  (chunk_valid),
    .chunk_code   (chunk_code),
    .chunk_rotate (chunk_rotate),
    .chunk_start  (chunk_start),
    .chunk_length (chunk_length),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .chunk_buffer (chunk_buffer),
    .raw_beat     (pack_beat),
    .base8        (base8),
    .base4        (base4),
    .base2        (base2),
    .store_valid  (store_valid),
    .store_buffer (store_buffer),
    .store_word   (store_word),
    .store_data   (store_data),
    .tile_done    (tile_done)
  );

endmodule
