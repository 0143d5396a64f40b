# Routed-database ECO: slew, output port buffers, last hold misses

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Extracted parasitics, read for each corner, and then the constraints, whose
# port budgets count from the mean clock arrival with these parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(MVV_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max
report_tns

# Cells and nets as routed
proc mvv_cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc mvv_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc mvv_net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set state [$net getName] [mvv_net_pins $net]
  }
  return $state
}

# Nets whose pins changed, moved or were resized
proc mvv_touched_nets {block cells_before nets_before} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [mvv_net_pins $net]}]
    if {!$moved} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $cells_before [$inst getName]]} {
          set moved 1
          break
        }
        set before [dict get $cells_before [$inst getName]]
        if {[lindex $before 0] ne [[$inst getMaster] getName] ||
            [lindex $before 1] ne [$inst getLocation] || [lindex $before 2] ne [$inst getOrient]} {
          set moved 1
          break
        }
      }
    }
    if {$moved} { lappend touched $net }
  }
  return $touched
}

remove_fillers
set cells_before [mvv_cell_state $block]
set nets_before [mvv_net_state $block]
global_route -start_incremental

# Slew and capacitance
repair_design

# Every output port whose net also loads logic gets a buffer of its own
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { incr loads }
  }
  if {$loads == 0} continue
  set name [$bterm getName]
  set safe [regsub -all {[\[\]]} $name _]
  set port_net [odb::dbNet_create $block "${safe}port"]
  set buffer [odb::dbInst_create $block $port_buffer "${safe}port_buffer"]
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$box xMin] - 2 * $units}] [expr {[$box yMin] - 2 * $units}]
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  utl::info FLW 931 "mvv eco: $name now driven by [$buffer getName], $loads loads stay on [$net getName]"
}

# Setup on the routed wires, by sizing and threshold swaps only. With this
# extraction and the constraints read after it, the flow read every endpoint
# within 0.5 ps of sign-off for setup and 1.6 ps for hold (runs/run12.rst,
# Correlation). A repair is followed by a route of every net, which moves
# every slack (after run24's, sign-off read hold more than 3 ps below this
# session), so setup is repaired to 10 ps and hold to 5 ps. A database that
# needs no repair keeps its wires, and its setup is judged at 2 ps.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set reroute [expr {[llength [mvv_touched_nets $block $cells_before $nets_before]] > 0 ||
                   $worst_setup < 2.0 || $worst_hold < 5.0}]
set setup_margin [expr {$reroute ? 10 : 0}]
utl::info FLW 936 [format "mvv eco: worst setup %.2f ps, worst hold %.2f ps, setup margin %d ps" \
  $worst_setup $worst_hold $setup_margin]
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
report_worst_slack -max

# Hold, with the port nets held (flow/hold_ports.tcl). After the ECO's route
# sign-off read a scan input at FF at -1.18 ps that this extraction had read
# above the old 2 ps margin (runs/run24.rst), hence 5 ps.
source $::env(MVV_FLOW_DIR)/hold_ports.tcl
mvv_hold_port_nets 1
repair_timing -hold -hold_margin 5 -setup_margin 0
mvv_hold_port_nets 0

# New and resized cells are legalized around the others, which stay put
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
utl::info FLW 933 "mvv eco: [llength $changed] cells added or resized"

set touched [mvv_touched_nets $block $cells_before $nets_before]
utl::info FLW 932 "mvv eco: [llength $touched] nets touched"

# With any net touched, every signal net is routed again from the new
# guides. Removing only the touched nets' wires was tried on run10's
# database: the router then took every net as unrouted on top of its old
# wires, and its first iteration stood at 886,669 violations and 36 GB at
# 30%, so that run was stopped (runs/run12.rst).
if {[llength $touched] > 0} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 934 "mvv eco: wires of $rerouted nets removed"
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb

# Routed database for the final report, with the routed database's SDC beside it
if {[llength $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  # With no net touched we write the ECO's input again, as read from disk,
  # not this session's database. extract_parasitics has rewritten this
  # session's wires without the router's patches, and the GDS then lacks
  # short wire ends, as the threshold swap's did on run10.
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(RESULTS_DIR)/6_0_eco.odb
  odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 935 "mvv eco: no net touched, 6_1_fill.odb written from 6_0_eco.odb as read from disk"
}
