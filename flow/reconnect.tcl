# Routed-database repair: nets whose wire misses one of their macro pins get
# the routing that flow/reconnect_route.py made for them, and the stage fails
# if any macro pin is still missed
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

# Nets of the new routing, as flow/reconnect_route.py wrote them
set routing $::env(RESULTS_DIR)/6_1_reconnect.def
set names {}
set file [open $routing]
foreach line [split [read $file] \n] {
  if {[regexp {^- (\S+) \+ ROUTED } $line -> name]} { lappend names $name }
}
close $file

if {[llength $names] == 0} {
  if {[dict size $open] > 0} {
    utl::error FLW 944 "mvv reconnect: $routing routes none of the [dict size $open] nets"
  }
  # Nothing to route: the routed database is written again as read from disk
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(RESULTS_DIR)/6_1_routed.odb
  odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 942 "mvv reconnect: 6_1_fill.odb written from 6_1_routed.odb as read from disk"
} else {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 945 "mvv reconnect: no net $name in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  read_def -floorplan_initialize $routing
  utl::info FLW 946 "mvv reconnect: [llength $names] nets take their new routing: [join $names { }]"
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      utl::error FLW 947 "mvv reconnect: $name has no wire after reading $routing"
    }
  }
  set left [mvv_open_macro_pins $block]
  if {[dict size $left] > 0} {
    utl::error FLW 943 "mvv reconnect: [dict size $left] nets still miss a macro pin: [dict keys $left]"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
