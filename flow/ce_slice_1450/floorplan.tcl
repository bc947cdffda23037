# ce_slice floorplan at 1.45 GHz

source flow/ce_slice/floorplan.tcl
