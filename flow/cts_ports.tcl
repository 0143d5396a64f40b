# Port registers moved towards the mean clock arrival

# Port budgets count from the mean arrival over all core_clk registers, and
# sign-off holds the registers on port paths to 5% of the period around it at
# each corner. The tree builder balances by level, so the edge and output
# registers behind large clock gates, and the free-running sp_ready register
# behind the delay chain of the register tree, came 90 to 190 ps late (run05).
# Each late group is taken to a node of the free-running tree whose arrival
# fits: a clock gate's clock pin for gated registers, the register's own clock
# pin for free-running ones. Registers that share a gate with port registers
# move with them, and the timing repair that follows deals with their paths.

set mvv_port_tolerance 0.025e-9
set mvv_port_rounds 2
set mvv_port_max_distance 60.0
set mvv_port_moves_per_node 2
set mvv_port_max_group 16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mvv_is_clock_buffer {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc mvv_is_supply {iterm} {
  return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

proc mvv_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Late rising arrival of the clock at a pin, per corner
proc mvv_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk]} { return {} }
  return [dict get $found core_clk]
}

# Nets of the free-running core_clk tree with their drivers
proc mvv_free_tree {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![mvv_is_clock_buffer [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The pin that moves a register: the clock pin of the nearest clock gate above
# it, or its own clock pin when the path up to the root passes only buffers
proc mvv_move_point {iterm root_net} {
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $root_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    if {![mvv_is_clock_buffer $master]} break
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && ![mvv_is_supply $input]} { set net [$input getNet] }
    }
  }
  return $iterm
}

# Farthest arrival of the port registers from the mean, at either corner
proc mvv_port_worst {iterms} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] clock_name all_pins means
  set worst 0
  foreach iterm $iterms {
    set arrival [mvv_arrival [mvv_iterm_name $iterm]]
    foreach corner {slow fast} {
      set off [expr {[dict get $arrival $corner] - [dict get $means $corner]}]
      if {abs($off) > abs($worst)} { set worst $off }
    }
  }
  return $worst
}

proc mvv_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Flop clock pins behind a clock gate, through the buffers of its subtree
proc mvv_gate_sinks {gate_inst} {
  set sinks {}
  set pending {}
  foreach iterm [$gate_inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[mvv_is_clock_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# A gate of its own for some of a gate's registers: the same master, enable
# and test enable, its clock left for the caller to connect
proc mvv_clone_gate {gate_inst registers} {
  global mvv_clone_count
  set block [ord::get_db_block]
  incr mvv_clone_count
  set name "[$gate_inst getName]_port$mvv_clone_count"
  set clone [odb::dbInst_create $block [$gate_inst getMaster] $name]
  set gated [odb::dbNet_create $block "${name}_clock"]
  foreach iterm [$gate_inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {ENA SE} && [$iterm getNet] ne "NULL"} {
      [$clone findITerm $pin] connect [$iterm getNet]
    }
  }
  [$clone findITerm GCLK] connect $gated
  set first [lindex $registers 0]
  set box [[$first getInst] getBBox]
  $clone setLocation [$box xMin] [$box yMin]
  $clone setPlacementStatus PLACED
  foreach register $registers {
    $register disconnect
    $register connect $gated
  }
  return [$clone findITerm CLK]
}
set mvv_clone_count 0

# Registers reached from a net through logic, forward to inputs or back to outputs
proc mvv_cone {nets direction} {
  set found {}
  set seen {}
  set pending $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set iterms [expr {$direction eq "forward" ? [$net getITerms] : [list [$net getFirstOutput]]}]
    foreach iterm $iterms {
      if {$iterm eq "NULL" || [mvv_is_supply $iterm]} continue
      set want [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
      if {[$iterm getIoType] ne $want} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} { lappend found [$inst getName] }
        continue
      }
      if {[[$inst getMaster] isBlock] || [regexp {^(ICG|DLL|DHL)} $master]} continue
      foreach other [$inst getITerms] {
        if {[mvv_is_supply $other] || [$other getNet] eq "NULL"} continue
        set other_type [$other getIoType]
        if {($direction eq "forward" && $other_type eq "OUTPUT") || ($direction eq "backward" && $other_type eq "INPUT")} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $found
}

# Registers on port paths of core_clk. The scan outputs count, because the
# last flop of each chain drives one in the functional mode too.
set mvv_input_nets {}
set mvv_output_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(sp_|vp_ready)} $name] && [$bterm getIoType] eq "INPUT"} {
    lappend mvv_input_nets [$bterm getNet]
  }
  if {[regexp {^(sp_ready|vp_|scan_out)} $name] && [$bterm getIoType] eq "OUTPUT"} {
    lappend mvv_output_nets [$bterm getNet]
  }
}
set mvv_port_pins [concat [mvv_cone $mvv_input_nets forward] [mvv_cone $mvv_output_nets backward]]

# The reset pin's own register, but not the bypass mux behind it
foreach inst [$block getInsts] {
  if {[string match u_core_reset/stage_q* [$inst getName]]} { lappend mvv_port_pins [$inst getName] }
}

set mvv_root_net [[$block findBTerm core_clk] getNet]
set mvv_register_clock_pins {}
foreach name [lsort -unique $mvv_port_pins] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lappend mvv_register_clock_pins [$inst findITerm CLK]
}
utl::info FLW 930 "mvv ports: [llength $mvv_register_clock_pins] core_clk registers on port paths"

