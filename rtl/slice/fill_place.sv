// Fill base and delta placement

module fill_place
  import ce_pkg::*;
(
  input  logic         clk,
  input  logic         load,
  input  logic         hold_base,
  input  logic [511:0] window,
  input  logic [3:0]   code,
  input  logic         half,
  output logic [63:0]  base_word,
  output logic [511:0] delta_beat,
  output logic         split_word,
  output logic         split_half
);

  logic [63:0]  held_base;
  logic [63:0]  base_source;
  logic [63:0]  base_fill;
  logic [511:0] delta_fill;

  // Take the base from the first half
  assign base_source = half ? held_base : window[63:0];

  always_ff @(posedge clk) begin
    if (hold_base) begin
      held_base <= window[63:0];
    end
  end

  // Repeat the base over each 8-byte word
  always_comb begin
    case (code)
      CODE_REPEAT,
      CODE_B8D1,
      CODE_B8D2,
      CODE_B8D4: base_fill = base_source;
      CODE_B4D1,
      CODE_B4D2: base_fill = {2{base_source[31:0]}};
      CODE_B2D1: base_fill = {4{base_source[15:0]}};
      default:   base_fill = 64'd0;
    endcase
  end

  // Place each delta at the low end of its word
  always_comb begin
    delta_fill = '0;
    for (int word = 0; word < 8; word++) begin
      case (code)
        CODE_B8D1: begin
          delta_fill[64*word +: 8] = window[8*(8+word) +: 8];
        end
        CODE_B4D1: begin
          delta_fill[64*word +: 8] = window[8*(4+2*word) +: 8];
          delta_fill[64*word+32 +: 8] = window[8*(5+2*word) +: 8];
        end
        CODE_B8D2: begin
          delta_fill[64*word +: 16] = window[8*(8+2*word) +: 16];
        end
        CODE_B2D1: begin
          for (int lane = 0; lane < 4; lane++) begin
            delta_fill[64*word+16*lane +: 8] = window[8*(2+4*word+lane) +: 8];
          end
        end
        CODE_B4D2: begin
          delta_fill[64*word +: 16] = window[8*(4+4*word) +: 16];
          delta_fill[64*word+32 +: 16] = window[8*(6+4*word) +: 16];
        end
        CODE_B8D4: begin
          delta_fill[64*word +: 32] = window[8*(8+4*word) +: 32];
        end
        CODE_RAW: begin
          delta_fill[64*word +: 64] = window[64*word +: 64];
        end
        default: begin
          delta_fill[64*word +: 64] = 64'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      base_word <= base_fill;
      delta_beat <= delta_fill;
      split_word <= (code == CODE_B4D1) | (code == CODE_B4D2) | (code == CODE_B2D1);
      split_half <= (code == CODE_B2D1);
    end
  end

endmodule
