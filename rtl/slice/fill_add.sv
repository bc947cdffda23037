// Fill base plus delta

module fill_add (
  input  logic         clk,
  input  logic         load,
  input  logic [63:0]  base_word,
  input  logic [511:0] delta_beat,
  input  logic         split_word,
  input  logic         split_half,
  output logic [511:0] line_beat
);

  logic [63:0]  top_bits;
  logic [511:0] sum_beat;

  // Mark the top bit of every 2-, 4- or 8-byte word
  assign top_bits = {1'b1, 15'd0, split_half, 15'd0, split_word, 15'd0, split_half, 15'd0};

  // Add with the top bits cleared, then restore them, so no carry crosses a word
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      sum_beat[64*word +: 64] = ((base_word & ~top_bits) + (delta_beat[64*word +: 64] & ~top_bits))
                                ^ ((base_word ^ delta_beat[64*word +: 64]) & top_bits);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      line_beat <= sum_beat;
    end
  end

endmodule
