# Netlist and chain structure for scan_shift_sim.sh

read_db $::env(MVV_SCAN_DB)
set block [ord::get_db_block]
set work $::env(MVV_SCAN_WORK)

# Intended chains from the stitching report
set report [open $::env(MVV_SCAN_REPORT)]
while {[gets $report line] >= 0} {
  set fields [split $line " "]
  if {[lindex $fields 1] eq "flop"} {
    lappend intended([lindex $fields 0]) [lindex $fields 2]
  }
}
close $report
set chain_count [llength [array names intended]]

# Known bad input: the SI nets of flops 100 and 200 of one chain change
# places, which cuts 100 flops out of that chain
if {[info exists ::env(MVV_SCAN_SWAP)] && $::env(MVV_SCAN_SWAP) ne ""} {
  set chain $::env(MVV_SCAN_SWAP)
  set first [[$block findInst [lindex $intended($chain) 100]] findITerm SI]
  set second [[$block findInst [lindex $intended($chain) 200]] findITerm SI]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "scan_shift_sim: swapped SI of flops 100 and 200 in chain $chain"
}

# Physical-only cells carry no logic
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|ANTENNA)} $master]} { dict set physical $master 1 }
}

# The stitcher gives each lockup latch and its output net one name, which
# Verilog does not allow in one module, so the net takes a suffix here
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} { $net rename "[$inst getName]_net" }
}
write_verilog -remove_cells [dict keys $physical] $work/netlist.v

# Trace each chain back from its scan output, one driver at a time, and count
# the flops, lockup latches and inverters on the way
set flop_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_total }
}
set out [open $work/chains.txt w]
puts $out "# flops in the database: $flop_total"
puts $out "# chain intended flops latches inverters start"
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set latches 0
  set inverters 0
  set start "none"
  for {set step 0} {$step < 100000} {incr step} {
    set input_port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set input_port [$bterm getName] }
    }
    if {$input_port ne ""} {
      set start $input_port
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set pin SI
    } elseif {[string match DLL* $master]} {
      incr latches
      set pin D
    } elseif {[string match INV* $master]} {
      incr inverters
      set pin A
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set pin A
    } else {
      set start "[$inst getName]"
      break
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} break
  }
  puts $out "$index [llength $intended($index)] $flops $latches $inverters $start"
}
close $out
