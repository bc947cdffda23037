# ce_slice settings at 1.45 GHz

source flow/ce_slice/setup.tcl
