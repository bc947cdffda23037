# ce_slice clock trees at 1.45 GHz

source flow/ce_slice/clock.tcl
