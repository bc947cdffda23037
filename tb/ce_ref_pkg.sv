// Engine reference model

package ce_ref_pkg;

  // Byte k of a line or tile is bits 8k+7 to 8k, and code j of an entry is bits 4j+3 to 4j.
  typedef bit [1023:0] line_t;
  typedef bit [32767:0] tile_t;
  typedef bit [127:0] entry_t;

  // Descriptor fields
  typedef struct packed {
    bit [35:0] reserved_127;
    bit [27:0] destination;
    bit [3:0]  reserved_63;
    bit [27:0] source;
    bit [2:0]  reserved_31;
    bit [12:0] count;
    bit [7:0]  tag;
    bit [3:0]  reserved_7;
    bit        invalidate;
    bit        fence;
    bit [1:0]  opcode;
  } descriptor_t;

  // The functions are static members of a class so that the simulator keeps one copy of
  // each, where it would otherwise expand a package function at every call.
  class ce_model;

    // Give each code's size
    static function int code_size(input bit [3:0] code);
      case (code)
        4'd0: return 0;
        4'd1: return 8;
        4'd2: return 24;
        4'd3: return 36;
        4'd4: return 40;
        4'd5: return 66;
        4'd6: return 68;
        4'd7: return 72;
        4'd8: return 128;
        default: return -1;
      endcase
    endfunction

    // Give base-delta word sizes
    static function int word_bytes(input bit [3:0] code);
      case (code)
        4'd2, 4'd4, 4'd7: return 8;
        4'd3, 4'd6: return 4;
        4'd5: return 2;
        default: return 0;
      endcase
    endfunction

    static function int delta_bytes(input bit [3:0] code);
      case (code)
        4'd2, 4'd3, 4'd5: return 1;
        4'd4, 4'd6: return 2;
        4'd7: return 4;
        default: return 0;
      endcase
    endfunction

    static function bit [63:0] byte_mask(input int bytes);
      return (bytes >= 8) ? '1 : ((64'd1 << (8 * bytes)) - 1);
    endfunction

    static function bit [63:0] get_word(input line_t line, input int index, input int bytes);
      return 64'(line >> (8 * bytes * index)) & byte_mask(bytes);
    endfunction

    static function line_t put_word(input line_t line, input int index, input int bytes,
                                    input bit [63:0] value);
      bit [63:0] field = value & byte_mask(bytes);
      line_t mask = line_t'(byte_mask(bytes)) << (8 * bytes * index);
      return (line & ~mask) | (line_t'(field) << (8 * bytes * index));
    endfunction

    static function bit [63:0] smallest_word(input line_t line, input int bytes);
      bit [63:0] smallest = get_word(line, 0, bytes);
      bit [63:0] value;
      for (int i = 1; i < 128 / bytes; i++) begin
        value = get_word(line, i, bytes);
        if (value < smallest)
          smallest = value;
      end
      return smallest;
    endfunction

    // Test one code against a line
    static function bit code_fits(input line_t line, input bit [3:0] code);
      int width;
      int delta;
      bit [63:0] smallest;

      case (code)
        4'd0: return line == 0;
        4'd1: begin
          for (int i = 1; i < 16; i++)
            if (get_word(line, i, 8) != get_word(line, 0, 8))
              return 0;
          return 1;
        end
        4'd8: return 1;
        4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7: begin
          width = word_bytes(code);
          delta = delta_bytes(code);
          smallest = smallest_word(line, width);
          for (int i = 0; i < 128 / width; i++)
            if (((get_word(line, i, width) - smallest) >> (8 * delta)) != 0)
              return 0;
          return 1;
        end
        default: return 0;
      endcase
    endfunction

    // Pick the lowest fitting code
    static function bit [3:0] choose_code(input line_t line, input bit [7:0] mask);
      for (int k = 0; k < 8; k++)
        if (mask[k] && code_fits(line, 4'(k)))
          return 4'(k);
      return 4'd8;
    endfunction

    // Encode one line
    static function line_t encode_line(input line_t line, input bit [3:0] code);
      line_t encoded = 0;
      int width;
      int delta;
      bit [63:0] smallest;
      bit [63:0] difference;

      case (code)
        4'd0: ;
        4'd1: encoded = line_t'(get_word(line, 0, 8));
        4'd8: encoded = line;
        default: begin
          width = word_bytes(code);
          delta = delta_bytes(code);
          smallest = smallest_word(line, width);
          encoded = line_t'(smallest);
          for (int i = 0; i < 128 / width; i++) begin
            difference = (get_word(line, i, width) - smallest) & byte_mask(delta);
            encoded |= line_t'(difference) << (8 * (width + i * delta));
          end
        end
      endcase
      return encoded;
    endfunction

    // Decode one line
    static function line_t decode_line(input line_t encoded, input bit [3:0] code);
      line_t line = 0;
      int width;
      int delta;
      bit [63:0] base;
      bit [63:0] difference;

      case (code)
        4'd0: ;
        4'd1: begin
          for (int i = 0; i < 16; i++)
            line = put_word(line, i, 8, get_word(encoded, 0, 8));
        end
        4'd8: line = encoded;
        default: begin
          width = word_bytes(code);
          delta = delta_bytes(code);
          base = get_word(encoded, 0, width);
          for (int i = 0; i < 128 / width; i++) begin
            difference = 64'(encoded >> (8 * (width + i * delta))) & byte_mask(delta);
            line = put_word(line, i, width, base + difference);
          end
        end
      endcase
      return line;
    endfunction

    static function line_t tile_line(input tile_t tile, input int index);
      return line_t'(tile >> (1024 * index));
    endfunction

    static function line_t size_mask(input int size);
      return (size >= 128) ? '1 : ((line_t'(1) << (8 * size)) - 1);
    endfunction

    // Pack a tile
    static function void pack_tile(input tile_t tile, input bit [7:0] mask, output entry_t codes,
                                   output tile_t image, output int length);
      line_t line;
      line_t encoded;
      bit [3:0] code;

      image = 0;
      codes = 0;
      length = 0;
      for (int j = 0; j < 32; j++) begin
        line = tile_line(tile, j);
        code = choose_code(line, mask);
        codes[4*j +: 4] = code;
        encoded = encode_line(line, code) & size_mask(code_size(code));
        image |= tile_t'(encoded) << (8 * length);
        length += code_size(code);
      end
    endfunction

    // Unpack a tile, 0 on an illegal code
    static function bit unpack_tile(input tile_t image, input entry_t codes, output tile_t tile,
                                    output int length);
      line_t encoded;
      bit [3:0] code;

      tile = 0;
      length = 0;
      for (int j = 0; j < 32; j++)
        if (codes[4*j +: 4] > 4'd8)
          return 0;
      for (int j = 0; j < 32; j++) begin
        code = codes[4*j +: 4];
        encoded = line_t'(image >> (8 * length)) & size_mask(code_size(code));
        tile |= tile_t'(decode_line(encoded, code)) << (1024 * j);
        length += code_size(code);
      end
      return 1;
    endfunction

    static function int packed_length(input entry_t codes);
      int length = 0;
      for (int j = 0; j < 32; j++)
        length += code_size(codes[4*j +: 4]);
      return length;
    endfunction

    static function int packed_beats(input int length);
      return (length + 63) / 64;
    endfunction

    // Find a descriptor's rejection
    static function bit [3:0] descriptor_rejection(input descriptor_t d);
      longint source_end;
      longint destination_end;

      source_end = longint'(d.source) + longint'(d.count);
      destination_end = longint'(d.destination) + longint'(d.count);
      if (d.opcode > 2'd1 || d.reserved_7 != 0 || d.reserved_31 != 0 || d.reserved_63 != 0 ||
          d.reserved_127 != 0 || d.count == 0 || d.count > 13'd4096 ||
          source_end > (longint'(1) << 28) || destination_end > (longint'(1) << 28))
        return 4'd5;
      if (d.opcode == 2'd0 && d.source == d.destination)
        return 4'd0;
      if (longint'(d.source) < destination_end && longint'(d.destination) < source_end)
        return 4'd4;
      return 4'd0;
    endfunction

  endclass

endpackage
