# Layout tool options for the partitions

# Clock tree arguments with a bound on skew, in the tree builder's own option
partition_cts_args = -sink_clustering_enable -repair_clock_nets -max_skew $(1)
