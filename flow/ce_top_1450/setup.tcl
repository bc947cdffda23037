# ce_top settings at 1.45 GHz

source flow/ce_top/setup.tcl
# The grade's slice views, or those that the make names, such as the views
# of the slice's placement in continuous integration
set block_views build/ce_slice_1450/views
if {[info exists ::env(BLOCK_VIEW_DIR)] && $::env(BLOCK_VIEW_DIR) ne ""} { set block_views $::env(BLOCK_VIEW_DIR) }

# Clock tree
# The core clock's trunk runs along the spine on M6 and M7 at five times
# their width, with a strong buffer at least every trunk_stretch um. The
# estimates price clock trunks by the clock layer range, so the tree stage
# sets that range to the trunk's layers.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_stretch 165
set trunk_layers M6-M7
set trunk_widths {M6:M7 0.16}
set tap_delay_buffer BUFx4_ASAP7_75t_L
set tap_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L HB1xp67_ASAP7_75t_L}

# Routing
# Extraction counts the vias' resistance, as sign-off's does: on the flow's
# own extraction the top's registers read about 60 ps earlier than at
# sign-off, and the last repair judged the port windows on that
set extract_cut_resistance 1
