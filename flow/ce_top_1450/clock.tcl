# ce_top clock trees at 1.45 GHz

source flow/ce_top/clock.tcl
