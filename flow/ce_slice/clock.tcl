# ce_slice clock tree

# Build both trees from their ports, the core tree from the clk pin under the
# spine's tap. Skew is bounded, since the tree builder otherwise spends it
# on timing, and the ports' budgets count from the mean arrival.
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
