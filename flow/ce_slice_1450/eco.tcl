# ce_slice ECO settings at 1.45 GHz

source flow/ce_slice/eco.tcl

# Repairs
set eco_rounds 2

# axi_wready feeds deep cones that need setup and short ones that need hold
# at FF from the same net, so endpoints that the hold repair leaves get a
# delay cell of their own: each cell with the hold it is taken to add at FF
set eco_hold_mend_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 20 HB3xp67_ASAP7_75t_L 30 HB4xp67_ASAP7_75t_L 40}
