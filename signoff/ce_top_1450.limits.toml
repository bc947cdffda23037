# Engine top with its spine at the 1.45 GHz speed grade, from the
# specification: the released function, floorplan, ports and port budgets
kind = "block"
kit = "asap7"
# Planned size of the top's own cells, from its first synthesis
cells = 19000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "axi*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Six slices at one line per two cycles: 6 x 64 B / 0.690 ns = 556.5 GB/s
[[goal]]
figure = "bench_compress_gbps"
min = 556.0

[[goal]]
figure = "bench_expand_gbps"
min = 556.0

# Outline at RTL freeze: six slices, channels of at most 12 um, spine and south band
[[goal]]
figure = "die_area_um2"
max = 269200
