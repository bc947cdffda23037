# ce_top bypass ECO settings

# The top's netlist takes no patch
set bypass_registers {}

# Repairs, with the margins of the frozen ECO stage
set bypass_setup_margin 8
set bypass_hold_margin 4
set bypass_antenna_rounds 3
