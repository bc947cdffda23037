// Encoding select and place

module encode_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_valid,
  input  logic         line_first,
  input  logic         line_last,
  input  logic [7:0]   line_mask,
  input  logic         line_buffer,
  input  logic [7:0]   line_fit,
  output logic         chunk_valid,
  output logic [8:0]   chunk_code,
  output logic [4:0]   chunk_rotate,
  output logic [4:0]   chunk_start,
  output logic [5:0]   chunk_length,
  output logic         chunk_first,
  output logic         chunk_last,
  output logic         chunk_buffer,
  output logic [127:0] tile_codes,
  output logic [12:0]  tile_length,
  output logic [6:0]   tile_beats,
  output logic         tile_done_buffer
);

  // A line leaves as two chunks, one per beat. The first carries the base and
  // the first beat's deltas, the second the second beat's deltas. The packer
  // finds a base in the top bytes of its input, so the first chunk is rotated
  // by its start plus the base size. Every size is even, so offsets and sizes
  // count 2-byte units.
  localparam logic [6:0] LINE_UNITS   [9] = '{7'd0, 7'd4, 7'd12, 7'd18, 7'd20, 7'd33, 7'd34, 7'd36, 7'd64};
  localparam logic [5:0] FIRST_UNITS  [9] = '{6'd0, 6'd4, 6'd8, 6'd10, 6'd12, 6'd17, 6'd18, 6'd20, 6'd32};
  localparam logic [5:0] SECOND_UNITS [9] = '{6'd0, 6'd0, 6'd4, 6'd8, 6'd8, 6'd16, 6'd16, 6'd16, 6'd32};
  localparam logic [2:0] BASE_UNITS   [9] = '{3'd0, 3'd4, 3'd4, 3'd2, 3'd4, 3'd1, 3'd2, 3'd4, 3'd0};

  // Pick the lowest allowed code that fits
  logic [8:0] allowed;
  logic [8:0] code_hot;

  assign allowed = {1'b1, line_fit & line_mask};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      code_hot[k] = allowed[k];
      for (int j = 0; j < k; j++) begin
        code_hot[k] = code_hot[k] & ~allowed[j];
      end
    end
  end

  // Look up the sizes of the chosen code
  logic [6:0] line_units;
  logic [5:0] first_units;
  logic [5:0] second_units;
  logic [2:0] base_units;
  logic [3:0] code;

  always_comb begin
    line_units   = 7'd0;
    first_units  = 6'd0;
    second_units = 6'd0;
    base_units   = 3'd0;
    code         = 4'd0;
    for (int k = 0; k < 9; k++) begin
      line_units   = line_units | (code_hot[k] ? LINE_UNITS[k] : 7'd0);
      first_units  = first_units | (code_hot[k] ? FIRST_UNITS[k] : 6'd0);
      second_units = second_units | (code_hot[k] ? SECOND_UNITS[k] : 6'd0);
      base_units   = base_units | (code_hot[k] ? BASE_UNITS[k] : 3'd0);
      code         = code | (code_hot[k] ? 4'(k) : 4'd0);
    end
  end

  // Advance the running tile offset
  logic [11:0] tile_offset;
  logic [11:0] line_offset;
  logic [11:0] next_offset;

  assign line_offset = line_first ? 12'd0 : tile_offset;
  assign next_offset = line_offset + {5'd0, line_units};

  always_ff @(posedge clk) begin
    if (line_valid) begin
      tile_offset <= next_offset;
    end
  end

  // Hold the second chunk for the next cycle
  logic       second_valid;
  logic [8:0] second_code;
  logic [4:0] second_start;
  logic [5:2] second_length;
  logic       second_last;
  logic       second_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_code   <= code_hot;
    second_start  <= line_offset[4:0] + first_units[4:0];
    second_length <= second_units[5:2];
    second_last   <= line_last;
    second_buffer <= line_buffer;
  end

  // Hand the packer one chunk per cycle
  // A line reaches this stage at most every other cycle, so its first chunk
  // never meets the previous line's second chunk.
  assign chunk_valid  = line_valid | second_valid;
  assign chunk_code   = second_valid ? second_code : code_hot;
  assign chunk_rotate = second_valid ? second_start : line_offset[4:0] + {2'd0, base_units};
  assign chunk_start  = second_valid ? second_start : line_offset[4:0];
  assign chunk_length = second_valid ? {second_length, 2'd0} : first_units;
  assign chunk_first  = ~second_valid & line_first;
  assign chunk_last   = second_valid & second_last;
  assign chunk_buffer = second_valid ? second_buffer : line_buffer;

  // Collect the codes of the tile
  logic [123:0] code_shift;

  always_ff @(posedge clk) begin
    if (line_valid) begin
      code_shift <= {code, code_shift[123:4]};
    end
  end

  // Report the tile at its last line
  // The report is loaded before the tile's last store and stays until the
  // next tile's last line, at least 64 cycles later.
  logic [11:0] tile_units;
  logic        beats_due;

  always_ff @(posedge clk) begin
    if (line_valid & line_last) begin
      tile_codes       <= {code, code_shift};
      tile_units       <= next_offset;
      tile_done_buffer <= line_buffer;
    end
  end

  assign tile_length = {tile_units, 1'b0};

  // Round the length up to whole beats a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_due <= 1'b0;
    end else begin
      beats_due <= line_valid & line_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beats_due) begin
      tile_beats <= tile_units[11:5] + {6'd0, tile_units[4:0] != 5'd0};
    end
  end

endmodule
