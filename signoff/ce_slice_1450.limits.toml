# Compressor slice partition (six identical instances) at the 1.45 GHz speed
# grade, from the specification: the released function, SRAMs, outline and pins
kind = "block"
kit = "asap7"
# Planned size from the first synthesis at LANES = 16
cells = 67000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 6.0

[timing]
max_delay_ns = 0.690

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Outline at RTL freeze: 56% utilization at 1:1.5 gives 153.7 x 230.5 um
[[goal]]
figure = "die_area_um2"
max = 35430
