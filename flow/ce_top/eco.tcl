# ce_top ECO settings

# Repairs
set eco_setup 1
set eco_hold 1
# Sign-off's own extraction reads the top's port paths up to 8 ps apart
# from the flow's, either way. Setup keeps that margin, and hold half of it,
# because the input ports' windows are too narrow for both.
set eco_setup_margin 8
set eco_hold_margin 4
set eco_path_count 5000
set eco_rounds 1
