# Global route of the functional ECO's final database, for requirement 6
#
# The ECO routes its nets in detail only, so the final database gets a global
# route of its own here, with the platform's layers and the global route
# stage's adjustments (flow/fastroute.tcl). It is written beside the final
# database and changes nothing in it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/6_2_fix_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
orfs_write_db $::env(RESULTS_DIR)/6_2_fix_grt.odb
