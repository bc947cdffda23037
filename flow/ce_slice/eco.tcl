# ce_slice ECO settings

# Repairs
set eco_setup 1
set eco_hold 1
# Sign-off's own extraction read a scan input's setup 0.5 ps short where the
# flow read it 15 ps met, so setup repair reaches paths up to 20 ps
set eco_setup_margin 20
set eco_hold_margin 4
set eco_path_count 5000
set eco_rounds 1
