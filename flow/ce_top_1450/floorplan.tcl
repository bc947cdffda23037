# ce_top floorplan at 1.45 GHz

source flow/ce_top/floorplan.tcl
