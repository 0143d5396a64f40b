# After the ECO route: threshold swaps on setup paths that hold buffers lengthened
#
# A swap from LVT to SLVT keeps the cell's footprint and pins, so neither
# placement nor routing changes. On run10 the ECO's hold buffer on vp_ready
# (36 ps of hold slack to spare at FF) left the count gate's enable 13 ps short
# at SS after the new route here, and 35.5 ps short in sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set database [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(MVV_SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_1_eco_swap.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_1_eco_swap.spef
}
report_worst_slack -max
report_worst_slack -min

# Cells of the data path of each endpoint under the margin, LVT ones swapped
# to their SLVT twin, for at most four rounds. The margin covers the gap
# between this extraction and sign-off's, which read that path 22 ps worse.
set mvv_swap_margin 30
set swaps {}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $mvv_swap_margin -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set changed 0
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} continue
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} continue

      # The clock tree keeps its threshold: its buffers lie on the path too.
      set on_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
      }
      if {$on_clock} continue
      set twin [$database findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      utl::info FLW 941 "mvv eco swap: [$inst getName] $name to [$twin getName]"
      lappend swaps [$inst getName] [$twin getName]
      incr changed
    }
  }
  if {$changed == 0} break
}
utl::info FLW 942 "mvv eco swap: [expr {[llength $swaps] / 2}] cells swapped"
report_worst_slack -max
report_worst_slack -min
report_tns

# The swaps go into a second copy of the routed database, read from disk.
# extract_parasitics has rewritten this session's wires as chained paths
# without the router's patches, and KLayout draws the end of such a path short
# of the segment extension that OpenDB keeps (run10's GDS lacked 9 M2 wires).
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
