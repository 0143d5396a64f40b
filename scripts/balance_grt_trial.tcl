# Trial, not part of the flow: core_clk arrival balance on global-route parasitics
#
# Run through ORFS on a copy of the flow's 5_1_grt.odb (runs/run15.rst). The
# tree step balances arrivals on the M5 estimate, which read the 768 registers
# behind u_resolver/delay_gate within 36 ps, while the global route's own
# parasitics show them spread by 84 ps, as the routed tree does. Here the same
# balance runs on the global route, and the skew and timing are reported
# afterwards.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 30
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_estimate.spef

set balance_cell BUFx24_ASAP7_75t_L
set balance_gap 30e-12
set balance_rounds 5
set balance_count 0

# Late rising arrival at each register clock pin of core_clk, SRAMs left out
proc trial_arrivals {} {
  sta::find_timing
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} continue
      set db_pin [sta::sta_to_db_pin $pin]
      if {[[[$db_pin getInst] getMaster] isBlock]} continue
      set name "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"
      set value [$path arrival]
      if {[dict exists $arrivals $name]} { set value [expr {max($value, [dict get $arrivals $name])}] }
      dict set arrivals $name $value
    }
    $paths finish
  }
  return $arrivals
}

proc trial_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} { return "" }
  foreach output [$inst getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { return $output }
  }
  return ""
}

# Earliest and latest register below a load pin, memoized over the tree
proc trial_span {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $::trial_arrivals $name]} {
    set value [dict get $::trial_arrivals $name]
    return [list $value $value]
  }
  set output [trial_output $iterm]
  if {$output eq ""} { return {} }
  return [trial_net_span [$output getNet]]
}

proc trial_net_span {net} {
  if {[dict exists $::trial_spans $net]} { return [dict get $::trial_spans $net] }
  set span {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [trial_span $iterm]
    if {$load eq ""} continue
    if {$span eq ""} {
      set span $load
    } else {
      set span [list [expr {min([lindex $span 0], [lindex $load 0])}] [expr {max([lindex $span 1], [lindex $load 1])}]]
    }
  }
  dict set ::trial_spans $net $span
  return $span
}

proc trial_skew {label} {
  set ::trial_arrivals [trial_arrivals]
  set values [lsort -real [dict values $::trial_arrivals]]
  utl::info FLW 960 [format "trial %s: %d registers, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    $label [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}] \
    [expr {([lindex $values end] - [lindex $values 0]) * 1e12}]]
  return [lindex $values end]
}

# The legalizer's grid must exist before insert_buffer places a buffer for a
# single load, or it stops on a division by zero (SIGFPE in pointOffMacro)
detailed_placement

set target [trial_skew "global route"]
report_worst_slack -max
report_worst_slack -min

# A load whose latest register is early by more than the gap goes behind a new
# buffer beside the driver; a load whose registers straddle the gap is
# searched further down
set root [[$block findBTerm core_clk] getNet]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set ::trial_spans [dict create]
  set pending [list $root]
  set groups {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set early {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set span [trial_span $iterm]
      if {$span eq ""} continue
      if {$target - [lindex $span 1] > $balance_gap} {
        lappend early $iterm
      } elseif {$target - [lindex $span 0] > $balance_gap} {
        set output [trial_output $iterm]
        if {$output ne ""} { lappend pending [$output getNet] }
      }
    }
    if {[llength $early] > 0 && $net ne $root} { lappend groups [list $net $early] }
  }
  if {[llength $groups] == 0} break

  global_route -start_incremental
  foreach group $groups {
    lassign $group net early
    set pins {}
    foreach iterm $early {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set box [[[$net getFirstOutput] getInst] getBBox]
    set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set net_option {}
    if {[llength $pins] > 1} { set net_option [list -net [get_nets [$net getName]]] }
    set name trial_balance_[incr balance_count]
    insert_buffer -buffer_cell $balance_cell {*}$net_option -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 961 "trial round $round: [llength $groups] buffers"
  trial_skew "round $round"
}
utl::info FLW 962 "trial: $balance_count buffers"

# Timing after the balance, then the hold repair that the flow would make
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(MVV_FLOW_DIR)/hold_ports.tcl
mvv_hold_port_nets 1
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 0
mvv_hold_port_nets 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
trial_skew "after hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_9_trial.odb
