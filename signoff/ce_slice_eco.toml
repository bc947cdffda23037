# Compressor slice sign-off after the size-table bypass ECO

include = "signoff/ce_slice.limits.toml"
design = "designs/ce_slice_eco.json"

[files]
synth = "build/ce_slice_eco/1_synth.v"
def = "build/ce_slice_eco/7_bypass.def"
gds = "build/ce_slice_eco/7_bypass.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ce_slice/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ce_slice/scan_shift.sdc"]

# Port drivers and loads, then the budgets that the constraints derive from
# the top's floorplan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "tcmd_*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "tdone_*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "slice_busy"
modes = ["func", "scan_shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_n"
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "scan_shift"]
input_ns = [-0.020, 2.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "scan_shift"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.020, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [-0.020, 5.2]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 5.2]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for scan flops after the floorplan and the 16 chains are stitched after the first placement, so the RTL has the scan ports with scan_out tied low."

# AXI bits that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_arid[1]", "axi_arid[2]", "axi_arid[3]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
         "axi_awsize[0]", "axi_awsize[2]", "axi_arsize[0]", "axi_arsize[2]"]
reason = "The slice uses IDs 0 and 1 only, every address is 16-byte aligned and every transfer is 16 or 64 bytes, so these bits never change."

[[allow]]
what = "unread_input"
names = ["axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]",
         "axi_bresp[0]", "axi_rresp[0]", "axi_rlast"]
reason = "Only IDs 0 and 1 come back, bit 1 of a response alone tells SLVERR and DECERR from OKAY, and the slice counts the beats of every burst that it asks for."

# Crossings between the core and the ring
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_slice_ring.u_core_reset_sync.first_stage*"]
reason = "The ring node sees the core reset through its own two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_slice_ring.u_ring_reset_sync.first_stage*"]
reason = "The core side sees the ring reset through its own two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_slice_ring.u_clear_crossing.request*", "u_slice_ring.u_clear_crossing.acknowledge*", "u_slice_ring.u_update_crossing.request*", "u_slice_ring.u_update_crossing.acknowledge*"]
reason = "Request and acknowledge of the two register handshakes, each into a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_slice_ring.u_clear_crossing.hold*", "u_slice_ring.u_update_crossing.hold*"]
reason = "The held data of each handshake stays still from the request until the acknowledge, and the receiver takes it only on the synchronized request."

[[crossing]]
scheme = "other"
from = ["u_slice_ring.ring_wake*"]
to = ["ring_wake"]
reason = "The wake request leaves the slice from a ring flop and is synchronized on the core trunk in the spine."

# Power
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The ECO against the frozen routed slice
[frozen]
start = "build/ce_slice/6_eco.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_size_table._04955_"]
reason = "u_size_table._04955_ was the only cell in front of result_hit_q, and the new hit logic takes its place."

# Bounds of the ECO plan
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
