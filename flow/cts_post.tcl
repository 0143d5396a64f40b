# After the clock tree: SRAM clock buffers, arrival balancing, constraints again, timing repair

# SRAM clock buffers
# The tree builder skips a gated net with a single sink (CTS-0041), so each
# SRAM clock gate would drive the 25 fF clock pin of its macro alone. From an
# ICGx1 that edge read 313 ps at the slow corner, past the 227 ps of the macro
# Liberty's tables. Each gate gets the buffer that the tree puts behind every
# other clock gate, beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clock_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set box [$gate getBBox]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/clk"] \
    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name sram_clock_buffer_$sram_clock_count -net_name sram_clock_$sram_clock_count
  incr sram_clock_count
}
utl::info FLW 923 "mvv cts: $sram_clock_count SRAM clock buffers"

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

# Scan chains in clock order, now that the arrivals are known
source $::env(MVV_FLOW_DIR)/scan_reorder.tcl

# SRAM clock arrival against the mean register arrival, at each corner
lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins "[$inst getName]/clk"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {corner arrival} [dict get $found core_clk] {
    utl::info FLW 922 [format "mvv cts: %s clock at %.1f ps %s, %+.1f ps from the register mean" \
      [get_full_name $pin] [expr {$arrival * 1e12}] $corner \
      [expr {($arrival - [dict get $register_means $corner]) * 1e12}]]
  }
}

source $::env(MVV_FLOW_DIR)/hold_ports.tcl
mvv_hold_port_nets 1
repair_timing_helper
mvv_hold_port_nets 0
detailed_placement
check_placement -verbose
