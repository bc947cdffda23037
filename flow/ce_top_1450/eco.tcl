# ce_top ECO settings at 1.45 GHz

source flow/ce_top/eco.tcl
