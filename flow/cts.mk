# Clock tree settings, a stage input of the tree alone

# The tree builder balances the gated branches by their mean arrival with
# delay buffers ahead of the clock gates (-balance_levels is obsolete and
# ignored, CTS-0132). The hook after the tree balances the registers' own
# arrivals.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60
