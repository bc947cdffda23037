# Engine top constraints, functional mode

# Mode
# test_mode is low in functional operation, so the root muxes pass clk to the
# core tree and ring_clk to the ring tree.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low in functional operation: flops take their D input and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set scan_enable_held 1

# Functional constraints, shared with the layout flow
source [file join [file dirname [info script]] flow.sdc]
