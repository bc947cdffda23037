# ce_slice ECO settings at 1.45 GHz

source flow/ce_slice/eco.tcl
