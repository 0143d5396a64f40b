# Global route of the functional ECO's final database, for requirement 6
#
# The ECO routes its nets in detail only, so the final database gets a global
# route of its own here, with the platform's layers and the global route
# stage's adjustments (flow/fastroute.tcl). The global router skips a net
# that has wire (it routed 0 nets on the routed database), so the wires are
# removed in this session first. The result is written beside the final
# database and changes nothing in it; the routed database keeps its pins'
# access points.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1

set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 950 "mvv fix: wires of $removed nets removed before the global route"

global_route -congestion_report_file $::env(REPORTS_DIR)/6_2_fix_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
orfs_write_db $::env(RESULTS_DIR)/6_2_fix_grt.odb
