# Engine top constraints added in the layout flow

# Ring reset into the slices, bounded at the slice pin
#
# A slice's timing view gives ring_rst_n a setup time of about -126 ps at SS
# against clk, because the slice's own clock insertion is folded into it, and
# the bound of one core period on the crossing, which takes no clock latency,
# then credits it. The layout flow alone bounds the path at 430 ps to the
# pin, which leaves the period to the synchronizer inside the slice, about
# 180 ps further on, so that the repair sees the path as the flat timing of
# both levels does. Sign-off times the slices as views with the period, and
# the flat timing times the whole path against it.
set_max_delay 430 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_pins u_slice*/ring_rst_n] -to [get_clocks clk]
