# Leaf buffers beside their registers, after the tree and before the balance

# The tree builder puts each leaf buffer at its H-tree leaf point, not among
# the registers it drives. In run14 the leaf buffer clkbuf_3_1__f_core_clk_regs
# stood 35 to 49 um north-west of the 16 u_ingest/out_bank registers that it
# drives, and their clock slew signed off at 56.9 to 68.2 ps at TT against the
# 60 ps of the sign-off. On this step's placement estimate those registers
# read 75.7 to 86.2 ps at the slow corner; no other register read above
# 68.0 ps, and those sign off at 40 ps or less (runs/run16.rst). A leaf buffer
# with a register above the limit below moves to the middle of its registers,
# with the tree's dummy loads on its net, so that the long wire comes before
# the buffer, where the buffer restores the edge, and the arrival stays about
# where it was. SRAM clock pins are left out: each has a buffer of its own
# behind its clock gate and is no leaf of the tree.

# The estimate alone misses leaves that the router lays on the lower metals.
# In run25 the leaf clkbuf_3_3__f_core_clk_regs stood 56 um from the middle
# of its 13 u_ingest/out_bank registers; the estimate read them under the
# limit, the router took 51 um of that net on M3, and they signed off at 61.7
# to 68.5 ps at TT. Every other register then read 47.6 ps or less, and no
# register within 40 um of its leaf buffer read above 37.6 ps
# (runs/run26.rst). So a leaf buffer also moves when the middle of its
# registers lies more than the distance below from it.
set mvv_leaf_slew_limit 72e-12
set mvv_leaf_distance_limit 40.0

proc mvv_leaf_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

# Register clock pins above the limit, by the net that drives them
proc mvv_leaf_over {limit} {
  estimate_parasitics -placement
  sta::find_timing
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] isBlock]} continue
    set slew [mvv_leaf_slew $pin]
    if {$slew <= $limit} continue
    set net [$db_pin getNet]
    dict lappend over [$net getName] [list [get_full_name $pin] $slew]
  }
  return $over
}

proc mvv_leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets whose tree buffer stands more than the distance limit from the middle
# of the registers and clock gates it drives (Manhattan, um)
proc mvv_leaf_far {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set far [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
      lassign [mvv_leaf_center $inst] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [mvv_leaf_center $driver] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $limit} { dict set far [$net getName] $distance }
  }
  return $far
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mvv_leaf_moved 0
set over [mvv_leaf_over $mvv_leaf_slew_limit]
set far [mvv_leaf_far $block $mvv_leaf_distance_limit]
dict for {net_name distance} $far {
  if {![dict exists $over $net_name]} { dict set over $net_name {} }
}
dict for {net_name pins} $over {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  set worst [tcl::mathfunc::max 0 {*}[lmap entry $pins { lindex $entry 1 }]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    utl::warn FLW 961 [format "mvv leaves: %s has %d register clock pins up to %.1f ps and no tree buffer to move" \
      $net_name [llength $pins] [expr {$worst * 1e12}]]
    continue
  }
  # Middle of the registers and clock gates on the net
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      lassign [mvv_leaf_center $inst] x y
      lappend xs $x
      lappend ys $y
    } elseif {[regexp {^clkload} [$inst getName]]} {
      lappend dummies $inst
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [mvv_leaf_center $driver] old_x old_y
  set box [$driver getBBox]
  $driver setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  $driver setPlacementStatus PLACED
  foreach dummy $dummies {
    set dummy_box [$dummy getBBox]
    $dummy setLocation [expr {$x + ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$dummy_box yMax] - [$dummy_box yMin]) / 2}]
    $dummy setPlacementStatus PLACED
  }
  incr mvv_leaf_moved
  set distance [expr {[dict exists $far $net_name] ? [dict get $far $net_name] : 0}]
  utl::info FLW 962 [format "mvv leaves: %s (%s) moved from (%.1f, %.1f) to (%.1f, %.1f) um with %d dummy loads, %d register clock pins up to %.1f ps, %.1f um from its registers' middle" \
    [$driver getName] $net_name [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $dummies] [llength $pins] [expr {$worst * 1e12}] $distance]
}
if {$mvv_leaf_moved > 0} { detailed_placement }

# The worst register clock slew on the estimate, after any move
set over [mvv_leaf_over $mvv_leaf_slew_limit]
set mvv_leaf_worst 0
set mvv_leaf_worst_pin ""
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set slew [mvv_leaf_slew $pin]
  if {$slew > $mvv_leaf_worst} {
    set mvv_leaf_worst $slew
    set mvv_leaf_worst_pin [get_full_name $pin]
  }
}
set count [tcl::mathop::+ 0 {*}[lmap {net_name pins} $over { llength $pins }]]
set far [mvv_leaf_far $block $mvv_leaf_distance_limit]
utl::info FLW 963 [format "mvv leaves: %d leaf buffers moved; %d register clock pins above %.0f ps, worst %.1f ps at %s; %d tree buffers more than %.0f um from their registers' middle" \
  $mvv_leaf_moved $count [expr {$mvv_leaf_slew_limit * 1e12}] [expr {$mvv_leaf_worst * 1e12}] $mvv_leaf_worst_pin \
  [dict size $far] $mvv_leaf_distance_limit]
