# Routed-database repair: nets whose wire misses one of their macro pins are
# routed again, and the stage fails if any pin is still missed
#
# The router has ended with 0 violations while leaving a write-data net short
# of a pin of the mirrored surface bank SB0 (u_ingest/bank[0]): one net on
# run25's flow database, one on run27's, three on run27's ECO database, all
# at wd_in pins on M4 (runs/run28.rst). The stage reads the ECO's routed
# database as it left the router (6_1_routed.odb), so that it can be run again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_fill.sdc
source $::env(MVV_FLOW_DIR)/macro_pins.tcl
set block [ord::get_db_block]

set open [mvv_open_macro_pins $block]
utl::info FLW 940 "mvv reconnect: [dict size $open] nets miss a macro pin"
dict for {name pins} $open {
  utl::info FLW 941 "mvv reconnect: $name does not reach [join $pins {, }]"
}

if {[dict size $open] == 0} {
  # Nothing to route: the routed database is written again as read from disk
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(RESULTS_DIR)/6_1_routed.odb
  odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 942 "mvv reconnect: 6_1_fill.odb written from 6_1_routed.odb as read from disk"
} else {
  # Only these nets lose their wires; every other net keeps its wire and guides
  remove_fillers
  global_route -start_incremental
  dict for {name pins} $open {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_reconnect_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set left [mvv_open_macro_pins $block]
  if {[dict size $left] > 0} {
    utl::error FLW 943 "mvv reconnect: [dict size $left] nets still miss a macro pin: [dict keys $left]"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
