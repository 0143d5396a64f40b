# Global routing resources

# run05 left M5 to M7 almost empty (6%, 9% and 0.6% of their resources) while
# M2 carried 37%, and the detailed router's first pass ended with 30,354
# markers, most of them on M2 beside the cells' pins. The lower layers are
# therefore given less of their capacity, so that longer wires go up. This
# runs as the global route stage's first hook: the placer reads the
# adjustments too, and would spread the cells for them.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1


# Port nets stay unbuffered through the stage's repair (flow/hold_ports.tcl),
# and are released in its last hook
source $::env(MVV_FLOW_DIR)/hold_ports.tcl
mvv_hold_port_nets 1

# Port budgets again, from the mean clock arrival with placement parasitics
# (flow/cts_post.tcl)
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(MVV_SDC_FILE)

# Wire estimate of this stage's repairs
# On run26 the extracted wires held 0.78 of the capacitance that this stage
# estimated on the platform's layer values, and the global routes were 26%
# longer than the routed wire (658,320 against 521,661 um). The core_clk
# latency at FF therefore read 21 to 22 ps long here, branches with more wire
# lost more of it after routing, and hold moved by up to -30 ps. With the
# platform's values scaled as below, the same endpoints read the latency
# within 3.4 ps of the routed one, and 141 instead of 288 of them lost more
# than 8 ps (runs/run27.rst).
foreach {layer resistance capacitance} {
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance [expr {0.80 * $resistance}] \
    -capacitance [expr {0.78 * $capacitance}]
}

# Hold margin behind long balance nets
# A delay buffer of flow/cts_balance.tcl that drives a single tree buffer far
# away leaves a long clock wire without the tree's spacing rule. Routed on M5
# and M6 beside signal wires, such a net came out up to 38% heavier and 7.4
# ps slower than estimated (run26's mvv_balance_54, 128 um), while every
# other long clock net routed lighter, and the registers behind it lost up to
# 30 ps of hold. Where the net feeds a leaf buffer, its registers' clocks get
# 30 ps more hold uncertainty while this stage repairs, and flow/grt_post.tcl
# takes it back. The uncertainty on a pin holds for every register below it,
# so a net into a higher tree buffer is left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::mvv_long_balance_pins {}
foreach inst [$block getInsts] {
  if {![string match mvv_balance_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {![string match clkbuf_leaf_* [[$load getInst] getName]]} continue
  lassign [[$inst findITerm Y] getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$distance < 80.0} continue
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  lappend ::mvv_long_balance_pins $pin
  utl::info FLW 970 [format "mvv hold: %s drives %s over %.1f um" [$net getName] $pin $distance]
}
foreach pin $::mvv_long_balance_pins {
  set_clock_uncertainty -hold 38 [get_pins $pin]
}
utl::info FLW 971 "mvv hold: [llength $::mvv_long_balance_pins] long balance nets, 38 ps hold uncertainty behind them"
