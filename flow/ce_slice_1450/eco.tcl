# ce_slice ECO settings at 1.45 GHz

source flow/ce_slice/eco.tcl

# Repairs
set eco_rounds 2

# Hold buffers come off every path within 10 ps of setup, and hold repair
# puts back SLVT ones, whose delay grows less from FF to SS
set eco_hold_rework_margin 10
set eco_hold_dont_use {HB*_ASAP7_75t_L BUF*_ASAP7_75t_L}

# axi_wready feeds deep cones that need setup and short ones that need hold
# at FF from the same net, so endpoints that the hold repair leaves get a
# delay cell of their own: each cell with the hold it is taken to add at FF.
# A cell must leave 4 ps of setup. Where none fits, the cell that drives
# the endpoint is sized up to make room.
set eco_hold_mend_cells {HB1xp67_ASAP7_75t_SL 12 HB2xp67_ASAP7_75t_SL 18 HB3xp67_ASAP7_75t_SL 24 HB4xp67_ASAP7_75t_SL 31}
set eco_hold_mend_setup_margin 4
set eco_hold_mend_resize 1
