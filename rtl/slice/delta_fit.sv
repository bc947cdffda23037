// Delta fit test

module delta_fit #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic [LANES*32-1:0]    beat_data,
  input  logic [63:0]            line_min8,
  input  logic [31:0]            line_min4,
  input  logic [15:0]            line_min2,
  input  logic                   base_load,
  output logic [7:0]             line_fit,
  output logic [63:0]            base8,
  output logic [31:0]            base4,
  output logic [15:0]            base2
);

  import ce_pkg::*;

  localparam int WORDS8 = LANES / 2;
  localparam int WORDS4 = LANES;
  localparam int WORDS2 = LANES * 2;

  // A word fits when the word minus the line minimum, which is never negative,
  // is below the delta range. The bits below the range give only a carry. The
  // bits above it fit when they sum to zero with that carry, which is decided
  // bit by bit from the word and the minimum alone (A + B + c = 0 holds
  // exactly when every bit of A ^ B equals the OR of the bits below it), so no
  // carry runs through them. The packer subtracts again for the deltas, which
  // costs less than holding them here until the code is known.

  // Test the 8-byte words
  logic [WORDS8-1:0] equal8;
  logic [WORDS8-1:0] fit8_1;
  logic [WORDS8-1:0] fit8_2;
  logic [WORDS8-1:0] fit8_4;

  for (genvar i = 0; i < WORDS8; i++) begin : g_word8
    logic [63:0] word;
    logic [63:9] zero_bit;
    logic        carry8;
    logic        carry16;
    logic        carry32;

    assign word = beat_data[64*i +: 64];

    // Find the carries out of the low 8, 16 and 32 bits
    assign carry8  = word[7:0] >= line_min8[7:0];
    assign carry16 = (word[15:8] > line_min8[15:8]) | ((word[15:8] == line_min8[15:8]) & carry8);
    assign carry32 = (word[31:16] > line_min8[31:16]) | ((word[31:16] == line_min8[31:16]) & carry16);

    for (genvar b = 9; b < 64; b++) begin : g_bit
      assign zero_bit[b] = (word[b] ~^ line_min8[b]) == (word[b-1] | ~line_min8[b-1]);
    end

    assign equal8[i] = word == line_min8;
    assign fit8_1[i] = ((word[8] ~^ line_min8[8]) == carry8) & (&zero_bit[63:9]);
    assign fit8_2[i] = ((word[16] ~^ line_min8[16]) == carry16) & (&zero_bit[63:17]);
    assign fit8_4[i] = ((word[32] ~^ line_min8[32]) == carry32) & (&zero_bit[63:33]);
  end

  // Test the 4-byte words
  logic [WORDS4-1:0] fit4_1;
  logic [WORDS4-1:0] fit4_2;

  for (genvar i = 0; i < WORDS4; i++) begin : g_word4
    logic [31:0] word;
    logic [31:9] zero_bit;
    logic        carry8;
    logic        carry16;

    assign word = beat_data[32*i +: 32];

    assign carry8  = word[7:0] >= line_min4[7:0];
    assign carry16 = (word[15:8] > line_min4[15:8]) | ((word[15:8] == line_min4[15:8]) & carry8);

    for (genvar b = 9; b < 32; b++) begin : g_bit
      assign zero_bit[b] = (word[b] ~^ line_min4[b]) == (word[b-1] | ~line_min4[b-1]);
    end

    assign fit4_1[i] = ((word[8] ~^ line_min4[8]) == carry8) & (&zero_bit[31:9]);
    assign fit4_2[i] = ((word[16] ~^ line_min4[16]) == carry16) & (&zero_bit[31:17]);
  end

  // Test the 2-byte words
  logic [WORDS2-1:0] fit2_1;

  for (genvar i = 0; i < WORDS2; i++) begin : g_word2
    logic [15:0] word;
    logic [15:9] zero_bit;
    logic        carry8;

    assign word = beat_data[16*i +: 16];

    assign carry8 = word[7:0] >= line_min2[7:0];

    for (genvar b = 9; b < 16; b++) begin : g_bit
      assign zero_bit[b] = (word[b] ~^ line_min2[b]) == (word[b-1] | ~line_min2[b-1]);
    end

    assign fit2_1[i] = ((word[8] ~^ line_min2[8]) == carry8) & (&zero_bit[15:9]);
  end

  // Reduce the word tests to the beat
  logic [7:0] beat_fit;

  assign beat_fit[int'(CODE_ZERO)]   = (line_min8 == 64'd0) & (&equal8);
  assign beat_fit[int'(CODE_REPEAT)] = &equal8;
  assign beat_fit[int'(CODE_B8D1)]   = &fit8_1;
  assign beat_fit[int'(CODE_B4D1)]   = &fit4_1;
  assign beat_fit[int'(CODE_B8D2)]   = &fit8_2;
  assign beat_fit[int'(CODE_B2D1)]   = &fit2_1;
  assign beat_fit[int'(CODE_B4D2)]   = &fit4_2;
  assign beat_fit[int'(CODE_B8D4)]   = &fit8_4;

  // Register the beat, then delay it by one beat
  logic [7:0] fit_now;
  logic [7:0] fit_late;

  always_ff @(posedge clk) begin
    fit_now  <= beat_fit;
    fit_late <= fit_now;
  end

  // Combine the two beats of the line
  assign line_fit = fit_now & fit_late;

  // Keep the minimum as the base for the packer
  always_ff @(posedge clk) begin
    if (base_load) begin
      base8 <= line_min8;
      base4 <= line_min4;
      base2 <= line_min2;
    end
  end

endmodule
