# The router's rule check on a database with an ECO's routing read in
#
#   ECO_ODB=PLACED.odb ECO_DEF=NETS.def ECO_BOX="x1 y1 x2 y2" ECO_REPORT=FILE openroad -exit eco/check_routes.tcl
#
# The scratch session of eco/route_nets.py holds the other nets as special
# wiring, against which the router does not keep corner spacing (7 M2 and M3
# corner-spacing violations on the first ECO database), so the routing is
# checked again here with every net as ordinary wire.

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set file [open $::env(ECO_DEF)]
foreach line [split [read $file] \n] {
  if {[regexp {^- (\S+) \+ ROUTED } $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "check_routes: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
close $file
read_def -floorplan_initialize $::env(ECO_DEF)

drt::check_drc -box $::env(ECO_BOX) -output_file $::env(ECO_REPORT) -marker_name eco
puts "check_routes: [[$block findMarkerCategory eco] getMarkerCount] violations"
