# Clock tree options

# Clock tree arguments: the cells from the level's settings, leaves of up to 64 registers at a 50 ps slew,
# and a bound on skew in the tree builder's own option
clock_tree_args = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) \
  -sink_clustering_size 64 -max_slew 50 -max_skew $(1)
