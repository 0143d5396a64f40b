# Clock tree settings, a stage input of the tree alone

# Gated branches are balanced by level against the free ones: without it,
# run03 clocked the ingest lane register 158 ps after the network behind it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -distance_between_buffers 60