set mvv_port_before [mvv_port_worst $mvv_register_clock_pins]
set mvv_port_moves {}
for {set round 1} {$round <= $mvv_port_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] clock_name all_pins means
  set slow_mean [dict get $means slow]
  set fast_mean [dict get $means fast]

  # Group by the pin that moves them, with the spread of their arrivals
  set groups {}
  foreach iterm $mvv_register_clock_pins {
    set point [mvv_move_point $iterm $mvv_root_net]
    dict lappend groups [mvv_iterm_name $point] [mvv_iterm_name $iterm]
  }

  # Free-running tree nodes: driver output pins with their arrivals and places
  set nodes {}
  foreach net [mvv_free_tree $mvv_root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [mvv_arrival [mvv_iterm_name $driver]]
    if {$arrival eq ""} continue
    lappend nodes [list $net [dict get $arrival slow] [dict get $arrival fast] {*}[mvv_center $driver]]
  }

  set moved 0
  set used {}
  dict for {point_name members} $groups {
    set slow_times {}
    set fast_times {}
    foreach member $members {
      set arrival [mvv_arrival $member]
      lappend slow_times [dict get $arrival slow]
      lappend fast_times [dict get $arrival fast]
    }
    set center_slow [expr {([tcl::mathfunc::min {*}$slow_times] + [tcl::mathfunc::max {*}$slow_times]) / 2}]
    set center_fast [expr {([tcl::mathfunc::min {*}$fast_times] + [tcl::mathfunc::max {*}$fast_times]) / 2}]
    set off_slow [expr {$center_slow - $slow_mean}]
    set off_fast [expr {$center_fast - $fast_mean}]
    set spread [expr {[tcl::mathfunc::max {*}$slow_times] - [tcl::mathfunc::min {*}$slow_times]}]
    set worst [expr {max(abs($off_slow) + $spread / 2, abs($off_fast))}]
    if {$worst <= $mvv_port_tolerance} continue
    utl::info FLW 931 [format "mvv ports: round %d %s %d registers %+.1f ps slow %+.1f ps fast spread %.1f ps" \
      $round $point_name [llength $members] [expr {$off_slow * 1e12}] [expr {$off_fast * 1e12}] [expr {$spread * 1e12}]]

    # The move point's own arrival and the target for it. A clock gate with
    # more registers than its port registers stays, and those get a gate of
    # their own: run12 moved the resolver's product gate 37 ps early for the
    # one scan-out register behind it, and 2,915 endpoints then missed hold,
    # worst -128.6 ps.
    set point_iterm [$block findInst [file dirname $point_name]]
    set point_iterm [$point_iterm findITerm [file tail $point_name]]
    set point_arrival [mvv_arrival $point_name]
    set point_inst [$point_iterm getInst]
    if {[string match ICG* [[$point_inst getMaster] getName]]} {
      set sinks [llength [mvv_gate_sinks $point_inst]]
      if {$sinks > $mvv_port_max_group && $sinks > [llength $members]} {
        set registers {}
        foreach member $members {
          lappend registers [[$block findInst [file dirname $member]] findITerm [file tail $member]]
        }
        set point_iterm [mvv_clone_gate $point_inst $registers]
        $point_iterm connect [[$point_inst findITerm CLK] getNet]
        utl::info FLW 936 "mvv ports: [llength $members] of $sinks registers behind $point_name on a gate of their own, [[$point_iterm getInst] getName]"
        estimate_parasitics -placement
        set point_arrival [mvv_arrival [mvv_iterm_name $point_iterm]]
      }
    }
    set target_slow [expr {[dict get $point_arrival slow] - $off_slow}]
    set target_fast [expr {[dict get $point_arrival fast] - $off_fast}]
    lassign [mvv_center $point_iterm] point_x point_y

    # Nearest fit among the free-running nodes within reach, counting the wire
    # to the new driver at about 0.15 ps per um on M5
    set best {}
    set best_cost 0
    foreach node $nodes {
      lassign $node net node_slow node_fast node_x node_y
      if {$net eq [$point_iterm getNet]} continue
      if {[dict exists $used $net] && [dict get $used $net] >= $mvv_port_moves_per_node} continue
      set distance [expr {(abs($node_x - $point_x) + abs($node_y - $point_y)) / double($dbu)}]
      if {$distance > $mvv_port_max_distance} continue
      set wire [expr {0.15e-12 * $distance}]
      set cost [expr {max(abs($node_slow + $wire + 0.02e-9 - $target_slow),
                          abs($node_fast + 0.6 * $wire + 0.012e-9 - $target_fast))}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::warn FLW 932 "mvv ports: no free-running node within $mvv_port_max_distance um of $point_name"
      continue
    }
    if {$best_cost >= max(abs($off_slow), abs($off_fast))} continue
    lappend mvv_port_moves [list $point_iterm [$point_iterm getNet]]
    $point_iterm disconnect
    $point_iterm connect $best
    dict incr used $best
    incr moved
    utl::info FLW 933 [format "mvv ports: %s to %s, expected %.1f ps off" $point_name [$best getName] [expr {$best_cost * 1e12}]]
  }
  if {$moved == 0} break
}

# Moves are undone when they left the farthest register worse than before
set mvv_port_after [mvv_port_worst $mvv_register_clock_pins]
utl::info FLW 934 [format "mvv ports: farthest port register %+.1f ps from the mean, %+.1f ps before" \
  [expr {$mvv_port_after * 1e12}] [expr {$mvv_port_before * 1e12}]]
if {abs($mvv_port_after) > abs($mvv_port_before)} {
  foreach move [lreverse $mvv_port_moves] {
    lassign $move point_iterm old_net
    $point_iterm disconnect
    $point_iterm connect $old_net
  }
  utl::warn FLW 935 "mvv ports: [llength $mvv_port_moves] moves undone"
}
