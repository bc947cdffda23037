# Slice constraints, functional mode

# Mode
# The scan enable is low in functional operation: flops take their D input and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set scan_enable_held 1

# Functional constraints, shared with the layout flow
source [file join [file dirname [info script]] flow.sdc]
