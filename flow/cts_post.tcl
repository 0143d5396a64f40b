# After the clock tree: SRAM clock pins, arrival balancing, constraints again, timing repair

set block [ord::get_db_block]

# Nets of the tree below a root net that drive flops or clock gates directly,
# each with the places of those sinks
proc mvv_tree_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG)} $name]} {
        set box [$inst getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {[llength $sinks] > 0} { lappend leaves [list $net $sinks] }
  }
  return $leaves
}

# Each SRAM clock pin joins the leaf net with the sink nearest to it, so the
# macro is clocked with the registers around it.
global mvv_sram_clocks
foreach entry $mvv_sram_clocks {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [mvv_tree_leaves [$block findNet $root_name]] {
    lassign $leaf net sinks
    foreach place $sinks {
      set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 922 "mvv cts: no leaf of $root_name for $inst_name"
  }
  $pin connect $best
  utl::info FLW 923 [format "mvv cts: %s clock on %s, nearest sink %.1f um away" $inst_name \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source $::env(MVV_FLOW_DIR)/cts_leaves.tcl
source $::env(MVV_FLOW_DIR)/cts_balance.tcl

# Port budgets follow the tree, so the constraints are read again now that
# it is built. The mean clock arrival that they count from is taken with
# wire parasitics: read before them, it came 22 ps early at SS and 17 ps at
# FF (run10), and every port path was timed that much off sign-off.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(MVV_SDC_FILE)
source $::env(MVV_FLOW_DIR)/cts_ports.tcl
estimate_parasitics -placement
read_sdc $::env(MVV_SDC_FILE)

source $::env(MVV_FLOW_DIR)/hold_ports.tcl
mvv_hold_port_nets 1
repair_timing_helper
mvv_hold_port_nets 0
detailed_placement
check_placement -verbose
