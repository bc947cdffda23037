# Engine top constraints at 1.45 GHz, added in the layout flow

# Release 1.0.1's layout bounds, which do not depend on the core period
source [file join [file dirname [info script]] .. ce_top layout.sdc]
