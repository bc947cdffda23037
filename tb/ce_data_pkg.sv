// Test data for the testbench

package ce_data_pkg;

  import ce_ref_pkg::*;
  import ce_tb_pkg::*;

  typedef enum int {
    MIXED,
    RAW,
    ZERO,
    REPEAT,
    EVERY_CODE,
    ZERO_AND_REPEAT,
    ZERO_AND_RAW,
    BOUNDARY,
    SMALL,
    EDGES
  } profile_t;

  // Words of the vectors file
  localparam int VECTOR_CASES = 256;
  logic [511:0] vectors [1 + 130 * VECTOR_CASES];

  class ce_data;

    // Build a base-delta line
    // A word draws only when its delta is left to chance, so that no draw is thrown away.
    static function line_t base_delta_line(input int width, input bit [63:0] base,
                                           input bit [63:0] range, input bit [63:0] largest);
      line_t line = 0;
      int words = 128 / width;
      int smallest_at = random_range(0, words - 1);
      int largest_at = random_range(0, words - 1);
      bit [63:0] delta;
      for (int i = 0; i < words; i++) begin
        delta = 0;
        if (i == largest_at && i != smallest_at)
          delta = largest;
        if (i != largest_at && i != smallest_at && range > 1)
          delta = random64() % range;
        line = ce_model::put_word(line, i, width, base + delta);
      end
      return line;
    endfunction

    static function line_t random_line();
      line_t line;
      for (int i = 0; i < 32; i++)
        line[32*i +: 32] = random32();
      return line;
    endfunction

    // Build a line for one code
    static function line_t make_line(input int code);
      line_t line = 0;
      bit [63:0] value;
      bit [63:0] range;
      bit [63:0] largest;

      // Draw the base, then the largest delta
      case (code)
        0: ;
        1: begin
          value = random64() | 64'h1;
          for (int i = 0; i < 16; i++)
            line = ce_model::put_word(line, i, 8, value);
        end
        2, 4, 7: begin
          value = random64() >> 1;
          range = 64'd256;
          if (code == 2)
            largest = 64'(random_range(1, 255));
          if (code == 4) begin
            range = 64'd65536;
            largest = 64'(random_range(256, 65535));
          end
          if (code == 7) begin
            range = 64'h1_0000_0000;
            largest = 64'(random32()) | 64'h1_0000;
          end
          line = base_delta_line(8, value, range, largest);
        end
        3, 6: begin
          value = 64'(random32() >> 1);
          range = 64'd256;
          if (code == 3)
            largest = 64'(random_range(1, 255));
          if (code == 6) begin
            range = 64'd65536;
            largest = 64'(random_range(256, 65535));
          end
          line = base_delta_line(4, value, range, largest);
        end
        5: begin
          value = 64'(random32() % 32768);
          largest = 64'(random_range(1, 255));
          line = base_delta_line(2, value, 64'd256, largest);
        end
        default: line = random_line();
      endcase
      return line;
    endfunction

    // Build lines at range edges
    static function line_t boundary_line(input int index);
      case (index % 16)
        0: return base_delta_line(8, random64() >> 1, 64'd1, 64'd255);
        1: return base_delta_line(8, random64() >> 1, 64'd1, 64'd256);
        2: return base_delta_line(8, random64() >> 1, 64'd1, 64'd65535);
        3: return base_delta_line(8, random64() >> 1, 64'd1, 64'd65536);
        4: return base_delta_line(8, random64() >> 1, 64'd1, 64'hFFFF_FFFF);
        5: return base_delta_line(8, random64() >> 1, 64'd1, 64'h1_0000_0000);
        6: return base_delta_line(4, 64'h7FFF_FF80, 64'd1, 64'd255);
        7: return base_delta_line(4, 64'(random32() >> 1), 64'd1, 64'd256);
        8: return base_delta_line(4, 64'(random32() >> 1), 64'd1, 64'd65535);
        9: return base_delta_line(4, 64'(random32() >> 1), 64'd1, 64'd65536);
        10: return base_delta_line(2, 64'h7F80, 64'd1, 64'd255);
        11: return base_delta_line(2, 64'h1000, 64'd1, 64'd256);
        12: return base_delta_line(8, 64'hFFFF_FFFF_FFFF_FF00, 64'd256, 64'd255);
        13: return base_delta_line(8, 64'h7FFF_FFFF_FFFF_FFF0, 64'd1, 64'd32);
        14: return base_delta_line(4, 64'hFFFF_0000, 64'd65536, 64'd65535);
        default: return base_delta_line(2, 64'hFF00, 64'd256, 64'd255);
      endcase
    endfunction

    // Build a line with one word at a delta limit. The base is random in every bit, so each
    // fit test sees borrows at every position.
    static function line_t edge_line();
      int widths [3] = '{2, 4, 8};
      int width = widths[random_range(0, 2)];
      int words = 128 / width;
      int limit_bits = 8;
      bit [63:0] limit;
      bit [63:0] base;
      bit [63:0] delta;
      int edge_at;
      int smallest_at;
      int choice;
      line_t line = 0;

      if (width == 4)
        limit_bits = 8 << random_range(0, 1);
      if (width == 8)
        limit_bits = 8 << random_range(0, 2);
      limit = 64'd1 << limit_bits;
      edge_at = random_range(0, words - 1);
      smallest_at = random_range(0, words - 1);

      // Keep the words from wrapping
      base = random64();
      if (width == 8)
        base = base >> 1;
      if (width != 8)
        base = base % ((64'd1 << (8 * width)) - 2 * limit);

      // End some bases in a run of ones, so a small delta carries far
      if (chance(40))
        base = (base >> 1) | ((64'd1 << random_range(1, 8 * width - 2)) - 1);

      for (int i = 0; i < words; i++) begin
        delta = 0;
        if (i == edge_at) begin
          choice = random_range(0, 4);
          case (choice)
            0: delta = limit - 1;
            1: delta = limit;
            2: delta = limit + 64'(random_range(1, 255));
            3: delta = limit + (random64() % limit);
            default: delta = limit - 64'(random_range(1, 255));
          endcase
        end
        if (i != edge_at && i != smallest_at) begin
          choice = random_range(0, 3);
          case (choice)
            0: delta = limit - 1 - 64'(random_range(0, 3));
            1: delta = random64() % limit;
            2: delta = 64'(random_range(0, 3));
            default: delta = (random64() % limit) | (limit >> 1);
          endcase
        end
        line = ce_model::put_word(line, i, width, base + delta);
      end
      return line;
    endfunction

    static function tile_t put_line(input tile_t tile, input int index, input line_t line);
      tile[1024 * index +: 1024] = line;
      return tile;
    endfunction

    static function int tile_beats(input tile_t tile, input bit [7:0] mask);
      entry_t codes;
      tile_t image;
      int length;
      ce_model::pack_tile(tile, mask, codes, image, length);
      return ce_model::packed_beats(length);
    endfunction

    // Build a tile
    static function tile_t make_tile(input profile_t profile);
      tile_t tile = 0;
      line_t line;
      int code;
      for (int j = 0; j < 32; j++) begin
        case (profile)
          MIXED: code = random_or(40, 8, 0, 7);
          SMALL: code = random_range(0, 7);
          RAW: code = 8;
          ZERO: code = 0;
          REPEAT: code = 1;
          EVERY_CODE: code = j % 9;
          ZERO_AND_REPEAT: code = (j % 3 == 0) ? 0 : 1;
          ZERO_AND_RAW: code = (j % 2 == 0) ? 0 : 8;
          EDGES: code = random_or(85, -1, 0, 1);
          default: code = -1;
        endcase
        if (profile == EDGES && code < 0)
          line = edge_line();
        if (profile == BOUNDARY)
          line = boundary_line(j);
        if (profile != BOUNDARY && !(profile == EDGES && code < 0))
          line = make_line(code);
        tile[1024 * j +: 1024] = line;
      end

      // Keep mixed tiles within 63 beats so the table beat fits
      if (profile == MIXED)
        for (int j = 0; j < 32 && tile_beats(tile, 8'hFF) > 63; j++)
          tile[1024 * j +: 1024] = make_line(1);
      return tile;
    endfunction

    static function tile_t random_tile();
      tile_t tile;
      for (int i = 0; i < 1024; i++)
        tile[32*i +: 32] = random32();
      return tile;
    endfunction

    // Read one vector case
    static function void vector_case(input int index, output tile_t source, output bit [7:0] mask,
                                     output int length, output int beats, output entry_t codes,
                                     output tile_t image);
      int base = 1 + 130 * index;
      bit [511:0] header;
      for (int w = 0; w < 64; w++) begin
        source[512 * w +: 512] = vectors[base + w];
        image[512 * w +: 512] = vectors[base + 66 + w];
      end
      header = vectors[base + 64];
      mask = header[7:0];
      length = int'(header[28:16]);
      beats = int'(header[38:32]);
      codes = vectors[base + 65][127:0];
    endfunction

    // Generate vector cases
    static function void generate_vectors(input int count);
      bit [7:0] masks [8] = '{8'hFF, 8'h00, 8'hFE, 8'h01, 8'h55, 8'hAA, 8'h7F, 8'h80};
      profile_t profiles [6] = '{MIXED, EVERY_CODE, BOUNDARY, RAW, ZERO_AND_REPEAT, SMALL};
      tile_t source;
      tile_t image;
      entry_t codes;
      int length;
      int base;
      vectors[0] = 512'(count);
      for (int c = 0; c < count; c++) begin
        base = 1 + 130 * c;
        source = ce_data::make_tile(profiles[c % 6]);
        ce_model::pack_tile(source, masks[c % 8], codes, image, length);
        vectors[base + 64] = '0;
        vectors[base + 64][7:0] = masks[c % 8];
        vectors[base + 64][28:16] = 13'(length);
        vectors[base + 64][38:32] = 7'(ce_model::packed_beats(length));
        vectors[base + 65] = 512'(codes);
        for (int w = 0; w < 64; w++) begin
          vectors[base + w] = source[512 * w +: 512];
          vectors[base + 66 + w] = image[512 * w +: 512];
        end
      end
    endfunction

  endclass

endpackage
