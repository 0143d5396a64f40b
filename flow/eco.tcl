# Routed-database ECO: slew, output port buffers, last hold misses

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(MVV_SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
}
report_worst_slack -min
report_worst_slack -max

remove_fillers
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

source $::env(MVV_FLOW_DIR)/hold_ports.tcl
mvv_hold_port_nets 1
repair_timing -hold -hold_margin 10 -setup_margin 10
mvv_hold_port_nets 0
detailed_placement
check_placement -verbose

# Every signal net is routed again from the new guides. With only the touched
# nets' wires removed, the router took the others as unrouted too, broke their
# connectivity and crashed.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 932 "mvv eco: wires of $rerouted nets removed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The final report reads this, with the routed database's SDC beside it
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
