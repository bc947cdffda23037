# ce_top bypass ECO settings

# The top's netlist takes no patch
set bypass_registers {}

# Repairs of what the ECO'd slice views make fail. The frozen top's ECO
# stage has already spent what margin the descriptor inputs' windows allow,
# so repairing to its margins again would rework a top that the views do not
# move.
set bypass_setup_margin 0
set bypass_hold_margin 0

# The budgets' reference register is picked on the extracted wires, as in
# the top's ECO stage
set bypass_parasitics_first 1
set bypass_antenna_rounds 3
