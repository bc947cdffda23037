# Engine top sign-off

include = "signoff/ce_top.limits.toml"
design = "designs/ce_top.json"

[files]
synth = "build/ce_top/1_synth.v"
def = "build/ce_top/6_eco.def"
gds = "build/ce_top/6_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ce_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ce_top/scan_shift.sdc"]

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
lef = "build/ce_slice/views/ce_slice.lef"
gds = "build/ce_slice/6_eco.gds"
lib = { slow = "build/ce_slice/views/ce_slice_SS.lib", typical = "build/ce_slice/views/ce_slice_TT.lib", fast = "build/ce_slice/views/ce_slice_FF.lib" }

# SRAMs inside the slices, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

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
# 50 um both ways. Each point lies on one of the three M9 straps under a pad,
# at its centre, as the top's floorplan prints them for this die.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 19.4, 25.0], ["M9", 25.0, 25.0], ["M9", 30.6, 25.0],
  ["M9", 69.4, 25.0], ["M9", 75.0, 25.0], ["M9", 80.6, 25.0],
  ["M9", 119.4, 25.0], ["M9", 125.0, 25.0], ["M9", 130.6, 25.0],
  ["M9", 169.4, 25.0], ["M9", 175.0, 25.0], ["M9", 180.6, 25.0],
  ["M9", 219.4, 25.0], ["M9", 225.0, 25.0], ["M9", 230.6, 25.0],
  ["M9", 269.4, 25.0], ["M9", 275.0, 25.0], ["M9", 280.6, 25.0],
  ["M9", 319.4, 25.0], ["M9", 325.0, 25.0], ["M9", 330.6, 25.0],
  ["M9", 369.4, 25.0], ["M9", 375.0, 25.0], ["M9", 380.6, 25.0],
  ["M9", 419.4, 25.0], ["M9", 425.0, 25.0], ["M9", 430.6, 25.0],
  ["M9", 469.4, 25.0], ["M9", 475.0, 25.0], ["M9", 480.6, 25.0],
  ["M9", 519.4, 25.0], ["M9", 525.0, 25.0], ["M9", 530.6, 25.0],
  ["M9", 569.4, 25.0], ["M9", 575.0, 25.0], ["M9", 580.6, 25.0],
  ["M9", 619.4, 25.0], ["M9", 625.0, 25.0], ["M9", 630.6, 25.0],
  ["M9", 669.4, 25.0], ["M9", 675.0, 25.0], ["M9", 680.6, 25.0],
  ["M9", 719.4, 25.0], ["M9", 725.0, 25.0], ["M9", 730.6, 25.0],
  ["M9", 769.4, 25.0], ["M9", 775.0, 25.0], ["M9", 780.6, 25.0],
  ["M9", 819.4, 25.0], ["M9", 825.0, 25.0], ["M9", 830.6, 25.0],
  ["M9", 869.4, 25.0], ["M9", 875.0, 25.0], ["M9", 880.6, 25.0],
  ["M9", 919.4, 25.0], ["M9", 925.0, 25.0], ["M9", 930.6, 25.0],
  ["M9", 19.4, 75.0], ["M9", 25.0, 75.0], ["M9", 30.6, 75.0],
  ["M9", 69.4, 75.0], ["M9", 75.0, 75.0], ["M9", 80.6, 75.0],
  ["M9", 119.4, 75.0], ["M9", 125.0, 75.0], ["M9", 130.6, 75.0],
  ["M9", 169.4, 75.0], ["M9", 175.0, 75.0], ["M9", 180.6, 75.0],
  ["M9", 219.4, 75.0], ["M9", 225.0, 75.0], ["M9", 230.6, 75.0],
  ["M9", 269.4, 75.0], ["M9", 275.0, 75.0], ["M9", 280.6, 75.0],
  ["M9", 319.4, 75.0], ["M9", 325.0, 75.0], ["M9", 330.6, 75.0],
  ["M9", 369.4, 75.0], ["M9", 375.0, 75.0], ["M9", 380.6, 75.0],
  ["M9", 419.4, 75.0], ["M9", 425.0, 75.0], ["M9", 430.6, 75.0],
  ["M9", 469.4, 75.0], ["M9", 475.0, 75.0], ["M9", 480.6, 75.0],
  ["M9", 519.4, 75.0], ["M9", 525.0, 75.0], ["M9", 530.6, 75.0],
  ["M9", 569.4, 75.0], ["M9", 575.0, 75.0], ["M9", 580.6, 75.0],
  ["M9", 619.4, 75.0], ["M9", 625.0, 75.0], ["M9", 630.6, 75.0],
  ["M9", 669.4, 75.0], ["M9", 675.0, 75.0], ["M9", 680.6, 75.0],
  ["M9", 719.4, 75.0], ["M9", 725.0, 75.0], ["M9", 730.6, 75.0],
  ["M9", 769.4, 75.0], ["M9", 775.0, 75.0], ["M9", 780.6, 75.0],
  ["M9", 819.4, 75.0], ["M9", 825.0, 75.0], ["M9", 830.6, 75.0],
  ["M9", 869.4, 75.0], ["M9", 875.0, 75.0], ["M9", 880.6, 75.0],
  ["M9", 919.4, 75.0], ["M9", 925.0, 75.0], ["M9", 930.6, 75.0],
  ["M9", 19.4, 125.0], ["M9", 25.0, 125.0], ["M9", 30.6, 125.0],
  ["M9", 69.4, 125.0], ["M9", 75.0, 125.0], ["M9", 80.6, 125.0],
  ["M9", 119.4, 125.0], ["M9", 125.0, 125.0], ["M9", 130.6, 125.0],
  ["M9", 169.4, 125.0], ["M9", 175.0, 125.0], ["M9", 180.6, 125.0],
  ["M9", 219.4, 125.0], ["M9", 225.0, 125.0], ["M9", 230.6, 125.0],
  ["M9", 269.4, 125.0], ["M9", 275.0, 125.0], ["M9", 280.6, 125.0],
  ["M9", 319.4, 125.0], ["M9", 325.0, 125.0], ["M9", 330.6, 125.0],
  ["M9", 369.4, 125.0], ["M9", 375.0, 125.0], ["M9", 380.6, 125.0],
  ["M9", 419.4, 125.0], ["M9", 425.0, 125.0], ["M9", 430.6, 125.0],
  ["M9", 469.4, 125.0], ["M9", 475.0, 125.0], ["M9", 480.6, 125.0],
  ["M9", 519.4, 125.0], ["M9", 525.0, 125.0], ["M9", 530.6, 125.0],
  ["M9", 569.4, 125.0], ["M9", 575.0, 125.0], ["M9", 580.6, 125.0],
  ["M9", 619.4, 125.0], ["M9", 625.0, 125.0], ["M9", 630.6, 125.0],
  ["M9", 669.4, 125.0], ["M9", 675.0, 125.0], ["M9", 680.6, 125.0],
  ["M9", 719.4, 125.0], ["M9", 725.0, 125.0], ["M9", 730.6, 125.0],
  ["M9", 769.4, 125.0], ["M9", 775.0, 125.0], ["M9", 780.6, 125.0],
  ["M9", 819.4, 125.0], ["M9", 825.0, 125.0], ["M9", 830.6, 125.0],
  ["M9", 869.4, 125.0], ["M9", 875.0, 125.0], ["M9", 880.6, 125.0],
  ["M9", 919.4, 125.0], ["M9", 925.0, 125.0], ["M9", 930.6, 125.0],
  ["M9", 19.4, 175.0], ["M9", 25.0, 175.0], ["M9", 30.6, 175.0],
  ["M9", 69.4, 175.0], ["M9", 75.0, 175.0], ["M9", 80.6, 175.0],
  ["M9", 119.4, 175.0], ["M9", 125.0, 175.0], ["M9", 130.6, 175.0],
  ["M9", 169.4, 175.0], ["M9", 175.0, 175.0], ["M9", 180.6, 175.0],
  ["M9", 219.4, 175.0], ["M9", 225.0, 175.0], ["M9", 230.6, 175.0],
  ["M9", 269.4, 175.0], ["M9", 275.0, 175.0], ["M9", 280.6, 175.0],
  ["M9", 319.4, 175.0], ["M9", 325.0, 175.0], ["M9", 330.6, 175.0],
  ["M9", 369.4, 175.0], ["M9", 375.0, 175.0], ["M9", 380.6, 175.0],
  ["M9", 419.4, 175.0], ["M9", 425.0, 175.0], ["M9", 430.6, 175.0],
  ["M9", 469.4, 175.0], ["M9", 475.0, 175.0], ["M9", 480.6, 175.0],
  ["M9", 519.4, 175.0], ["M9", 525.0, 175.0], ["M9", 530.6, 175.0],
  ["M9", 569.4, 175.0], ["M9", 575.0, 175.0], ["M9", 580.6, 175.0],
  ["M9", 619.4, 175.0], ["M9", 625.0, 175.0], ["M9", 630.6, 175.0],
  ["M9", 669.4, 175.0], ["M9", 675.0, 175.0], ["M9", 680.6, 175.0],
  ["M9", 719.4, 175.0], ["M9", 725.0, 175.0], ["M9", 730.6, 175.0],
  ["M9", 769.4, 175.0], ["M9", 775.0, 175.0], ["M9", 780.6, 175.0],
  ["M9", 819.4, 175.0], ["M9", 825.0, 175.0], ["M9", 830.6, 175.0],
  ["M9", 869.4, 175.0], ["M9", 875.0, 175.0], ["M9", 880.6, 175.0],
  ["M9", 919.4, 175.0], ["M9", 925.0, 175.0], ["M9", 930.6, 175.0],
  ["M9", 19.4, 225.0], ["M9", 25.0, 225.0], ["M9", 30.6, 225.0],
  ["M9", 69.4, 225.0], ["M9", 75.0, 225.0], ["M9", 80.6, 225.0],
  ["M9", 119.4, 225.0], ["M9", 125.0, 225.0], ["M9", 130.6, 225.0],
  ["M9", 169.4, 225.0], ["M9", 175.0, 225.0], ["M9", 180.6, 225.0],
  ["M9", 219.4, 225.0], ["M9", 225.0, 225.0], ["M9", 230.6, 225.0],
  ["M9", 269.4, 225.0], ["M9", 275.0, 225.0], ["M9", 280.6, 225.0],
  ["M9", 319.4, 225.0], ["M9", 325.0, 225.0], ["M9", 330.6, 225.0],
  ["M9", 369.4, 225.0], ["M9", 375.0, 225.0], ["M9", 380.6, 225.0],
  ["M9", 419.4, 225.0], ["M9", 425.0, 225.0], ["M9", 430.6, 225.0],
  ["M9", 469.4, 225.0], ["M9", 475.0, 225.0], ["M9", 480.6, 225.0],
  ["M9", 519.4, 225.0], ["M9", 525.0, 225.0], ["M9", 530.6, 225.0],
  ["M9", 569.4, 225.0], ["M9", 575.0, 225.0], ["M9", 580.6, 225.0],
  ["M9", 619.4, 225.0], ["M9", 625.0, 225.0], ["M9", 630.6, 225.0],
  ["M9", 669.4, 225.0], ["M9", 675.0, 225.0], ["M9", 680.6, 225.0],
  ["M9", 719.4, 225.0], ["M9", 725.0, 225.0], ["M9", 730.6, 225.0],
  ["M9", 769.4, 225.0], ["M9", 775.0, 225.0], ["M9", 780.6, 225.0],
  ["M9", 819.4, 225.0], ["M9", 825.0, 225.0], ["M9", 830.6, 225.0],
  ["M9", 869.4, 225.0], ["M9", 875.0, 225.0], ["M9", 880.6, 225.0],
  ["M9", 919.4, 225.0], ["M9", 925.0, 225.0], ["M9", 930.6, 225.0],
]
sources.VSS = [
  ["M9", 44.4, 50.0], ["M9", 50.0, 50.0], ["M9", 55.6, 50.0],
  ["M9", 94.4, 50.0], ["M9", 100.0, 50.0], ["M9", 105.6, 50.0],
  ["M9", 144.4, 50.0], ["M9", 150.0, 50.0], ["M9", 155.6, 50.0],
  ["M9", 194.4, 50.0], ["M9", 200.0, 50.0], ["M9", 205.6, 50.0],
  ["M9", 244.4, 50.0], ["M9", 250.0, 50.0], ["M9", 255.6, 50.0],
  ["M9", 294.4, 50.0], ["M9", 300.0, 50.0], ["M9", 305.6, 50.0],
  ["M9", 344.4, 50.0], ["M9", 350.0, 50.0], ["M9", 355.6, 50.0],
  ["M9", 394.4, 50.0], ["M9", 400.0, 50.0], ["M9", 405.6, 50.0],
  ["M9", 444.4, 50.0], ["M9", 450.0, 50.0], ["M9", 455.6, 50.0],
  ["M9", 494.4, 50.0], ["M9", 500.0, 50.0], ["M9", 505.6, 50.0],
  ["M9", 544.4, 50.0], ["M9", 550.0, 50.0], ["M9", 555.6, 50.0],
  ["M9", 594.4, 50.0], ["M9", 600.0, 50.0], ["M9", 605.6, 50.0],
  ["M9", 644.4, 50.0], ["M9", 650.0, 50.0], ["M9", 655.6, 50.0],
  ["M9", 694.4, 50.0], ["M9", 700.0, 50.0], ["M9", 705.6, 50.0],
  ["M9", 744.4, 50.0], ["M9", 750.0, 50.0], ["M9", 755.6, 50.0],
  ["M9", 794.4, 50.0], ["M9", 800.0, 50.0], ["M9", 805.6, 50.0],
  ["M9", 844.4, 50.0], ["M9", 850.0, 50.0], ["M9", 855.6, 50.0],
  ["M9", 894.4, 50.0], ["M9", 900.0, 50.0], ["M9", 905.6, 50.0],
  ["M9", 944.4, 50.0], ["M9", 950.0, 50.0], ["M9", 955.6, 50.0],
  ["M9", 44.4, 100.0], ["M9", 50.0, 100.0], ["M9", 55.6, 100.0],
  ["M9", 94.4, 100.0], ["M9", 100.0, 100.0], ["M9", 105.6, 100.0],
  ["M9", 144.4, 100.0], ["M9", 150.0, 100.0], ["M9", 155.6, 100.0],
  ["M9", 194.4, 100.0], ["M9", 200.0, 100.0], ["M9", 205.6, 100.0],
  ["M9", 244.4, 100.0], ["M9", 250.0, 100.0], ["M9", 255.6, 100.0],
  ["M9", 294.4, 100.0], ["M9", 300.0, 100.0], ["M9", 305.6, 100.0],
  ["M9", 344.4, 100.0], ["M9", 350.0, 100.0], ["M9", 355.6, 100.0],
  ["M9", 394.4, 100.0], ["M9", 400.0, 100.0], ["M9", 405.6, 100.0],
  ["M9", 444.4, 100.0], ["M9", 450.0, 100.0], ["M9", 455.6, 100.0],
  ["M9", 494.4, 100.0], ["M9", 500.0, 100.0], ["M9", 505.6, 100.0],
  ["M9", 544.4, 100.0], ["M9", 550.0, 100.0], ["M9", 555.6, 100.0],
  ["M9", 594.4, 100.0], ["M9", 600.0, 100.0], ["M9", 605.6, 100.0],
  ["M9", 644.4, 100.0], ["M9", 650.0, 100.0], ["M9", 655.6, 100.0],
  ["M9", 694.4, 100.0], ["M9", 700.0, 100.0], ["M9", 705.6, 100.0],
  ["M9", 744.4, 100.0], ["M9", 750.0, 100.0], ["M9", 755.6, 100.0],
  ["M9", 794.4, 100.0], ["M9", 800.0, 100.0], ["M9", 805.6, 100.0],
  ["M9", 844.4, 100.0], ["M9", 850.0, 100.0], ["M9", 855.6, 100.0],
  ["M9", 894.4, 100.0], ["M9", 900.0, 100.0], ["M9", 905.6, 100.0],
  ["M9", 944.4, 100.0], ["M9", 950.0, 100.0], ["M9", 955.6, 100.0],
  ["M9", 44.4, 150.0], ["M9", 50.0, 150.0], ["M9", 55.6, 150.0],
  ["M9", 94.4, 150.0], ["M9", 100.0, 150.0], ["M9", 105.6, 150.0],
  ["M9", 144.4, 150.0], ["M9", 150.0, 150.0], ["M9", 155.6, 150.0],
  ["M9", 194.4, 150.0], ["M9", 200.0, 150.0], ["M9", 205.6, 150.0],
  ["M9", 244.4, 150.0], ["M9", 250.0, 150.0], ["M9", 255.6, 150.0],
  ["M9", 294.4, 150.0], ["M9", 300.0, 150.0], ["M9", 305.6, 150.0],
  ["M9", 344.4, 150.0], ["M9", 350.0, 150.0], ["M9", 355.6, 150.0],
  ["M9", 394.4, 150.0], ["M9", 400.0, 150.0], ["M9", 405.6, 150.0],
  ["M9", 444.4, 150.0], ["M9", 450.0, 150.0], ["M9", 455.6, 150.0],
  ["M9", 494.4, 150.0], ["M9", 500.0, 150.0], ["M9", 505.6, 150.0],
  ["M9", 544.4, 150.0], ["M9", 550.0, 150.0], ["M9", 555.6, 150.0],
  ["M9", 594.4, 150.0], ["M9", 600.0, 150.0], ["M9", 605.6, 150.0],
  ["M9", 644.4, 150.0], ["M9", 650.0, 150.0], ["M9", 655.6, 150.0],
  ["M9", 694.4, 150.0], ["M9", 700.0, 150.0], ["M9", 705.6, 150.0],
  ["M9", 744.4, 150.0], ["M9", 750.0, 150.0], ["M9", 755.6, 150.0],
  ["M9", 794.4, 150.0], ["M9", 800.0, 150.0], ["M9", 805.6, 150.0],
  ["M9", 844.4, 150.0], ["M9", 850.0, 150.0], ["M9", 855.6, 150.0],
  ["M9", 894.4, 150.0], ["M9", 900.0, 150.0], ["M9", 905.6, 150.0],
  ["M9", 944.4, 150.0], ["M9", 950.0, 150.0], ["M9", 955.6, 150.0],
  ["M9", 44.4, 200.0], ["M9", 50.0, 200.0], ["M9", 55.6, 200.0],
  ["M9", 94.4, 200.0], ["M9", 100.0, 200.0], ["M9", 105.6, 200.0],
  ["M9", 144.4, 200.0], ["M9", 150.0, 200.0], ["M9", 155.6, 200.0],
  ["M9", 194.4, 200.0], ["M9", 200.0, 200.0], ["M9", 205.6, 200.0],
  ["M9", 244.4, 200.0], ["M9", 250.0, 200.0], ["M9", 255.6, 200.0],
  ["M9", 294.4, 200.0], ["M9", 300.0, 200.0], ["M9", 305.6, 200.0],
  ["M9", 344.4, 200.0], ["M9", 350.0, 200.0], ["M9", 355.6, 200.0],
  ["M9", 394.4, 200.0], ["M9", 400.0, 200.0], ["M9", 405.6, 200.0],
  ["M9", 444.4, 200.0], ["M9", 450.0, 200.0], ["M9", 455.6, 200.0],
  ["M9", 494.4, 200.0], ["M9", 500.0, 200.0], ["M9", 505.6, 200.0],
  ["M9", 544.4, 200.0], ["M9", 550.0, 200.0], ["M9", 555.6, 200.0],
  ["M9", 594.4, 200.0], ["M9", 600.0, 200.0], ["M9", 605.6, 200.0],
  ["M9", 644.4, 200.0], ["M9", 650.0, 200.0], ["M9", 655.6, 200.0],
  ["M9", 694.4, 200.0], ["M9", 700.0, 200.0], ["M9", 705.6, 200.0],
  ["M9", 744.4, 200.0], ["M9", 750.0, 200.0], ["M9", 755.6, 200.0],
  ["M9", 794.4, 200.0], ["M9", 800.0, 200.0], ["M9", 805.6, 200.0],
  ["M9", 844.4, 200.0], ["M9", 850.0, 200.0], ["M9", 855.6, 200.0],
  ["M9", 894.4, 200.0], ["M9", 900.0, 200.0], ["M9", 905.6, 200.0],
  ["M9", 944.4, 200.0], ["M9", 950.0, 200.0], ["M9", 955.6, 200.0],
  ["M9", 44.4, 250.0], ["M9", 50.0, 250.0], ["M9", 55.6, 250.0],
  ["M9", 94.4, 250.0], ["M9", 100.0, 250.0], ["M9", 105.6, 250.0],
  ["M9", 144.4, 250.0], ["M9", 150.0, 250.0], ["M9", 155.6, 250.0],
  ["M9", 194.4, 250.0], ["M9", 200.0, 250.0], ["M9", 205.6, 250.0],
  ["M9", 244.4, 250.0], ["M9", 250.0, 250.0], ["M9", 255.6, 250.0],
  ["M9", 294.4, 250.0], ["M9", 300.0, 250.0], ["M9", 305.6, 250.0],
  ["M9", 344.4, 250.0], ["M9", 350.0, 250.0], ["M9", 355.6, 250.0],
  ["M9", 394.4, 250.0], ["M9", 400.0, 250.0], ["M9", 405.6, 250.0],
  ["M9", 444.4, 250.0], ["M9", 450.0, 250.0], ["M9", 455.6, 250.0],
  ["M9", 494.4, 250.0], ["M9", 500.0, 250.0], ["M9", 505.6, 250.0],
  ["M9", 544.4, 250.0], ["M9", 550.0, 250.0], ["M9", 555.6, 250.0],
  ["M9", 594.4, 250.0], ["M9", 600.0, 250.0], ["M9", 605.6, 250.0],
  ["M9", 644.4, 250.0], ["M9", 650.0, 250.0], ["M9", 655.6, 250.0],
  ["M9", 694.4, 250.0], ["M9", 700.0, 250.0], ["M9", 705.6, 250.0],
  ["M9", 744.4, 250.0], ["M9", 750.0, 250.0], ["M9", 755.6, 250.0],
  ["M9", 794.4, 250.0], ["M9", 800.0, 250.0], ["M9", 805.6, 250.0],
  ["M9", 844.4, 250.0], ["M9", 850.0, 250.0], ["M9", 855.6, 250.0],
  ["M9", 894.4, 250.0], ["M9", 900.0, 250.0], ["M9", 905.6, 250.0],
  ["M9", 944.4, 250.0], ["M9", 950.0, 250.0], ["M9", 955.6, 250.0],
]
