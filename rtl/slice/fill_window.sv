// Fill window aligner

module fill_window (
  input  logic [511:0] low,
  input  logic [511:0] high,
  input  logic [4:0]   offset,
  output logic [511:0] window
);

  logic [1023:0] joined;
  logic [1023:0] shifted;

  // Select 64 bytes from the two oldest beats
  // Every encoded size is even, so lines start on 2-byte steps and the
  // offset counts in 2-byte units.
  assign joined = {high, low};
  assign shifted = joined >> {offset, 4'b0000};
  assign window = shifted[511:0];

endmodule
