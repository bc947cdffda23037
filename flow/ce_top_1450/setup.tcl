# ce_top settings at 1.45 GHz

source flow/ce_top/setup.tcl
set block_views build/ce_slice_1450/views
