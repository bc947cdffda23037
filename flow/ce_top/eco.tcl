# ce_top ECO settings

# Repairs
set eco_setup 1
set eco_hold 1
set eco_setup_margin 2
set eco_hold_margin 2
set eco_path_count 5000
set eco_rounds 1
