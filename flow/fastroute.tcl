# Global routing resources

# run05 left M5 to M7 almost empty (6%, 9% and 0.6% of their resources) while
# M2 carried 37%, and the detailed router's first pass ended with 30,354
# markers, most of them on M2 beside the cells' pins. The lower layers are
# therefore given less of their capacity, so that longer wires go up. This
# runs as the global route stage's first hook: the placer reads the
# adjustments too, and would spread the cells for them.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1


# Port nets stay unbuffered through the stage's repair (flow/hold_ports.tcl),
# and are released in its last hook
source $::env(MVV_FLOW_DIR)/hold_ports.tcl
mvv_hold_port_nets 1

# Port budgets again, from the mean clock arrival with placement parasitics
# (flow/cts_post.tcl)
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(MVV_SDC_FILE)
