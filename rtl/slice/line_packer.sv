// Line packer

module line_packer #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                chunk_valid,
  input  logic [8:0]          chunk_code,
  input  logic [4:0]          chunk_rotate,
  input  logic [4:0]          chunk_start,
  input  logic [5:0]          chunk_length,
  input  logic                chunk_first,
  input  logic                chunk_last,
  input  logic                chunk_buffer,
  input  logic [LANES*32-1:0] raw_beat,
  input  logic [63:0]         base8,
  input  logic [31:0]         base4,
  input  logic [15:0]         base2,
  output logic                store_valid,
  output logic                store_buffer,
  output logic [5:0]          store_word,
  output logic [LANES*32-1:0] store_data,
  output logic                tile_done
);

  import ce_pkg::*;

  localparam int BYTES = LANES * 4;
  localparam int UNITS = LANES * 2;
  localparam int BITS  = LANES * 32;

  // Gather the chunk bytes
  // The low bytes of the words go to the bottom bytes in word order, less the
  // base, and the base goes to the top bytes, so rotating by the start plus
  // the base size puts the base first. Bytes past the chunk length are never
  // taken, which leaves bytes 32 to 55 to the raw line alone.
  localparam int DELTA_BYTES = LANES * 2;

  logic [BITS-1:0]          gathered;
  logic [DELTA_BYTES*8-1:0] word_bytes;

  for (genvar p = 0; p < DELTA_BYTES; p++) begin : g_word_byte
    localparam bit HAS8  = p < LANES / 2;
    localparam bit HAS16 = p < LANES;
    localparam int LOW8  = HAS8 ? p : 0;
    localparam int LOW16 = HAS16 ? p : 0;

    assign word_bytes[8*p +: 8] = ({8{chunk_code[CODE_RAW]}} & raw_beat[8*p +: 8])
                                | ({8{HAS8 & chunk_code[CODE_B8D1]}} & raw_beat[64*LOW8 +: 8])
                                | ({8{HAS16 & chunk_code[CODE_B4D1]}} & raw_beat[32*LOW16 +: 8])
                                | ({8{HAS16 & chunk_code[CODE_B8D2]}} & raw_beat[64*(LOW16/2) + 8*(LOW16%2) +: 8])
                                | ({8{chunk_code[CODE_B2D1]}} & raw_beat[16*p +: 8])
                                | ({8{chunk_code[CODE_B4D2]}} & raw_beat[32*(p/2) + 8*(p%2) +: 8])
                                | ({8{chunk_code[CODE_B8D4]}} & raw_beat[64*(p/4) + 8*(p%4) +: 8]);
  end

  // Pick the base bytes to subtract, which repeat every four bytes
  logic [7:0] base_byte [4];

  for (genvar q = 0; q < 4; q++) begin : g_base_byte
    assign base_byte[q] = ({8{chunk_code[CODE_B8D1]}} & base8[7:0])
                        | ({8{chunk_code[CODE_B4D1]}} & base4[7:0])
                        | ({8{chunk_code[CODE_B2D1]}} & base2[7:0])
                        | ({8{chunk_code[CODE_B8D2]}} & base8[8*(q%2) +: 8])
                        | ({8{chunk_code[CODE_B4D2]}} & base4[8*(q%2) +: 8])
                        | ({8{chunk_code[CODE_B8D4]}} & base8[8*q +: 8]);
  end

  // Subtract in 4-byte lanes with the carry cut at each delta's first byte
  // A separator bit below each byte carries 1 into a delta's first byte and
  // passes the carry on inside a delta, so one sum serves 1-, 2- and 4-byte
  // deltas.
  logic wide_delta;
  logic four_byte_delta;

  assign wide_delta      = chunk_code[CODE_B8D2] | chunk_code[CODE_B4D2] | chunk_code[CODE_B8D4];
  assign four_byte_delta = chunk_code[CODE_B8D4];

  for (genvar lane = 0; lane < DELTA_BYTES / 4; lane++) begin : g_subtract
    logic [35:0] minuend;
    logic [35:0] subtrahend;
    logic [31:0] difference;
    logic [3:0]  separator_unused;

    assign minuend    = {word_bytes[32*lane+24 +: 8], 1'b1, word_bytes[32*lane+16 +: 8], 1'b1,
                         word_bytes[32*lane+8 +: 8], 1'b1, word_bytes[32*lane +: 8], 1'b1};
    assign subtrahend = {~base_byte[3], ~wide_delta, ~base_byte[2], ~four_byte_delta,
                         ~base_byte[1], ~wide_delta, ~base_byte[0], 1'b1};

    assign {difference[31:24], separator_unused[3], difference[23:16], separator_unused[2],
            difference[15:8], separator_unused[1], difference[7:0], separator_unused[0]} = minuend + subtrahend;

    assign gathered[32*lane +: 32] = difference;
  end

  // Place the raw bytes and the base above the deltas
  for (genvar p = DELTA_BYTES; p < BYTES; p++) begin : g_gather
    logic [7:0] value;

    if (p < BYTES - 8) begin : g_raw
      assign value = raw_beat[8*p +: 8];
    end else begin : g_base
      localparam int TOP  = p - (BYTES - 8);
      localparam bit HAS4 = TOP >= 4;
      localparam bit HAS2 = TOP >= 6;
      localparam int TOP4 = HAS4 ? TOP - 4 : 0;
      localparam int TOP2 = HAS2 ? TOP - 6 : 0;

      logic use4;
      logic use2;

      assign use4  = HAS4 & (chunk_code[CODE_B4D1] | chunk_code[CODE_B4D2]);
      assign use2  = HAS2 & chunk_code[CODE_B2D1];
      assign value = chunk_code[CODE_RAW] ? raw_beat[8*p +: 8]
                   : use2 ? base2[8*TOP2 +: 8]
                   : use4 ? base4[8*TOP4 +: 8]
                   : base8[8*TOP +: 8];
    end

    assign gathered[8*p +: 8] = value;
  end

  // Register the gathered chunk
  logic            gather_valid;
  logic [BITS-1:0] gather_data;
  logic [4:0]      gather_rotate;
  logic [4:0]      gather_start;
  logic [5:0]      gather_length;
  logic            gather_first;
  logic            gather_last;
  logic            gather_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_data   <= gathered;
    gather_rotate <= chunk_rotate;
    gather_start  <= chunk_start;
    gather_length <= chunk_length;
    gather_first  <= chunk_first;
    gather_last   <= chunk_last;
    gather_buffer <= chunk_buffer;
  end

  // Rotate the chunk to its place in the word, in 2-byte units
  logic [BITS-1:0] rotated [6];

  assign rotated[0] = gather_data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int SHIFT = BITS / 2 >> level;
    assign rotated[level+1] = gather_rotate[4-level] ? {rotated[level][BITS-SHIFT-1:0], rotated[level][BITS-1:BITS-SHIFT]} : rotated[level];
  end

  // Mark the units from the start and the units below the end
  logic [5:0]       chunk_end;
  logic [UNITS-1:0] from_start;
  logic [UNITS-1:0] below_end;
  logic             complete;
  logic             remainder;

  assign chunk_end  = {1'b0, gather_start} + gather_length;
  assign complete   = chunk_end[5];
  assign remainder  = chunk_end[4:0] != 5'd0;
  assign from_start = {UNITS{1'b1}} << gather_start;
  assign below_end  = ~({UNITS{1'b1}} << chunk_end[4:0]);

  // Merge into the staging word
  // A tile that ends with a full word and a remainder leaves the remainder
  // pending in the staging word, and it is stored in the next cycle while the
  // next tile's first chunk, which starts at byte 0, is merged. A raw chunk
  // that completes a word while one is pending stays pending in turn. Bytes
  // of a last word past the packed length are stored as zero.
  logic [BITS-1:0]  stage;
  logic             pending;
  logic [UNITS-1:0] pending_mask;
  logic [5:0]       pending_word;
  logic             pending_buffer;
  logic [5:0]       word_count;
  logic [5:0]       word_now;
  logic [UNITS-1:0] take;
  logic [UNITS-1:0] keep_rotated;
  logic [UNITS-1:0] keep_stage;
  logic             store_now;
  logic             pend_now;

  assign word_now = gather_first ? 6'd0 : word_count;

  for (genvar p = 0; p < UNITS; p++) begin : g_merge
    logic in_word;

    assign take[p]         = gather_valid & (complete ? from_start[p] | below_end[p] : from_start[p] & below_end[p]);
    assign in_word         = complete | below_end[p];
    assign keep_rotated[p] = ~pending & in_word & from_start[p];
    assign keep_stage[p]   = pending ? pending_mask[p] : in_word & ~from_start[p];
  end

  assign store_now = pending | (gather_valid & (complete | (gather_last & remainder)));
  assign pend_now  = gather_valid & complete & (pending | (gather_last & remainder));

  always_ff @(posedge clk) begin
    for (int p = 0; p < UNITS; p++) begin
      if (take[p]) begin
        stage[16*p +: 16] <= rotated[5][16*p +: 16];
      end
      store_data[16*p +: 16] <= ({16{keep_rotated[p]}} & rotated[5][16*p +: 16]) | ({16{keep_stage[p]}} & stage[16*p +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      pending     <= 1'b0;
      word_count  <= 6'd0;
    end else begin
      store_valid <= store_now;
      pending     <= pend_now;
      if (gather_valid) begin
        word_count <= word_now + {5'd0, complete};
      end
    end
  end

  always_ff @(posedge clk) begin
    store_word     <= pending ? pending_word : word_now;
    store_buffer   <= pending ? pending_buffer : gather_buffer;
    pending_mask   <= pending ? '1 : below_end;
    pending_word   <= pending ? word_now : word_now + 6'd1;
    pending_buffer <= gather_buffer;
  end

  // Report the tile end after its last store
  logic done_delay1;
  logic done_delay2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay1 <= 1'b0;
      done_delay2 <= 1'b0;
      tile_done   <= 1'b0;
    end else begin
      done_delay1 <= gather_valid & gather_last;
      done_delay2 <= done_delay1;
      tile_done   <= done_delay2;
    end
  end

  // Check that a pending word never meets a chunk that needs the store port
  // The checks wait for a first reset, because the registers hold any value
  // until one, while the slice's reset may still read high. Synthesis drops
  // the flag, which nothing else reads.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) pending & gather_valid |-> from_start[0]);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) pending & gather_valid & gather_last |-> complete & ~remainder);

endmodule
