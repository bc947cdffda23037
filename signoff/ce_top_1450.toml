# Engine top sign-off at 1.45 GHz

include = "signoff/ce_top_1450.limits.toml"
design = "designs/ce_top_1450.json"

# Time-outs of every tool, three times the command's own. The timing audit
# of func at SS searches from each of the top's 3,340 input ports twice, and
# took 2,652 s with the machine idle and 3,225 s beside whole sign-off runs
# of the slice, the top and the ECO'd slice (run audit-1). The command's own
# time-out of 60 minutes is less than twice the slower.
patience = 3

[files]
synth = "build/ce_top_1450/1_synth.v"
def = "build/ce_top_1450/6_eco.def"
gds = "build/ce_top_1450/6_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ce_top_1450/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ce_top_1450/scan_shift.sdc"]

# Drivers and loads of the ports that the specification leaves out
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan ports in functional operation, driven and sampled at the west end like
# the other west-end ports: the core chains' inputs leave slice 0 its own
# 400 ps scan budget, and the ring chain takes the ring's 2.0 ns
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

# Shift budgets, the functional ones kept and the tester's for the chains
[[timing.port]]
name = "axi*"
modes = ["scan_shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "desc_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cpl_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["scan_shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 2.0]

# Hardened slices
[[macro]]
name = "ce_slice"
lef = "build/ce_slice_1450/views/ce_slice.lef"
gds = "build/ce_slice_1450/6_eco.gds"
lib = { slow = "build/ce_slice_1450/views/ce_slice_SS.lib", typical = "build/ce_slice_1450/views/ce_slice_TT.lib", fast = "build/ce_slice_1450/views/ce_slice_FF.lib" }

# SRAMs inside the slices, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for scan flops after the floorplan and each of the 16 chains is stitched through slices 0 to 5 and then back west through the spine, so the RTL has the scan ports with scan_out tied low. The RTL ties the slices' scan inputs low and the layout drives them from the chains; with the scan enable low no slice register reads them, which the slice's own rtl check shows."

# Port resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock.u_core_reset_sync.first_stage*"]
modes = ["func"]
reason = "The core reset enters the core tree's two-flop reset synchronizer at the spine's west end."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock.u_ring_reset_sync.first_stage*"]
modes = ["func"]
reason = "The ring reset enters the ring tree's two-flop reset synchronizer at the spine's west end."

# Crossings between the core and the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_crossing.request*", "u_ring.u_config_crossing.acknowledge*", "u_ring.u_update_crossing.request*", "u_ring.u_update_crossing.acknowledge*"]
reason = "Request and acknowledge of the two register handshakes, each into a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_crossing.hold*", "u_ring.u_update_crossing.hold*"]
reason = "The held data of each handshake stays still from the request until the acknowledge, and the receiver takes it only on the synchronized request."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_ring_reset_sync.sync_rst_n*"]
to = ["u_clock.u_ring_running_sync.first_stage*", "u_ring.u_ring_reset_sync.first_stage*"]
reason = "The core trunk sees the synchronized ring reset through its own two-flop synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.copies_loaded*", "u_desc.in_flight*"]
to = ["u_ring.u_loaded_sync.first_stage*", "u_ring.u_in_flight_sync.first_stage*"]
reason = "The ring reads the loaded flag and the in-flight state of the core through two-flop synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.ring_wake"]
to = ["u_clock.u_ring_wake_sync.first_stage*"]
reason = "Each slice's wake request, from a ring flop in the slice, enters a two-flop synchronizer on the core trunk."

# Resets into the slices, whose own sign-off holds the synchronizers inside
[[crossing]]
scheme = "other"
from = ["u_clock.tap_rst_n*"]
to = ["u_slice*.rst_n"]
reason = "The core reset reaches each slice on the core tree, and the slice's ring node takes it through a synchronizer of its own, which the slice's crossing check verifies."

[[crossing]]
scheme = "other"
from = ["u_clock.u_ring_reset_sync.sync_rst_n*"]
to = ["u_slice*.ring_rst_n"]
reason = "The ring reset reaches each slice on the ring tree, and the slice's core side takes it through a synchronizer of its own, which the slice's crossing check verifies."

