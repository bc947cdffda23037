# ce_slice bypass ECO settings

# Registers whose cones the patch may change
set bypass_registers {u_size_table.codes_q* u_size_table.result_hit_q}

# Repairs, with the margins of the frozen ECO stage
set bypass_setup_margin 20
set bypass_hold_margin 4
set bypass_antenna_rounds 3

# New cells stand at the middle of the pins of their nets up to this size
set bypass_place_fanout 8
