# ce_slice settings at 1.45 GHz

source flow/ce_slice/setup.tcl

# Floorplan
# The grade is a drop-in for release 1.0.1, so it keeps that outline rather
# than sizing one from its own synthesis, which came out 0.4 um wider
set die_size {153.144 231.12}

# Layout cells
# The repairs keep the port buffers, which setup repair took off rst_n
set keep_port_buffers 1

# Clock tree
# Stronger buffers and larger clusters give a shallower tree. The port
# budgets count from the mean arrival, and every picosecond of insertion
# costs a tenth of itself in derate on the port paths.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_tree_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 30

# Routing
# The routed stages extract with the vias' resistance, as sign-off does.
# Without it the last repair read axi_wready's hold into pin_valid 4.6 ps
# better than sign-off.
set extract_cut_resistance 1
