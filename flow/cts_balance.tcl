# Clock arrival balancing of core_clk after the tree

# The tree builder balances each gated branch by its mean arrival as it
# estimates it. In run10 the large branches below u_resolver and u_minima
# still spread by 35 to 75 ps inside, and whole small gates (u_linebuf
# forward, the u_period offsets) came 50 ps after the mean. We measure the
# late arrival at every register and delay each early part of the tree with
# buffers, as high up in the tree as possible.

set mvv_balance_clocks {core_clk}
set ::mvv_balance_cell BUFx24_ASAP7_75t_L
set mvv_balance_gap 30e-12
set mvv_balance_rounds 5

set block [ord::get_db_block]

# A delay buffer sits beside the driver, so the wires to the loads stay as
# they were and only the buffer's own delay is added
proc mvv_balance_insert {net loads name} {
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set box [[[$net getFirstOutput] getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set net_option {}
  if {[llength $pins] > 1} { set net_option [list -net [get_nets [$net getName]]] }
  insert_buffer -buffer_cell $::mvv_balance_cell {*}$net_option -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net
}

# Late rising arrival at each register clock pin
proc mvv_balance_arrivals {} {
  sta::find_timing
  set arrivals [dict create]
  # SRAM clock pins are left out: their gates are balanced as sinks of the tree, and delaying
  # the macros toward the latest register only adds hold buffers on their inputs.
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set db_pin [sta::sta_to_db_pin $pin]
      set name "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"
      set value [$path arrival]
      if {[dict exists $arrivals $name]} { set value [expr {max($value, [dict get $arrivals $name])}] }
      dict set arrivals $name $value
    }
    $paths finish
  }
  return $arrivals
}

# Latest register arrival below a net, memoized over the tree
proc mvv_balance_latest {net} {
  if {[dict exists $::mvv_latest $net]} { return [dict get $::mvv_latest $net] }
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set value [mvv_balance_load_latest $iterm]
    if {$value ne "" && ($latest eq "" || $value > $latest)} { set latest $value }
  }
  dict set ::mvv_latest $net $latest
  return $latest
}

proc mvv_balance_load_latest {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $::mvv_arrivals $name]} { return [dict get $::mvv_arrivals $name] }
  set output [mvv_balance_output $iterm]
  if {$output eq ""} { return "" }
  return [mvv_balance_latest [$output getNet]]
}

# Output net of a buffer, inverter or clock gate on the tree
proc mvv_balance_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} { return "" }
  foreach output [$inst getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { return $output }
  }
  return ""
}

# Port buffer
# The port's BUFx2 driver saw about 26 fF of wire from the south edge to the
# root buffer in the middle of the core, which cost about 110 ps with a
# 205 ps slew. A buffer beside the pin takes that wire.
estimate_parasitics -placement
foreach clock_name $mvv_balance_clocks {
  set bterm [$block findBTerm $clock_name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $::mvv_balance_cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name ${clock_name}_port_buffer -net_name ${clock_name}_port
  utl::info FLW 950 "mvv balance: $clock_name port buffered"
}
estimate_parasitics -placement

# Delay buffers on early parts of the tree
# At each net, the loads whose latest register is early by more than the gap
# go behind one new buffer, and the rest are searched further down. One
# buffer adds about 25 to 35 ps, so the gap keeps the latest register where it
# is.
set mvv_balance_count 0
for {set round 1} {$round <= $mvv_balance_rounds} {incr round} {
  set ::mvv_arrivals [mvv_balance_arrivals]
  set ::mvv_latest [dict create]
  set inserted 0
  foreach clock_name $mvv_balance_clocks {
    set root [[$block findBTerm $clock_name] getNet]
    set target [mvv_balance_latest $root]
    set pending [list $root]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set early {}
      set rest {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set value [mvv_balance_load_latest $iterm]
        if {$value eq ""} continue
        if {$target - $value > $mvv_balance_gap} {
          lappend early $iterm
        } else {
          lappend rest $iterm
        }
      }
      # Loads without registers, such as SRAM clock pins and the tree's
      # dummy loads, move only with the whole net
      if {[llength $early] > 0 && [llength $rest] == 0} {
        set early {}
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "INPUT"} { lappend early $iterm }
        }
      }
      if {[llength $early] > 0 && $net ne $root} {
        mvv_balance_insert $net $early mvv_balance_[incr mvv_balance_count]
        incr inserted
      }
      foreach iterm $rest {
        set output [mvv_balance_output $iterm]
        if {$output ne ""} { lappend pending [$output getNet] }
      }
    }
    utl::info FLW 951 [format "mvv balance: round %d %s latest %.1f ps, %d buffers" \
      $round $clock_name [expr {$target * 1e12}] $inserted]
  }
  estimate_parasitics -placement
  if {$inserted == 0} break
}
utl::info FLW 952 "mvv balance: $mvv_balance_count delay buffers"
