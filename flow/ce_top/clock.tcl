# ce_top clock trees

# Clock nets by the gates that drive them. The tree builder does not trace
# through the root muxes, and a gated net gets a tree only if it is listed.
set inferred_nets {}
set segment_nets {}
foreach inst [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $inst ref_name]]} { continue }
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set name [get_full_name $inst]
  if {[string match *u_slice_gate* $name]} { continue }
  if {[string match *u_segment_gate* $name]} { lappend segment_nets $net } else { lappend inferred_nets $net }
}
set root_nets {}
foreach mux [list u_clock.u_core_mux.u_mux u_clock.u_ring_mux.u_mux] {
  lappend root_nets [get_nets -of_objects [get_pins $mux/Y]]
}

# Build the trees from the leaves up: first behind the gates that synthesis
# inferred, then behind each spine segment's gate, then from the root muxes.
# Each pass balances its sinks against the trees already built below them,
# where one pass over every net left the segments 200 to 400 ps late. The
# slice gates are not listed, so each drives its slice's clock pin directly
# and the root tree counts the slice's own insertion delay from its view.
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -distance_between_buffers $clock_buffer_distance]
clock_tree_synthesis -clk_nets $inferred_nets {*}$tree_options
clock_tree_synthesis -clk_nets $segment_nets {*}$tree_options
clock_tree_synthesis -clk_nets $root_nets {*}$tree_options

# Route the long trunk wires along the spine
repair_clock_nets