# Power, fed at the bumps: 16 um pads on a 25 um grid with the rails
# alternating by column and staggered by row, so each rail has a pad every
# 50 um both ways. Each pad covers three M9 straps and gets three points on
# each, at its centre and 5.6 um to either side. The lists are generated:
# scripts/bump_sources.py copies them from the top's floorplan log.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 19.0, 19.4], ["M9", 19.0, 25.0], ["M9", 19.0, 30.6], ["M9", 25.0, 19.4], ["M9", 25.0, 25.0], ["M9", 25.0, 30.6], ["M9", 31.0, 19.4], ["M9", 31.0, 25.0], ["M9", 31.0, 30.6], ["M9", 69.0, 19.4], ["M9", 69.0, 25.0], ["M9", 69.0, 30.6], ["M9", 75.0, 19.4], ["M9", 75.0, 25.0], ["M9", 75.0, 30.6],
  ["M9", 81.0, 19.4], ["M9", 81.0, 25.0], ["M9", 81.0, 30.6], ["M9", 119.0, 19.4], ["M9", 119.0, 25.0], ["M9", 119.0, 30.6], ["M9", 125.0, 19.4], ["M9", 125.0, 25.0], ["M9", 125.0, 30.6], ["M9", 131.0, 19.4], ["M9", 131.0, 25.0], ["M9", 131.0, 30.6], ["M9", 169.0, 19.4], ["M9", 169.0, 25.0], ["M9", 169.0, 30.6],
  ["M9", 175.0, 19.4], ["M9", 175.0, 25.0], ["M9", 175.0, 30.6], ["M9", 181.0, 19.4], ["M9", 181.0, 25.0], ["M9", 181.0, 30.6], ["M9", 219.0, 19.4], ["M9", 219.0, 25.0], ["M9", 219.0, 30.6], ["M9", 225.0, 19.4], ["M9", 225.0, 25.0], ["M9", 225.0, 30.6], ["M9", 231.0, 19.4], ["M9", 231.0, 25.0], ["M9", 231.0, 30.6],
  ["M9", 269.0, 19.4], ["M9", 269.0, 25.0], ["M9", 269.0, 30.6], ["M9", 275.0, 19.4], ["M9", 275.0, 25.0], ["M9", 275.0, 30.6], ["M9", 281.0, 19.4], ["M9", 281.0, 25.0], ["M9", 281.0, 30.6], ["M9", 319.0, 19.4], ["M9", 319.0, 25.0], ["M9", 319.0, 30.6], ["M9", 325.0, 19.4], ["M9", 325.0, 25.0], ["M9", 325.0, 30.6],
  ["M9", 331.0, 19.4], ["M9", 331.0, 25.0], ["M9", 331.0, 30.6], ["M9", 369.0, 19.4], ["M9", 369.0, 25.0], ["M9", 369.0, 30.6], ["M9", 375.0, 19.4], ["M9", 375.0, 25.0], ["M9", 375.0, 30.6], ["M9", 381.0, 19.4], ["M9", 381.0, 25.0], ["M9", 381.0, 30.6], ["M9", 419.0, 19.4], ["M9", 419.0, 25.0], ["M9", 419.0, 30.6],
  ["M9", 425.0, 19.4], ["M9", 425.0, 25.0], ["M9", 425.0, 30.6], ["M9", 431.0, 19.4], ["M9", 431.0, 25.0], ["M9", 431.0, 30.6], ["M9", 469.0, 19.4], ["M9", 469.0, 25.0], ["M9", 469.0, 30.6], ["M9", 475.0, 19.4], ["M9", 475.0, 25.0], ["M9", 475.0, 30.6], ["M9", 481.0, 19.4], ["M9", 481.0, 25.0], ["M9", 481.0, 30.6],
  ["M9", 519.0, 19.4], ["M9", 519.0, 25.0], ["M9", 519.0, 30.6], ["M9", 525.0, 19.4], ["M9", 525.0, 25.0], ["M9", 525.0, 30.6], ["M9", 531.0, 19.4], ["M9", 531.0, 25.0], ["M9", 531.0, 30.6], ["M9", 569.0, 19.4], ["M9", 569.0, 25.0], ["M9", 569.0, 30.6], ["M9", 575.0, 19.4], ["M9", 575.0, 25.0], ["M9", 575.0, 30.6],
  ["M9", 581.0, 19.4], ["M9", 581.0, 25.0], ["M9", 581.0, 30.6], ["M9", 619.0, 19.4], ["M9", 619.0, 25.0], ["M9", 619.0, 30.6], ["M9", 625.0, 19.4], ["M9", 625.0, 25.0], ["M9", 625.0, 30.6], ["M9", 631.0, 19.4], ["M9", 631.0, 25.0], ["M9", 631.0, 30.6], ["M9", 669.0, 19.4], ["M9", 669.0, 25.0], ["M9", 669.0, 30.6],
  ["M9", 675.0, 19.4], ["M9", 675.0, 25.0], ["M9", 675.0, 30.6], ["M9", 681.0, 19.4], ["M9", 681.0, 25.0], ["M9", 681.0, 30.6], ["M9", 719.0, 19.4], ["M9", 719.0, 25.0], ["M9", 719.0, 30.6], ["M9", 725.0, 19.4], ["M9", 725.0, 25.0], ["M9", 725.0, 30.6], ["M9", 731.0, 19.4], ["M9", 731.0, 25.0], ["M9", 731.0, 30.6],
  ["M9", 769.0, 19.4], ["M9", 769.0, 25.0], ["M9", 769.0, 30.6], ["M9", 775.0, 19.4], ["M9", 775.0, 25.0], ["M9", 775.0, 30.6], ["M9", 781.0, 19.4], ["M9", 781.0, 25.0], ["M9", 781.0, 30.6], ["M9", 819.0, 19.4], ["M9", 819.0, 25.0], ["M9", 819.0, 30.6], ["M9", 825.0, 19.4], ["M9", 825.0, 25.0], ["M9", 825.0, 30.6],
  ["M9", 831.0, 19.4], ["M9", 831.0, 25.0], ["M9", 831.0, 30.6], ["M9", 869.0, 19.4], ["M9", 869.0, 25.0], ["M9", 869.0, 30.6], ["M9", 875.0, 19.4], ["M9", 875.0, 25.0], ["M9", 875.0, 30.6], ["M9", 881.0, 19.4], ["M9", 881.0, 25.0], ["M9", 881.0, 30.6], ["M9", 919.0, 19.4], ["M9", 919.0, 25.0], ["M9", 919.0, 30.6],
  ["M9", 925.0, 19.4], ["M9", 925.0, 25.0], ["M9", 925.0, 30.6], ["M9", 931.0, 19.4], ["M9", 931.0, 25.0], ["M9", 931.0, 30.6], ["M9", 19.0, 69.4], ["M9", 19.0, 75.0], ["M9", 19.0, 80.6], ["M9", 25.0, 69.4], ["M9", 25.0, 75.0], ["M9", 25.0, 80.6], ["M9", 31.0, 69.4], ["M9", 31.0, 75.0], ["M9", 31.0, 80.6],
  ["M9", 69.0, 69.4], ["M9", 69.0, 75.0], ["M9", 69.0, 80.6], ["M9", 75.0, 69.4], ["M9", 75.0, 75.0], ["M9", 75.0, 80.6], ["M9", 81.0, 69.4], ["M9", 81.0, 75.0], ["M9", 81.0, 80.6], ["M9", 119.0, 69.4], ["M9", 119.0, 75.0], ["M9", 119.0, 80.6], ["M9", 125.0, 69.4], ["M9", 125.0, 75.0], ["M9", 125.0, 80.6],
  ["M9", 131.0, 69.4], ["M9", 131.0, 75.0], ["M9", 131.0, 80.6], ["M9", 169.0, 69.4], ["M9", 169.0, 75.0], ["M9", 169.0, 80.6], ["M9", 175.0, 69.4], ["M9", 175.0, 75.0], ["M9", 175.0, 80.6], ["M9", 181.0, 69.4], ["M9", 181.0, 75.0], ["M9", 181.0, 80.6], ["M9", 219.0, 69.4], ["M9", 219.0, 75.0], ["M9", 219.0, 80.6],
  ["M9", 225.0, 69.4], ["M9", 225.0, 75.0], ["M9", 225.0, 80.6], ["M9", 231.0, 69.4], ["M9", 231.0, 75.0], ["M9", 231.0, 80.6], ["M9", 269.0, 69.4], ["M9", 269.0, 75.0], ["M9", 269.0, 80.6], ["M9", 275.0, 69.4], ["M9", 275.0, 75.0], ["M9", 275.0, 80.6], ["M9", 281.0, 69.4], ["M9", 281.0, 75.0], ["M9", 281.0, 80.6],
  ["M9", 319.0, 69.4], ["M9", 319.0, 75.0], ["M9", 319.0, 80.6], ["M9", 325.0, 69.4], ["M9", 325.0, 75.0], ["M9", 325.0, 80.6], ["M9", 331.0, 69.4], ["M9", 331.0, 75.0], ["M9", 331.0, 80.6], ["M9", 369.0, 69.4], ["M9", 369.0, 75.0], ["M9", 369.0, 80.6], ["M9", 375.0, 69.4], ["M9", 375.0, 75.0], ["M9", 375.0, 80.6],
  ["M9", 381.0, 69.4], ["M9", 381.0, 75.0], ["M9", 381.0, 80.6], ["M9", 419.0, 69.4], ["M9", 419.0, 75.0], ["M9", 419.0, 80.6], ["M9", 425.0, 69.4], ["M9", 425.0, 75.0], ["M9", 425.0, 80.6], ["M9", 431.0, 69.4], ["M9", 431.0, 75.0], ["M9", 431.0, 80.6], ["M9", 469.0, 69.4], ["M9", 469.0, 75.0], ["M9", 469.0, 80.6],
  ["M9", 475.0, 69.4], ["M9", 475.0, 75.0], ["M9", 475.0, 80.6], ["M9", 481.0, 69.4], ["M9", 481.0, 75.0], ["M9", 481.0, 80.6], ["M9", 519.0, 69.4], ["M9", 519.0, 75.0], ["M9", 519.0, 80.6], ["M9", 525.0, 69.4], ["M9", 525.0, 75.0], ["M9", 525.0, 80.6], ["M9", 531.0, 69.4], ["M9", 531.0, 75.0], ["M9", 531.0, 80.6],
  ["M9", 569.0, 69.4], ["M9", 569.0, 75.0], ["M9", 569.0, 80.6], ["M9", 575.0, 69.4], ["M9", 575.0, 75.0], ["M9", 575.0, 80.6], ["M9", 581.0, 69.4], ["M9", 581.0, 75.0], ["M9", 581.0, 80.6], ["M9", 619.0, 69.4], ["M9", 619.0, 75.0], ["M9", 619.0, 80.6], ["M9", 625.0, 69.4], ["M9", 625.0, 75.0], ["M9", 625.0, 80.6],
  ["M9", 631.0, 69.4], ["M9", 631.0, 75.0], ["M9", 631.0, 80.6], ["M9", 669.0, 69.4], ["M9", 669.0, 75.0], ["M9", 669.0, 80.6], ["M9", 675.0, 69.4], ["M9", 675.0, 75.0], ["M9", 675.0, 80.6], ["M9", 681.0, 69.4], ["M9", 681.0, 75.0], ["M9", 681.0, 80.6], ["M9", 719.0, 69.4], ["M9", 719.0, 75.0], ["M9", 719.0, 80.6],
  ["M9", 725.0, 69.4], ["M9", 725.0, 75.0], ["M9", 725.0, 80.6], ["M9", 731.0, 69.4], ["M9", 731.0, 75.0], ["M9", 731.0, 80.6], ["M9", 769.0, 69.4], ["M9", 769.0, 75.0], ["M9", 769.0, 80.6], ["M9", 775.0, 69.4], ["M9", 775.0, 75.0], ["M9", 775.0, 80.6], ["M9", 781.0, 69.4], ["M9", 781.0, 75.0], ["M9", 781.0, 80.6],
  ["M9", 819.0, 69.4], ["M9", 819.0, 75.0], ["M9", 819.0, 80.6], ["M9", 825.0, 69.4], ["M9", 825.0, 75.0], ["M9", 825.0, 80.6], ["M9", 831.0, 69.4], ["M9", 831.0, 75.0], ["M9", 831.0, 80.6], ["M9", 869.0, 69.4], ["M9", 869.0, 75.0], ["M9", 869.0, 80.6], ["M9", 875.0, 69.4], ["M9", 875.0, 75.0], ["M9", 875.0, 80.6],
  ["M9", 881.0, 69.4], ["M9", 881.0, 75.0], ["M9", 881.0, 80.6], ["M9", 919.0, 69.4], ["M9", 919.0, 75.0], ["M9", 919.0, 80.6], ["M9", 925.0, 69.4], ["M9", 925.0, 75.0], ["M9", 925.0, 80.6], ["M9", 931.0, 69.4], ["M9", 931.0, 75.0], ["M9", 931.0, 80.6], ["M9", 19.0, 119.4], ["M9", 19.0, 125.0], ["M9", 19.0, 130.6],
  ["M9", 25.0, 119.4], ["M9", 25.0, 125.0], ["M9", 25.0, 130.6], ["M9", 31.0, 119.4], ["M9", 31.0, 125.0], ["M9", 31.0, 130.6], ["M9", 69.0, 119.4], ["M9", 69.0, 125.0], ["M9", 69.0, 130.6], ["M9", 75.0, 119.4], ["M9", 75.0, 125.0], ["M9", 75.0, 130.6], ["M9", 81.0, 119.4], ["M9", 81.0, 125.0], ["M9", 81.0, 130.6],
  ["M9", 119.0, 119.4], ["M9", 119.0, 125.0], ["M9", 119.0, 130.6], ["M9", 125.0, 119.4], ["M9", 125.0, 125.0], ["M9", 125.0, 130.6], ["M9", 131.0, 119.4], ["M9", 131.0, 125.0], ["M9", 131.0, 130.6], ["M9", 169.0, 119.4], ["M9", 169.0, 125.0], ["M9", 169.0, 130.6], ["M9", 175.0, 119.4], ["M9", 175.0, 125.0], ["M9", 175.0, 130.6],
  ["M9", 181.0, 119.4], ["M9", 181.0, 125.0], ["M9", 181.0, 130.6], ["M9", 219.0, 119.4], ["M9", 219.0, 125.0], ["M9", 219.0, 130.6], ["M9", 225.0, 119.4], ["M9", 225.0, 125.0], ["M9", 225.0, 130.6], ["M9", 231.0, 119.4], ["M9", 231.0, 125.0], ["M9", 231.0, 130.6], ["M9", 269.0, 119.4], ["M9", 269.0, 125.0], ["M9", 269.0, 130.6],
  ["M9", 275.0, 119.4], ["M9", 275.0, 125.0], ["M9", 275.0, 130.6], ["M9", 281.0, 119.4], ["M9", 281.0, 125.0], ["M9", 281.0, 130.6], ["M9", 319.0, 119.4], ["M9", 319.0, 125.0], ["M9", 319.0, 130.6], ["M9", 325.0, 119.4], ["M9", 325.0, 125.0], ["M9", 325.0, 130.6], ["M9", 331.0, 119.4], ["M9", 331.0, 125.0], ["M9", 331.0, 130.6],
  ["M9", 369.0, 119.4], ["M9", 369.0, 125.0], ["M9", 369.0, 130.6], ["M9", 375.0, 119.4], ["M9", 375.0, 125.0], ["M9", 375.0, 130.6], ["M9", 381.0, 119.4], ["M9", 381.0, 125.0], ["M9", 381.0, 130.6], ["M9", 419.0, 119.4], ["M9", 419.0, 125.0], ["M9", 419.0, 130.6], ["M9", 425.0, 119.4], ["M9", 425.0, 125.0], ["M9", 425.0, 130.6],
  ["M9", 431.0, 119.4], ["M9", 431.0, 125.0], ["M9", 431.0, 130.6], ["M9", 469.0, 119.4], ["M9", 469.0, 125.0], ["M9", 469.0, 130.6], ["M9", 475.0, 119.4], ["M9", 475.0, 125.0], ["M9", 475.0, 130.6], ["M9", 481.0, 119.4], ["M9", 481.0, 125.0], ["M9", 481.0, 130.6], ["M9", 519.0, 119.4], ["M9", 519.0, 125.0], ["M9", 519.0, 130.6],
  ["M9", 525.0, 119.4], ["M9", 525.0, 125.0], ["M9", 525.0, 130.6], ["M9", 531.0, 119.4], ["M9", 531.0, 125.0], ["M9", 531.0, 130.6], ["M9", 569.0, 119.4], ["M9", 569.0, 125.0], ["M9", 569.0, 130.6], ["M9", 575.0, 119.4], ["M9", 575.0, 125.0], ["M9", 575.0, 130.6], ["M9", 581.0, 119.4], ["M9", 581.0, 125.0], ["M9", 581.0, 130.6],
  ["M9", 619.0, 119.4], ["M9", 619.0, 125.0], ["M9", 619.0, 130.6], ["M9", 625.0, 119.4], ["M9", 625.0, 125.0], ["M9", 625.0, 130.6], ["M9", 631.0, 119.4], ["M9", 631.0, 125.0], ["M9", 631.0, 130.6], ["M9", 669.0, 119.4], ["M9", 669.0, 125.0], ["M9", 669.0, 130.6], ["M9", 675.0, 119.4], ["M9", 675.0, 125.0], ["M9", 675.0, 130.6],
  ["M9", 681.0, 119.4], ["M9", 681.0, 125.0], ["M9", 681.0, 130.6], ["M9", 719.0, 119.4], ["M9", 719.0, 125.0], ["M9", 719.0, 130.6], ["M9", 725.0, 119.4], ["M9", 725.0, 125.0], ["M9", 725.0, 130.6], ["M9", 731.0, 119.4], ["M9", 731.0, 125.0], ["M9", 731.0, 130.6], ["M9", 769.0, 119.4], ["M9", 769.0, 125.0], ["M9", 769.0, 130.6],
  ["M9", 775.0, 119.4], ["M9", 775.0, 125.0], ["M9", 775.0, 130.6], ["M9", 781.0, 119.4], ["M9", 781.0, 125.0], ["M9", 781.0, 130.6], ["M9", 819.0, 119.4], ["M9", 819.0, 125.0], ["M9", 819.0, 130.6], ["M9", 825.0, 119.4], ["M9", 825.0, 125.0], ["M9", 825.0, 130.6], ["M9", 831.0, 119.4], ["M9", 831.0, 125.0], ["M9", 831.0, 130.6],
  ["M9", 869.0, 119.4], ["M9", 869.0, 125.0], ["M9", 869.0, 130.6], ["M9", 875.0, 119.4], ["M9", 875.0, 125.0], ["M9", 875.0, 130.6], ["M9", 881.0, 119.4], ["M9", 881.0, 125.0], ["M9", 881.0, 130.6], ["M9", 919.0, 119.4], ["M9", 919.0, 125.0], ["M9", 919.0, 130.6], ["M9", 925.0, 119.4], ["M9", 925.0, 125.0], ["M9", 925.0, 130.6],
  ["M9", 931.0, 119.4], ["M9", 931.0, 125.0], ["M9", 931.0, 130.6], ["M9", 19.0, 169.4], ["M9", 19.0, 175.0], ["M9", 19.0, 180.6], ["M9", 25.0, 169.4], ["M9", 25.0, 175.0], ["M9", 25.0, 180.6], ["M9", 31.0, 169.4], ["M9", 31.0, 175.0], ["M9", 31.0, 180.6], ["M9", 69.0, 169.4], ["M9", 69.0, 175.0], ["M9", 69.0, 180.6],
  ["M9", 75.0, 169.4], ["M9", 75.0, 175.0], ["M9", 75.0, 180.6], ["M9", 81.0, 169.4], ["M9", 81.0, 175.0], ["M9", 81.0, 180.6], ["M9", 119.0, 169.4], ["M9", 119.0, 175.0], ["M9", 119.0, 180.6], ["M9", 125.0, 169.4], ["M9", 125.0, 175.0], ["M9", 125.0, 180.6], ["M9", 131.0, 169.4], ["M9", 131.0, 175.0], ["M9", 131.0, 180.6],
  ["M9", 169.0, 169.4], ["M9", 169.0, 175.0], ["M9", 169.0, 180.6], ["M9", 175.0, 169.4], ["M9", 175.0, 175.0], ["M9", 175.0, 180.6], ["M9", 181.0, 169.4], ["M9", 181.0, 175.0], ["M9", 181.0, 180.6], ["M9", 219.0, 169.4], ["M9", 219.0, 175.0], ["M9", 219.0, 180.6], ["M9", 225.0, 169.4], ["M9", 225.0, 175.0], ["M9", 225.0, 180.6],
  ["M9", 231.0, 169.4], ["M9", 231.0, 175.0], ["M9", 231.0, 180.6], ["M9", 269.0, 169.4], ["M9", 269.0, 175.0], ["M9", 269.0, 180.6], ["M9", 275.0, 169.4], ["M9", 275.0, 175.0], ["M9", 275.0, 180.6], ["M9", 281.0, 169.4], ["M9", 281.0, 175.0], ["M9", 281.0, 180.6], ["M9", 319.0, 169.4], ["M9", 319.0, 175.0], ["M9", 319.0, 180.6],
  ["M9", 325.0, 169.4], ["M9", 325.0, 175.0], ["M9", 325.0, 180.6], ["M9", 331.0, 169.4], ["M9", 331.0, 175.0], ["M9", 331.0, 180.6], ["M9", 369.0, 169.4], ["M9", 369.0, 175.0], ["M9", 369.0, 180.6], ["M9", 375.0, 169.4], ["M9", 375.0, 175.0], ["M9", 375.0, 180.6], ["M9", 381.0, 169.4], ["M9", 381.0, 175.0], ["M9", 381.0, 180.6],
  ["M9", 419.0, 169.4], ["M9", 419.0, 175.0], ["M9", 419.0, 180.6], ["M9", 425.0, 169.4], ["M9", 425.0, 175.0], ["M9", 425.0, 180.6], ["M9", 431.0, 169.4], ["M9", 431.0, 175.0], ["M9", 431.0, 180.6], ["M9", 469.0, 169.4], ["M9", 469.0, 175.0], ["M9", 469.0, 180.6], ["M9", 475.0, 169.4], ["M9", 475.0, 175.0], ["M9", 475.0, 180.6],
  ["M9", 481.0, 169.4], ["M9", 481.0, 175.0], ["M9", 481.0, 180.6], ["M9", 519.0, 169.4], ["M9", 519.0, 175.0], ["M9", 519.0, 180.6], ["M9", 525.0, 169.4], ["M9", 525.0, 175.0], ["M9", 525.0, 180.6], ["M9", 531.0, 169.4], ["M9", 531.0, 175.0], ["M9", 531.0, 180.6], ["M9", 569.0, 169.4], ["M9", 569.0, 175.0], ["M9", 569.0, 180.6],
  ["M9", 575.0, 169.4], ["M9", 575.0, 175.0], ["M9", 575.0, 180.6], ["M9", 581.0, 169.4], ["M9", 581.0, 175.0], ["M9", 581.0, 180.6], ["M9", 619.0, 169.4], ["M9", 619.0, 175.0], ["M9", 619.0, 180.6], ["M9", 625.0, 169.4], ["M9", 625.0, 175.0], ["M9", 625.0, 180.6], ["M9", 631.0, 169.4], ["M9", 631.0, 175.0], ["M9", 631.0, 180.6],
  ["M9", 669.0, 169.4], ["M9", 669.0, 175.0], ["M9", 669.0, 180.6], ["M9", 675.0, 169.4], ["M9", 675.0, 175.0], ["M9", 675.0, 180.6], ["M9", 681.0, 169.4], ["M9", 681.0, 175.0], ["M9", 681.0, 180.6], ["M9", 719.0, 169.4], ["M9", 719.0, 175.0], ["M9", 719.0, 180.6], ["M9", 725.0, 169.4], ["M9", 725.0, 175.0], ["M9", 725.0, 180.6],
  ["M9", 731.0, 169.4], ["M9", 731.0, 175.0], ["M9", 731.0, 180.6], ["M9", 769.0, 169.4], ["M9", 769.0, 175.0], ["M9", 769.0, 180.6], ["M9", 775.0, 169.4], ["M9", 775.0, 175.0], ["M9", 775.0, 180.6], ["M9", 781.0, 169.4], ["M9", 781.0, 175.0], ["M9", 781.0, 180.6], ["M9", 819.0, 169.4], ["M9", 819.0, 175.0], ["M9", 819.0, 180.6],
  ["M9", 825.0, 169.4], ["M9", 825.0, 175.0], ["M9", 825.0, 180.6], ["M9", 831.0, 169.4], ["M9", 831.0, 175.0], ["M9", 831.0, 180.6], ["M9", 869.0, 169.4], ["M9", 869.0, 175.0], ["M9", 869.0, 180.6], ["M9", 875.0, 169.4], ["M9", 875.0, 175.0], ["M9", 875.0, 180.6], ["M9", 881.0, 169.4], ["M9", 881.0, 175.0], ["M9", 881.0, 180.6],
  ["M9", 919.0, 169.4], ["M9", 919.0, 175.0], ["M9", 919.0, 180.6], ["M9", 925.0, 169.4], ["M9", 925.0, 175.0], ["M9", 925.0, 180.6], ["M9", 931.0, 169.4], ["M9", 931.0, 175.0], ["M9", 931.0, 180.6], ["M9", 19.0, 219.4], ["M9", 19.0, 225.0], ["M9", 19.0, 230.6], ["M9", 25.0, 219.4], ["M9", 25.0, 225.0], ["M9", 25.0, 230.6],
  ["M9", 31.0, 219.4], ["M9", 31.0, 225.0], ["M9", 31.0, 230.6], ["M9", 69.0, 219.4], ["M9", 69.0, 225.0], ["M9", 69.0, 230.6], ["M9", 75.0, 219.4], ["M9", 75.0, 225.0], ["M9", 75.0, 230.6], ["M9", 81.0, 219.4], ["M9", 81.0, 225.0], ["M9", 81.0, 230.6], ["M9", 119.0, 219.4], ["M9", 119.0, 225.0], ["M9", 119.0, 230.6],
  ["M9", 125.0, 219.4], ["M9", 125.0, 225.0], ["M9", 125.0, 230.6], ["M9", 131.0, 219.4], ["M9", 131.0, 225.0], ["M9", 131.0, 230.6], ["M9", 169.0, 219.4], ["M9", 169.0, 225.0], ["M9", 169.0, 230.6], ["M9", 175.0, 219.4], ["M9", 175.0, 225.0], ["M9", 175.0, 230.6], ["M9", 181.0, 219.4], ["M9", 181.0, 225.0], ["M9", 181.0, 230.6],
  ["M9", 219.0, 219.4], ["M9", 219.0, 225.0], ["M9", 219.0, 230.6], ["M9", 225.0, 219.4], ["M9", 225.0, 225.0], ["M9", 225.0, 230.6], ["M9", 231.0, 219.4], ["M9", 231.0, 225.0], ["M9", 231.0, 230.6], ["M9", 269.0, 219.4], ["M9", 269.0, 225.0], ["M9", 269.0, 230.6], ["M9", 275.0, 219.4], ["M9", 275.0, 225.0], ["M9", 275.0, 230.6],
  ["M9", 281.0, 219.4], ["M9", 281.0, 225.0], ["M9", 281.0, 230.6], ["M9", 319.0, 219.4], ["M9", 319.0, 225.0], ["M9", 319.0, 230.6], ["M9", 325.0, 219.4], ["M9", 325.0, 225.0], ["M9", 325.0, 230.6], ["M9", 331.0, 219.4], ["M9", 331.0, 225.0], ["M9", 331.0, 230.6], ["M9", 369.0, 219.4], ["M9", 369.0, 225.0], ["M9", 369.0, 230.6],
  ["M9", 375.0, 219.4], ["M9", 375.0, 225.0], ["M9", 375.0, 230.6], ["M9", 381.0, 219.4], ["M9", 381.0, 225.0], ["M9", 381.0, 230.6], ["M9", 419.0, 219.4], ["M9", 419.0, 225.0], ["M9", 419.0, 230.6], ["M9", 425.0, 219.4], ["M9", 425.0, 225.0], ["M9", 425.0, 230.6], ["M9", 431.0, 219.4], ["M9", 431.0, 225.0], ["M9", 431.0, 230.6],
  ["M9", 469.0, 219.4], ["M9", 469.0, 225.0], ["M9", 469.0, 230.6], ["M9", 475.0, 219.4], ["M9", 475.0, 225.0], ["M9", 475.0, 230.6], ["M9", 481.0, 219.4], ["M9", 481.0, 225.0], ["M9", 481.0, 230.6], ["M9", 519.0, 219.4], ["M9", 519.0, 225.0], ["M9", 519.0, 230.6], ["M9", 525.0, 219.4], ["M9", 525.0, 225.0], ["M9", 525.0, 230.6],
  ["M9", 531.0, 219.4], ["M9", 531.0, 225.0], ["M9", 531.0, 230.6], ["M9", 569.0, 219.4], ["M9", 569.0, 225.0], ["M9", 569.0, 230.6], ["M9", 575.0, 219.4], ["M9", 575.0, 225.0], ["M9", 575.0, 230.6], ["M9", 581.0, 219.4], ["M9", 581.0, 225.0], ["M9", 581.0, 230.6], ["M9", 619.0, 219.4], ["M9", 619.0, 225.0], ["M9", 619.0, 230.6],
  ["M9", 625.0, 219.4], ["M9", 625.0, 225.0], ["M9", 625.0, 230.6], ["M9", 631.0, 219.4], ["M9", 631.0, 225.0], ["M9", 631.0, 230.6], ["M9", 669.0, 219.4], ["M9", 669.0, 225.0], ["M9", 669.0, 230.6], ["M9", 675.0, 219.4], ["M9", 675.0, 225.0], ["M9", 675.0, 230.6], ["M9", 681.0, 219.4], ["M9", 681.0, 225.0], ["M9", 681.0, 230.6],
  ["M9", 719.0, 219.4], ["M9", 719.0, 225.0], ["M9", 719.0, 230.6], ["M9", 725.0, 219.4], ["M9", 725.0, 225.0], ["M9", 725.0, 230.6], ["M9", 731.0, 219.4], ["M9", 731.0, 225.0], ["M9", 731.0, 230.6], ["M9", 769.0, 219.4], ["M9", 769.0, 225.0], ["M9", 769.0, 230.6], ["M9", 775.0, 219.4], ["M9", 775.0, 225.0], ["M9", 775.0, 230.6],
  ["M9", 781.0, 219.4], ["M9", 781.0, 225.0], ["M9", 781.0, 230.6], ["M9", 819.0, 219.4], ["M9", 819.0, 225.0], ["M9", 819.0, 230.6], ["M9", 825.0, 219.4], ["M9", 825.0, 225.0], ["M9", 825.0, 230.6], ["M9", 831.0, 219.4], ["M9", 831.0, 225.0], ["M9", 831.0, 230.6], ["M9", 869.0, 219.4], ["M9", 869.0, 225.0], ["M9", 869.0, 230.6],
  ["M9", 875.0, 219.4], ["M9", 875.0, 225.0], ["M9", 875.0, 230.6], ["M9", 881.0, 219.4], ["M9", 881.0, 225.0], ["M9", 881.0, 230.6], ["M9", 919.0, 219.4], ["M9", 919.0, 225.0], ["M9", 919.0, 230.6], ["M9", 925.0, 219.4], ["M9", 925.0, 225.0], ["M9", 925.0, 230.6], ["M9", 931.0, 219.4], ["M9", 931.0, 225.0], ["M9", 931.0, 230.6],
]
sources.VSS = [
  ["M9", 44.0, 44.4], ["M9", 44.0, 50.0], ["M9", 44.0, 55.6], ["M9", 50.0, 44.4], ["M9", 50.0, 50.0], ["M9", 50.0, 55.6], ["M9", 56.0, 44.4], ["M9", 56.0, 50.0], ["M9", 56.0, 55.6], ["M9", 94.0, 44.4], ["M9", 94.0, 50.0], ["M9", 94.0, 55.6], ["M9", 100.0, 44.4], ["M9", 100.0, 50.0], ["M9", 100.0, 55.6],
  ["M9", 106.0, 44.4], ["M9", 106.0, 50.0], ["M9", 106.0, 55.6], ["M9", 144.0, 44.4], ["M9", 144.0, 50.0], ["M9", 144.0, 55.6], ["M9", 150.0, 44.4], ["M9", 150.0, 50.0], ["M9", 150.0, 55.6], ["M9", 156.0, 44.4], ["M9", 156.0, 50.0], ["M9", 156.0, 55.6], ["M9", 194.0, 44.4], ["M9", 194.0, 50.0], ["M9", 194.0, 55.6],
  ["M9", 200.0, 44.4], ["M9", 200.0, 50.0], ["M9", 200.0, 55.6], ["M9", 206.0, 44.4], ["M9", 206.0, 50.0], ["M9", 206.0, 55.6], ["M9", 244.0, 44.4], ["M9", 244.0, 50.0], ["M9", 244.0, 55.6], ["M9", 250.0, 44.4], ["M9", 250.0, 50.0], ["M9", 250.0, 55.6], ["M9", 256.0, 44.4], ["M9", 256.0, 50.0], ["M9", 256.0, 55.6],
  ["M9", 294.0, 44.4], ["M9", 294.0, 50.0], ["M9", 294.0, 55.6], ["M9", 300.0, 44.4], ["M9", 300.0, 50.0], ["M9", 300.0, 55.6], ["M9", 306.0, 44.4], ["M9", 306.0, 50.0], ["M9", 306.0, 55.6], ["M9", 344.0, 44.4], ["M9", 344.0, 50.0], ["M9", 344.0, 55.6], ["M9", 350.0, 44.4], ["M9", 350.0, 50.0], ["M9", 350.0, 55.6],
  ["M9", 356.0, 44.4], ["M9", 356.0, 50.0], ["M9", 356.0, 55.6], ["M9", 394.0, 44.4], ["M9", 394.0, 50.0], ["M9", 394.0, 55.6], ["M9", 400.0, 44.4], ["M9", 400.0, 50.0], ["M9", 400.0, 55.6], ["M9", 406.0, 44.4], ["M9", 406.0, 50.0], ["M9", 406.0, 55.6], ["M9", 444.0, 44.4], ["M9", 444.0, 50.0], ["M9", 444.0, 55.6],
  ["M9", 450.0, 44.4], ["M9", 450.0, 50.0], ["M9", 450.0, 55.6], ["M9", 456.0, 44.4], ["M9", 456.0, 50.0], ["M9", 456.0, 55.6], ["M9", 494.0, 44.4], ["M9", 494.0, 50.0], ["M9", 494.0, 55.6], ["M9", 500.0, 44.4], ["M9", 500.0, 50.0], ["M9", 500.0, 55.6], ["M9", 506.0, 44.4], ["M9", 506.0, 50.0], ["M9", 506.0, 55.6],
  ["M9", 544.0, 44.4], ["M9", 544.0, 50.0], ["M9", 544.0, 55.6], ["M9", 550.0, 44.4], ["M9", 550.0, 50.0], ["M9", 550.0, 55.6], ["M9", 556.0, 44.4], ["M9", 556.0, 50.0], ["M9", 556.0, 55.6], ["M9", 594.0, 44.4], ["M9", 594.0, 50.0], ["M9", 594.0, 55.6], ["M9", 600.0, 44.4], ["M9", 600.0, 50.0], ["M9", 600.0, 55.6],
  ["M9", 606.0, 44.4], ["M9", 606.0, 50.0], ["M9", 606.0, 55.6], ["M9", 644.0, 44.4], ["M9", 644.0, 50.0], ["M9", 644.0, 55.6], ["M9", 650.0, 44.4], ["M9", 650.0, 50.0], ["M9", 650.0, 55.6], ["M9", 656.0, 44.4], ["M9", 656.0, 50.0], ["M9", 656.0, 55.6], ["M9", 694.0, 44.4], ["M9", 694.0, 50.0], ["M9", 694.0, 55.6],
  ["M9", 700.0, 44.4], ["M9", 700.0, 50.0], ["M9", 700.0, 55.6], ["M9", 706.0, 44.4], ["M9", 706.0, 50.0], ["M9", 706.0, 55.6], ["M9", 744.0, 44.4], ["M9", 744.0, 50.0], ["M9", 744.0, 55.6], ["M9", 750.0, 44.4], ["M9", 750.0, 50.0], ["M9", 750.0, 55.6], ["M9", 756.0, 44.4], ["M9", 756.0, 50.0], ["M9", 756.0, 55.6],
  ["M9", 794.0, 44.4], ["M9", 794.0, 50.0], ["M9", 794.0, 55.6], ["M9", 800.0, 44.4], ["M9", 800.0, 50.0], ["M9", 800.0, 55.6], ["M9", 806.0, 44.4], ["M9", 806.0, 50.0], ["M9", 806.0, 55.6], ["M9", 844.0, 44.4], ["M9", 844.0, 50.0], ["M9", 844.0, 55.6], ["M9", 850.0, 44.4], ["M9", 850.0, 50.0], ["M9", 850.0, 55.6],
  ["M9", 856.0, 44.4], ["M9", 856.0, 50.0], ["M9", 856.0, 55.6], ["M9", 894.0, 44.4], ["M9", 894.0, 50.0], ["M9", 894.0, 55.6], ["M9", 900.0, 44.4], ["M9", 900.0, 50.0], ["M9", 900.0, 55.6], ["M9", 906.0, 44.4], ["M9", 906.0, 50.0], ["M9", 906.0, 55.6], ["M9", 944.0, 44.4], ["M9", 944.0, 50.0], ["M9", 944.0, 55.6],
  ["M9", 950.0, 44.4], ["M9", 950.0, 50.0], ["M9", 950.0, 55.6], ["M9", 956.0, 44.4], ["M9", 956.0, 50.0], ["M9", 956.0, 55.6], ["M9", 44.0, 94.4], ["M9", 44.0, 100.0], ["M9", 44.0, 105.6], ["M9", 50.0, 94.4], ["M9", 50.0, 100.0], ["M9", 50.0, 105.6], ["M9", 56.0, 94.4], ["M9", 56.0, 100.0], ["M9", 56.0, 105.6],
  ["M9", 94.0, 94.4], ["M9", 94.0, 100.0], ["M9", 94.0, 105.6], ["M9", 100.0, 94.4], ["M9", 100.0, 100.0], ["M9", 100.0, 105.6], ["M9", 106.0, 94.4], ["M9", 106.0, 100.0], ["M9", 106.0, 105.6], ["M9", 144.0, 94.4], ["M9", 144.0, 100.0], ["M9", 144.0, 105.6], ["M9", 150.0, 94.4], ["M9", 150.0, 100.0], ["M9", 150.0, 105.6],
  ["M9", 156.0, 94.4], ["M9", 156.0, 100.0], ["M9", 156.0, 105.6], ["M9", 194.0, 94.4], ["M9", 194.0, 100.0], ["M9", 194.0, 105.6], ["M9", 200.0, 94.4], ["M9", 200.0, 100.0], ["M9", 200.0, 105.6], ["M9", 206.0, 94.4], ["M9", 206.0, 100.0], ["M9", 206.0, 105.6], ["M9", 244.0, 94.4], ["M9", 244.0, 100.0], ["M9", 244.0, 105.6],
  ["M9", 250.0, 94.4], ["M9", 250.0, 100.0], ["M9", 250.0, 105.6], ["M9", 256.0, 94.4], ["M9", 256.0, 100.0], ["M9", 256.0, 105.6], ["M9", 294.0, 94.4], ["M9", 294.0, 100.0], ["M9", 294.0, 105.6], ["M9", 300.0, 94.4], ["M9", 300.0, 100.0], ["M9", 300.0, 105.6], ["M9", 306.0, 94.4], ["M9", 306.0, 100.0], ["M9", 306.0, 105.6],
  ["M9", 344.0, 94.4], ["M9", 344.0, 100.0], ["M9", 344.0, 105.6], ["M9", 350.0, 94.4], ["M9", 350.0, 100.0], ["M9", 350.0, 105.6], ["M9", 356.0, 94.4], ["M9", 356.0, 100.0], ["M9", 356.0, 105.6], ["M9", 394.0, 94.4], ["M9", 394.0, 100.0], ["M9", 394.0, 105.6], ["M9", 400.0, 94.4], ["M9", 400.0, 100.0], ["M9", 400.0, 105.6],
  ["M9", 406.0, 94.4], ["M9", 406.0, 100.0], ["M9", 406.0, 105.6], ["M9", 444.0, 94.4], ["M9", 444.0, 100.0], ["M9", 444.0, 105.6], ["M9", 450.0, 94.4], ["M9", 450.0, 100.0], ["M9", 450.0, 105.6], ["M9", 456.0, 94.4], ["M9", 456.0, 100.0], ["M9", 456.0, 105.6], ["M9", 494.0, 94.4], ["M9", 494.0, 100.0], ["M9", 494.0, 105.6],
  ["M9", 500.0, 94.4], ["M9", 500.0, 100.0], ["M9", 500.0, 105.6], ["M9", 506.0, 94.4], ["M9", 506.0, 100.0], ["M9", 506.0, 105.6], ["M9", 544.0, 94.4], ["M9", 544.0, 100.0], ["M9", 544.0, 105.6], ["M9", 550.0, 94.4], ["M9", 550.0, 100.0], ["M9", 550.0, 105.6], ["M9", 556.0, 94.4], ["M9", 556.0, 100.0], ["M9", 556.0, 105.6],
  ["M9", 594.0, 94.4], ["M9", 594.0, 100.0], ["M9", 594.0, 105.6], ["M9", 600.0, 94.4], ["M9", 600.0, 100.0], ["M9", 600.0, 105.6], ["M9", 606.0, 94.4], ["M9", 606.0, 100.0], ["M9", 606.0, 105.6], ["M9", 644.0, 94.4], ["M9", 644.0, 100.0], ["M9", 644.0, 105.6], ["M9", 650.0, 94.4], ["M9", 650.0, 100.0], ["M9", 650.0, 105.6],
  ["M9", 656.0, 94.4], ["M9", 656.0, 100.0], ["M9", 656.0, 105.6], ["M9", 694.0, 94.4], ["M9", 694.0, 100.0], ["M9", 694.0, 105.6], ["M9", 700.0, 94.4], ["M9", 700.0, 100.0], ["M9", 700.0, 105.6], ["M9", 706.0, 94.4], ["M9", 706.0, 100.0], ["M9", 706.0, 105.6], ["M9", 744.0, 94.4], ["M9", 744.0, 100.0], ["M9", 744.0, 105.6],
  ["M9", 750.0, 94.4], ["M9", 750.0, 100.0], ["M9", 750.0, 105.6], ["M9", 756.0, 94.4], ["M9", 756.0, 100.0], ["M9", 756.0, 105.6], ["M9", 794.0, 94.4], ["M9", 794.0, 100.0], ["M9", 794.0, 105.6], ["M9", 800.0, 94.4], ["M9", 800.0, 100.0], ["M9", 800.0, 105.6], ["M9", 806.0, 94.4], ["M9", 806.0, 100.0], ["M9", 806.0, 105.6],
  ["M9", 844.0, 94.4], ["M9", 844.0, 100.0], ["M9", 844.0, 105.6], ["M9", 850.0, 94.4], ["M9", 850.0, 100.0], ["M9", 850.0, 105.6], ["M9", 856.0, 94.4], ["M9", 856.0, 100.0], ["M9", 856.0, 105.6], ["M9", 894.0, 94.4], ["M9", 894.0, 100.0], ["M9", 894.0, 105.6], ["M9", 900.0, 94.4], ["M9", 900.0, 100.0], ["M9", 900.0, 105.6],
  ["M9", 906.0, 94.4], ["M9", 906.0, 100.0], ["M9", 906.0, 105.6], ["M9", 944.0, 94.4], ["M9", 944.0, 100.0], ["M9", 944.0, 105.6], ["M9", 950.0, 94.4], ["M9", 950.0, 100.0], ["M9", 950.0, 105.6], ["M9", 956.0, 94.4], ["M9", 956.0, 100.0], ["M9", 956.0, 105.6], ["M9", 44.0, 144.4], ["M9", 44.0, 150.0], ["M9", 44.0, 155.6],
  ["M9", 50.0, 144.4], ["M9", 50.0, 150.0], ["M9", 50.0, 155.6], ["M9", 56.0, 144.4], ["M9", 56.0, 150.0], ["M9", 56.0, 155.6], ["M9", 94.0, 144.4], ["M9", 94.0, 150.0], ["M9", 94.0, 155.6], ["M9", 100.0, 144.4], ["M9", 100.0, 150.0], ["M9", 100.0, 155.6], ["M9", 106.0, 144.4], ["M9", 106.0, 150.0], ["M9", 106.0, 155.6],
  ["M9", 144.0, 144.4], ["M9", 144.0, 150.0], ["M9", 144.0, 155.6], ["M9", 150.0, 144.4], ["M9", 150.0, 150.0], ["M9", 150.0, 155.6], ["M9", 156.0, 144.4], ["M9", 156.0, 150.0], ["M9", 156.0, 155.6], ["M9", 194.0, 144.4], ["M9", 194.0, 150.0], ["M9", 194.0, 155.6], ["M9", 200.0, 144.4], ["M9", 200.0, 150.0], ["M9", 200.0, 155.6],
  ["M9", 206.0, 144.4], ["M9", 206.0, 150.0], ["M9", 206.0, 155.6], ["M9", 244.0, 144.4], ["M9", 244.0, 150.0], ["M9", 244.0, 155.6], ["M9", 250.0, 144.4], ["M9", 250.0, 150.0], ["M9", 250.0, 155.6], ["M9", 256.0, 144.4], ["M9", 256.0, 150.0], ["M9", 256.0, 155.6], ["M9", 294.0, 144.4], ["M9", 294.0, 150.0], ["M9", 294.0, 155.6],
  ["M9", 300.0, 144.4], ["M9", 300.0, 150.0], ["M9", 300.0, 155.6], ["M9", 306.0, 144.4], ["M9", 306.0, 150.0], ["M9", 306.0, 155.6], ["M9", 344.0, 144.4], ["M9", 344.0, 150.0], ["M9", 344.0, 155.6], ["M9", 350.0, 144.4], ["M9", 350.0, 150.0], ["M9", 350.0, 155.6], ["M9", 356.0, 144.4], ["M9", 356.0, 150.0], ["M9", 356.0, 155.6],
  ["M9", 394.0, 144.4], ["M9", 394.0, 150.0], ["M9", 394.0, 155.6], ["M9", 400.0, 144.4], ["M9", 400.0, 150.0], ["M9", 400.0, 155.6], ["M9", 406.0, 144.4], ["M9", 406.0, 150.0], ["M9", 406.0, 155.6], ["M9", 444.0, 144.4], ["M9", 444.0, 150.0], ["M9", 444.0, 155.6], ["M9", 450.0, 144.4], ["M9", 450.0, 150.0], ["M9", 450.0, 155.6],
  ["M9", 456.0, 144.4], ["M9", 456.0, 150.0], ["M9", 456.0, 155.6], ["M9", 494.0, 144.4], ["M9", 494.0, 150.0], ["M9", 494.0, 155.6], ["M9", 500.0, 144.4], ["M9", 500.0, 150.0], ["M9", 500.0, 155.6], ["M9", 506.0, 144.4], ["M9", 506.0, 150.0], ["M9", 506.0, 155.6], ["M9", 544.0, 144.4], ["M9", 544.0, 150.0], ["M9", 544.0, 155.6],
  ["M9", 550.0, 144.4], ["M9", 550.0, 150.0], ["M9", 550.0, 155.6], ["M9", 556.0, 144.4], ["M9", 556.0, 150.0], ["M9", 556.0, 155.6], ["M9", 594.0, 144.4], ["M9", 594.0, 150.0], ["M9", 594.0, 155.6], ["M9", 600.0, 144.4], ["M9", 600.0, 150.0], ["M9", 600.0, 155.6], ["M9", 606.0, 144.4], ["M9", 606.0, 150.0], ["M9", 606.0, 155.6],
  ["M9", 644.0, 144.4], ["M9", 644.0, 150.0], ["M9", 644.0, 155.6], ["M9", 650.0, 144.4], ["M9", 650.0, 150.0], ["M9", 650.0, 155.6], ["M9", 656.0, 144.4], ["M9", 656.0, 150.0], ["M9", 656.0, 155.6], ["M9", 694.0, 144.4], ["M9", 694.0, 150.0], ["M9", 694.0, 155.6], ["M9", 700.0, 144.4], ["M9", 700.0, 150.0], ["M9", 700.0, 155.6],
  ["M9", 706.0, 144.4], ["M9", 706.0, 150.0], ["M9", 706.0, 155.6], ["M9", 744.0, 144.4], ["M9", 744.0, 150.0], ["M9", 744.0, 155.6], ["M9", 750.0, 144.4], ["M9", 750.0, 150.0], ["M9", 750.0, 155.6], ["M9", 756.0, 144.4], ["M9", 756.0, 150.0], ["M9", 756.0, 155.6], ["M9", 794.0, 144.4], ["M9", 794.0, 150.0], ["M9", 794.0, 155.6],
  ["M9", 800.0, 144.4], ["M9", 800.0, 150.0], ["M9", 800.0, 155.6], ["M9", 806.0, 144.4], ["M9", 806.0, 150.0], ["M9", 806.0, 155.6], ["M9", 844.0, 144.4], ["M9", 844.0, 150.0], ["M9", 844.0, 155.6], ["M9", 850.0, 144.4], ["M9", 850.0, 150.0], ["M9", 850.0, 155.6], ["M9", 856.0, 144.4], ["M9", 856.0, 150.0], ["M9", 856.0, 155.6],
  ["M9", 894.0, 144.4], ["M9", 894.0, 150.0], ["M9", 894.0, 155.6], ["M9", 900.0, 144.4], ["M9", 900.0, 150.0], ["M9", 900.0, 155.6], ["M9", 906.0, 144.4], ["M9", 906.0, 150.0], ["M9", 906.0, 155.6], ["M9", 944.0, 144.4], ["M9", 944.0, 150.0], ["M9", 944.0, 155.6], ["M9", 950.0, 144.4], ["M9", 950.0, 150.0], ["M9", 950.0, 155.6],
  ["M9", 956.0, 144.4], ["M9", 956.0, 150.0], ["M9", 956.0, 155.6], ["M9", 44.0, 194.4], ["M9", 44.0, 200.0], ["M9", 44.0, 205.6], ["M9", 50.0, 194.4], ["M9", 50.0, 200.0], ["M9", 50.0, 205.6], ["M9", 56.0, 194.4], ["M9", 56.0, 200.0], ["M9", 56.0, 205.6], ["M9", 94.0, 194.4], ["M9", 94.0, 200.0], ["M9", 94.0, 205.6],
  ["M9", 100.0, 194.4], ["M9", 100.0, 200.0], ["M9", 100.0, 205.6], ["M9", 106.0, 194.4], ["M9", 106.0, 200.0], ["M9", 106.0, 205.6], ["M9", 144.0, 194.4], ["M9", 144.0, 200.0], ["M9", 144.0, 205.6], ["M9", 150.0, 194.4], ["M9", 150.0, 200.0], ["M9", 150.0, 205.6], ["M9", 156.0, 194.4], ["M9", 156.0, 200.0], ["M9", 156.0, 205.6],
  ["M9", 194.0, 194.4], ["M9", 194.0, 200.0], ["M9", 194.0, 205.6], ["M9", 200.0, 194.4], ["M9", 200.0, 200.0], ["M9", 200.0, 205.6], ["M9", 206.0, 194.4], ["M9", 206.0, 200.0], ["M9", 206.0, 205.6], ["M9", 244.0, 194.4], ["M9", 244.0, 200.0], ["M9", 244.0, 205.6], ["M9", 250.0, 194.4], ["M9", 250.0, 200.0], ["M9", 250.0, 205.6],
  ["M9", 256.0, 194.4], ["M9", 256.0, 200.0], ["M9", 256.0, 205.6], ["M9", 294.0, 194.4], ["M9", 294.0, 200.0], ["M9", 294.0, 205.6], ["M9", 300.0, 194.4], ["M9", 300.0, 200.0], ["M9", 300.0, 205.6], ["M9", 306.0, 194.4], ["M9", 306.0, 200.0], ["M9", 306.0, 205.6], ["M9", 344.0, 194.4], ["M9", 344.0, 200.0], ["M9", 344.0, 205.6],
  ["M9", 350.0, 194.4], ["M9", 350.0, 200.0], ["M9", 350.0, 205.6], ["M9", 356.0, 194.4], ["M9", 356.0, 200.0], ["M9", 356.0, 205.6], ["M9", 394.0, 194.4], ["M9", 394.0, 200.0], ["M9", 394.0, 205.6], ["M9", 400.0, 194.4], ["M9", 400.0, 200.0], ["M9", 400.0, 205.6], ["M9", 406.0, 194.4], ["M9", 406.0, 200.0], ["M9", 406.0, 205.6],
  ["M9", 444.0, 194.4], ["M9", 444.0, 200.0], ["M9", 444.0, 205.6], ["M9", 450.0, 194.4], ["M9", 450.0, 200.0], ["M9", 450.0, 205.6], ["M9", 456.0, 194.4], ["M9", 456.0, 200.0], ["M9", 456.0, 205.6], ["M9", 494.0, 194.4], ["M9", 494.0, 200.0], ["M9", 494.0, 205.6], ["M9", 500.0, 194.4], ["M9", 500.0, 200.0], ["M9", 500.0, 205.6],
  ["M9", 506.0, 194.4], ["M9", 506.0, 200.0], ["M9", 506.0, 205.6], ["M9", 544.0, 194.4], ["M9", 544.0, 200.0], ["M9", 544.0, 205.6], ["M9", 550.0, 194.4], ["M9", 550.0, 200.0], ["M9", 550.0, 205.6], ["M9", 556.0, 194.4], ["M9", 556.0, 200.0], ["M9", 556.0, 205.6], ["M9", 594.0, 194.4], ["M9", 594.0, 200.0], ["M9", 594.0, 205.6],
  ["M9", 600.0, 194.4], ["M9", 600.0, 200.0], ["M9", 600.0, 205.6], ["M9", 606.0, 194.4], ["M9", 606.0, 200.0], ["M9", 606.0, 205.6], ["M9", 644.0, 194.4], ["M9", 644.0, 200.0], ["M9", 644.0, 205.6], ["M9", 650.0, 194.4], ["M9", 650.0, 200.0], ["M9", 650.0, 205.6], ["M9", 656.0, 194.4], ["M9", 656.0, 200.0], ["M9", 656.0, 205.6],
  ["M9", 694.0, 194.4], ["M9", 694.0, 200.0], ["M9", 694.0, 205.6], ["M9", 700.0, 194.4], ["M9", 700.0, 200.0], ["M9", 700.0, 205.6], ["M9", 706.0, 194.4], ["M9", 706.0, 200.0], ["M9", 706.0, 205.6], ["M9", 744.0, 194.4], ["M9", 744.0, 200.0], ["M9", 744.0, 205.6], ["M9", 750.0, 194.4], ["M9", 750.0, 200.0], ["M9", 750.0, 205.6],
  ["M9", 756.0, 194.4], ["M9", 756.0, 200.0], ["M9", 756.0, 205.6], ["M9", 794.0, 194.4], ["M9", 794.0, 200.0], ["M9", 794.0, 205.6], ["M9", 800.0, 194.4], ["M9", 800.0, 200.0], ["M9", 800.0, 205.6], ["M9", 806.0, 194.4], ["M9", 806.0, 200.0], ["M9", 806.0, 205.6], ["M9", 844.0, 194.4], ["M9", 844.0, 200.0], ["M9", 844.0, 205.6],
  ["M9", 850.0, 194.4], ["M9", 850.0, 200.0], ["M9", 850.0, 205.6], ["M9", 856.0, 194.4], ["M9", 856.0, 200.0], ["M9", 856.0, 205.6], ["M9", 894.0, 194.4], ["M9", 894.0, 200.0], ["M9", 894.0, 205.6], ["M9", 900.0, 194.4], ["M9", 900.0, 200.0], ["M9", 900.0, 205.6], ["M9", 906.0, 194.4], ["M9", 906.0, 200.0], ["M9", 906.0, 205.6],
  ["M9", 944.0, 194.4], ["M9", 944.0, 200.0], ["M9", 944.0, 205.6], ["M9", 950.0, 194.4], ["M9", 950.0, 200.0], ["M9", 950.0, 205.6], ["M9", 956.0, 194.4], ["M9", 956.0, 200.0], ["M9", 956.0, 205.6], ["M9", 44.0, 244.4], ["M9", 44.0, 250.0], ["M9", 44.0, 255.6], ["M9", 50.0, 244.4], ["M9", 50.0, 250.0], ["M9", 50.0, 255.6],
  ["M9", 56.0, 244.4], ["M9", 56.0, 250.0], ["M9", 56.0, 255.6], ["M9", 94.0, 244.4], ["M9", 94.0, 250.0], ["M9", 94.0, 255.6], ["M9", 100.0, 244.4], ["M9", 100.0, 250.0], ["M9", 100.0, 255.6], ["M9", 106.0, 244.4], ["M9", 106.0, 250.0], ["M9", 106.0, 255.6], ["M9", 144.0, 244.4], ["M9", 144.0, 250.0], ["M9", 144.0, 255.6],
  ["M9", 150.0, 244.4], ["M9", 150.0, 250.0], ["M9", 150.0, 255.6], ["M9", 156.0, 244.4], ["M9", 156.0, 250.0], ["M9", 156.0, 255.6], ["M9", 194.0, 244.4], ["M9", 194.0, 250.0], ["M9", 194.0, 255.6], ["M9", 200.0, 244.4], ["M9", 200.0, 250.0], ["M9", 200.0, 255.6], ["M9", 206.0, 244.4], ["M9", 206.0, 250.0], ["M9", 206.0, 255.6],
  ["M9", 244.0, 244.4], ["M9", 244.0, 250.0], ["M9", 244.0, 255.6], ["M9", 250.0, 244.4], ["M9", 250.0, 250.0], ["M9", 250.0, 255.6], ["M9", 256.0, 244.4], ["M9", 256.0, 250.0], ["M9", 256.0, 255.6], ["M9", 294.0, 244.4], ["M9", 294.0, 250.0], ["M9", 294.0, 255.6], ["M9", 300.0, 244.4], ["M9", 300.0, 250.0], ["M9", 300.0, 255.6],
  ["M9", 306.0, 244.4], ["M9", 306.0, 250.0], ["M9", 306.0, 255.6], ["M9", 344.0, 244.4], ["M9", 344.0, 250.0], ["M9", 344.0, 255.6], ["M9", 350.0, 244.4], ["M9", 350.0, 250.0], ["M9", 350.0, 255.6], ["M9", 356.0, 244.4], ["M9", 356.0, 250.0], ["M9", 356.0, 255.6], ["M9", 394.0, 244.4], ["M9", 394.0, 250.0], ["M9", 394.0, 255.6],
  ["M9", 400.0, 244.4], ["M9", 400.0, 250.0], ["M9", 400.0, 255.6], ["M9", 406.0, 244.4], ["M9", 406.0, 250.0], ["M9", 406.0, 255.6], ["M9", 444.0, 244.4], ["M9", 444.0, 250.0], ["M9", 444.0, 255.6], ["M9", 450.0, 244.4], ["M9", 450.0, 250.0], ["M9", 450.0, 255.6], ["M9", 456.0, 244.4], ["M9", 456.0, 250.0], ["M9", 456.0, 255.6],
  ["M9", 494.0, 244.4], ["M9", 494.0, 250.0], ["M9", 494.0, 255.6], ["M9", 500.0, 244.4], ["M9", 500.0, 250.0], ["M9", 500.0, 255.6], ["M9", 506.0, 244.4], ["M9", 506.0, 250.0], ["M9", 506.0, 255.6], ["M9", 544.0, 244.4], ["M9", 544.0, 250.0], ["M9", 544.0, 255.6], ["M9", 550.0, 244.4], ["M9", 550.0, 250.0], ["M9", 550.0, 255.6],
  ["M9", 556.0, 244.4], ["M9", 556.0, 250.0], ["M9", 556.0, 255.6], ["M9", 594.0, 244.4], ["M9", 594.0, 250.0], ["M9", 594.0, 255.6], ["M9", 600.0, 244.4], ["M9", 600.0, 250.0], ["M9", 600.0, 255.6], ["M9", 606.0, 244.4], ["M9", 606.0, 250.0], ["M9", 606.0, 255.6], ["M9", 644.0, 244.4], ["M9", 644.0, 250.0], ["M9", 644.0, 255.6],
  ["M9", 650.0, 244.4], ["M9", 650.0, 250.0], ["M9", 650.0, 255.6], ["M9", 656.0, 244.4], ["M9", 656.0, 250.0], ["M9", 656.0, 255.6], ["M9", 694.0, 244.4], ["M9", 694.0, 250.0], ["M9", 694.0, 255.6], ["M9", 700.0, 244.4], ["M9", 700.0, 250.0], ["M9", 700.0, 255.6], ["M9", 706.0, 244.4], ["M9", 706.0, 250.0], ["M9", 706.0, 255.6],
  ["M9", 744.0, 244.4], ["M9", 744.0, 250.0], ["M9", 744.0, 255.6], ["M9", 750.0, 244.4], ["M9", 750.0, 250.0], ["M9", 750.0, 255.6], ["M9", 756.0, 244.4], ["M9", 756.0, 250.0], ["M9", 756.0, 255.6], ["M9", 794.0, 244.4], ["M9", 794.0, 250.0], ["M9", 794.0, 255.6], ["M9", 800.0, 244.4], ["M9", 800.0, 250.0], ["M9", 800.0, 255.6],
  ["M9", 806.0, 244.4], ["M9", 806.0, 250.0], ["M9", 806.0, 255.6], ["M9", 844.0, 244.4], ["M9", 844.0, 250.0], ["M9", 844.0, 255.6], ["M9", 850.0, 244.4], ["M9", 850.0, 250.0], ["M9", 850.0, 255.6], ["M9", 856.0, 244.4], ["M9", 856.0, 250.0], ["M9", 856.0, 255.6], ["M9", 894.0, 244.4], ["M9", 894.0, 250.0], ["M9", 894.0, 255.6],
  ["M9", 900.0, 244.4], ["M9", 900.0, 250.0], ["M9", 900.0, 255.6], ["M9", 906.0, 244.4], ["M9", 906.0, 250.0], ["M9", 906.0, 255.6], ["M9", 944.0, 244.4], ["M9", 944.0, 250.0], ["M9", 944.0, 255.6], ["M9", 950.0, 244.4], ["M9", 950.0, 250.0], ["M9", 950.0, 255.6], ["M9", 956.0, 244.4], ["M9", 956.0, 250.0], ["M9", 956.0, 255.6],
]
