# Endpoint slacks as the flow sees them at one stage, for the correlation with sign-off
#
# Run inside the flow's environment (make slack-dump), which sets MVV_STAGE (grt or final)
# and MVV_DUMP. The constraints are read after the parasitics, since the port budgets count
# from the mean clock arrival. Setup is taken at the slow corner and hold at the fast one, with the
# flow's constraints and its parasitics of that stage: global-route estimates after global
# route (the stage's database routed again), its own extraction of the routed database after it.

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(MVV_STAGE)
switch $stage {
  grt {
    load_design 5_1_grt.odb 5_1_grt.sdc
    set ::clock_tree_built 1
    read_sdc $::env(MVV_SDC_FILE)
    set_propagated_clock [all_clocks]
    source $::env(MVV_FLOW_DIR)/fastroute.tcl
    global_route
    estimate_parasitics -global_routing
    read_sdc $::env(MVV_SDC_FILE)
  }
  final {
    load_design 6_final.odb 6_final.sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join [file dirname $::env(MVV_DUMP)] flow_$stage.spef]
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(MVV_SDC_FILE)
    set_propagated_clock [all_clocks]
  }
  default {
    utl::error FLW 950 "slack dump: MVV_STAGE is '$stage', not grt or final"
  }
}

set count 100000
report_checks -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
  -format end > $::env(MVV_DUMP).setup
report_checks -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1 \
  -format end > $::env(MVV_DUMP).hold
