// Clock gate model for netlist simulation

// The cell models that are read from Liberty leave the clock gates out,
// because Liberty gives them as a state table. Every ICG cell of a netlist is
// mapped onto this model by the scan shift driver.
module asap7_icg (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
