// Line buffer

module line_buffer #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                beat_valid,
  input  logic [LANES*32-1:0] beat_data,
  output logic [LANES*32-1:0] fit_beat,
  output logic [LANES*32-1:0] pack_beat
);

  // The first register holds a line's first beat until its second beat arrives.
  // From there both beats move one place per cycle, a cycle apart, so the fit
  // and pack taps see them at fixed times after the second beat.
  localparam int DEPTH    = 6;
  localparam int FIT_TAP  = 4;
  localparam int PACK_TAP = 6;

  logic [LANES*32-1:0] beat_reg [1:DEPTH];

  // Hold the newest beat
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_reg[1] <= beat_data;
    end
  end

  // Shift the older beats
  for (genvar place = 2; place <= DEPTH; place++) begin : g_shift
    always_ff @(posedge clk) begin
      beat_reg[place] <= beat_reg[place-1];
    end
  end

  assign fit_beat  = beat_reg[FIT_TAP];
  assign pack_beat = beat_reg[PACK_TAP];

endmodule
