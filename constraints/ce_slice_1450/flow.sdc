# Slice constraints at 1.45 GHz, layout and functional mode

# Release 1.0.1's constraints at a core period of 690 ps
set core_period 690
source [file join [file dirname [info script]] .. ce_slice flow.sdc]
