# ce_top clock trees

# Clock nets: the outputs of the two root muxes and of every clock gate. The
# tree builder does not trace through the muxes, and a gated net gets a tree
# only if it is listed.
set clock_nets {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    lappend clock_nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  }
}
foreach mux [list u_clock.u_core_mux.u_mux u_clock.u_ring_mux.u_mux] {
  lappend clock_nets [get_nets -of_objects [get_pins $mux/Y]]
}

# Build the core tree from its root mux through the trunk taps and the gates
# beside them, and the ring tree from its own mux. The slices' clock pins are
# sinks whose insertion delay comes from their timing views, so the tree
# builder balances the spine's registers against the slices' own registers.
clock_tree_synthesis -clk_nets $clock_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -balance_levels

# Route the long trunk wires along the spine
repair_clock_nets
