# ce_top ECO settings

# Repairs
set eco_setup 1
set eco_hold 1
# Sign-off's own extraction reads the top's port paths up to 8 ps apart
# from the flow's, either way. Setup keeps that margin, and hold half of it,
# because the input ports' windows are too narrow for both.
set eco_setup_margin 8
set eco_hold_margin 4
set eco_path_count 5000
set eco_rounds 1

# The input ports' windows between setup at SS and hold at FF are about
# 14 ps wide, and hold buffers fill most of their paths. SLVT buffers and
# delay cells lose less of that window, since their delay grows less from FF
# to SS (1.61 to 1.69 times against 1.70 to 1.78 for LVT), so every path
# within the setup margin has its hold buffers taken out and put back in SLVT.
set eco_hold_rework_margin 8
set eco_hold_dont_use {HB*_ASAP7_75t_L BUF*_ASAP7_75t_L}

# The hold repair's steps leave some inputs with 12 ps of hold and none of
# setup. Their hold buffers are then traded for the delay cells that share
# each window between the two sides.
set eco_balance_margin 8

# The constraints pick the budgets' reference register on the extracted
# wires, as sign-off does. Picked on the bare netlist, it read the
# descriptor inputs 5 ps better in setup and 5 ps worse in hold than
# sign-off.
set eco_parasitics_first 1

# Placement takes the ring's output stage about 250 um from the leaf buffer
# of the ring scan enable that it was clustered on, which sign-off then reads
# at 0.47 ns of slew against 0.32 ns. On a held net above 250 ps, sinks
# that far get a buffer of their own.
set eco_scan_enable_reach 60
set eco_scan_enable_slew 250
set eco_scan_enable_buffer BUFx4_ASAP7_75t_L
