// Line minimum search

module min_search #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                beat_valid,
  input  logic                beat_second,
  input  logic [LANES*32-1:0] beat_data,
  output logic [63:0]         line_min8,
  output logic [31:0]         line_min4,
  output logic [15:0]         line_min2
);

  localparam int WORDS8 = LANES / 2;
  localparam int WORDS4 = LANES;
  localparam int WORDS2 = LANES * 2;

  // Split the beat into words
  logic [63:0] word8 [WORDS8];
  logic [31:0] word4 [WORDS4];
  logic [15:0] word2 [WORDS2];

  for (genvar i = 0; i < WORDS8; i++) begin : g_word8
    assign word8[i] = beat_data[64*i +: 64];
  end

  for (genvar i = 0; i < WORDS4; i++) begin : g_word4
    assign word4[i] = beat_data[32*i +: 32];
  end

  for (genvar i = 0; i < WORDS2; i++) begin : g_word2
    assign word2[i] = beat_data[16*i +: 16];
  end

  // Track the beat through the two tree stages
  logic valid1;
  logic second1;
  logic valid2;
  logic second2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= beat_valid;
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    second1 <= beat_second;
    second2 <= second1;
  end

  // Reduce in the first stage, one level of 8-byte words and two of the others
  logic [63:0] min8_a [WORDS8/2];
  logic [31:0] min4_a [WORDS4/2];
  logic [31:0] min4_b [WORDS4/4];
  logic [15:0] min2_a [WORDS2/2];
  logic [15:0] min2_b [WORDS2/4];

  for (genvar i = 0; i < WORDS8/2; i++) begin : g_min8_a
    assign min8_a[i] = (word8[2*i+1] < word8[2*i]) ? word8[2*i+1] : word8[2*i];
  end

  for (genvar i = 0; i < WORDS4/2; i++) begin : g_min4_a
    assign min4_a[i] = (word4[2*i+1] < word4[2*i]) ? word4[2*i+1] : word4[2*i];
  end

  for (genvar i = 0; i < WORDS4/4; i++) begin : g_min4_b
    assign min4_b[i] = (min4_a[2*i+1] < min4_a[2*i]) ? min4_a[2*i+1] : min4_a[2*i];
  end

  for (genvar i = 0; i < WORDS2/2; i++) begin : g_min2_a
    assign min2_a[i] = (word2[2*i+1] < word2[2*i]) ? word2[2*i+1] : word2[2*i];
  end

  for (genvar i = 0; i < WORDS2/4; i++) begin : g_min2_b
    assign min2_b[i] = (min2_a[2*i+1] < min2_a[2*i]) ? min2_a[2*i+1] : min2_a[2*i];
  end

  logic [63:0] stage1_min8 [WORDS8/2];
  logic [31:0] stage1_min4 [WORDS4/4];
  logic [15:0] stage1_min2 [WORDS2/4];

  always_ff @(posedge clk) begin
    stage1_min8 <= min8_a;
    stage1_min4 <= min4_b;
    stage1_min2 <= min2_b;
  end

  // Reduce in the second stage to two 8-byte, one 4-byte and two 2-byte words
  logic [63:0] min8_c [2];
  logic [31:0] min4_c [2];
  logic [31:0] min4_d;
  logic [15:0] min2_c [4];
  logic [15:0] min2_d [2];

  for (genvar i = 0; i < 2; i++) begin : g_min8_c
    assign min8_c[i] = (stage1_min8[2*i+1] < stage1_min8[2*i]) ? stage1_min8[2*i+1] : stage1_min8[2*i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_min4_c
    assign min4_c[i] = (stage1_min4[2*i+1] < stage1_min4[2*i]) ? stage1_min4[2*i+1] : stage1_min4[2*i];
  end

  assign min4_d = (min4_c[1] < min4_c[0]) ? min4_c[1] : min4_c[0];

  for (genvar i = 0; i < 4; i++) begin : g_min2_c
    assign min2_c[i] = (stage1_min2[2*i+1] < stage1_min2[2*i]) ? stage1_min2[2*i+1] : stage1_min2[2*i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_min2_d
    assign min2_d[i] = (min2_c[2*i+1] < min2_c[2*i]) ? min2_c[2*i+1] : min2_c[2*i];
  end

  logic [63:0] stage2_min8 [2];
  logic [31:0] stage2_min4;
  logic [15:0] stage2_min2 [2];

  always_ff @(posedge clk) begin
    stage2_min8 <= min8_c;
    stage2_min4 <= min4_d;
    stage2_min2 <= min2_d;
  end

  // Combine with the first beat in the third stage
  // The held first-beat minimum takes part only for a second beat. All three
  // compares of a three-way minimum run side by side, so the stage holds one
  // compare depth.
  logic [63:0] held_min8;
  logic [31:0] held_min4;
  logic [15:0] held_min2;
  logic        use_held8;
  logic        use_held4;
  logic        use_held2;
  logic [63:0] beat_min8;
  logic [31:0] beat_min4;
  logic [15:0] beat_min2;

  assign use_held8 = second2 & (held_min8 < stage2_min8[0]) & (held_min8 < stage2_min8[1]);
  assign use_held4 = second2 & (held_min4 < stage2_min4);
  assign use_held2 = second2 & (held_min2 < stage2_min2[0]) & (held_min2 < stage2_min2[1]);

  always_comb begin
    if (use_held8) begin
      beat_min8 = held_min8;
    end else if (stage2_min8[1] < stage2_min8[0]) begin
      beat_min8 = stage2_min8[1];
    end else begin
      beat_min8 = stage2_min8[0];
    end
  end

  assign beat_min4 = use_held4 ? held_min4 : stage2_min4;

  always_comb begin
    if (use_held2) begin
      beat_min2 = held_min2;
    end else if (stage2_min2[1] < stage2_min2[0]) begin
      beat_min2 = stage2_min2[1];
    end else begin
      beat_min2 = stage2_min2[0];
    end
  end

  // Hold the first beat, then load the line minimum
  always_ff @(posedge clk) begin
    if (valid2 & ~second2) begin
      held_min8 <= beat_min8;
      held_min4 <= beat_min4;
      held_min2 <= beat_min2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2 & second2) begin
      line_min8 <= beat_min8;
      line_min4 <= beat_min4;
      line_min2 <= beat_min2;
    end
  end

endmodule
