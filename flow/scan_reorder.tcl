# Scan chains reordered after the clock tree, before hold repair

set block [ord::get_db_block]
set ::mvv_reorder_dbu [$block getDbUnitsPerMicron]
set chain_count $::env(MVV_SCAN_CHAINS)

# Hold binds at the fast corner. Over the 11,451 core_clk hops of release 1.1,
# the fast-corner hold slack at SI before repair came within 6 ps (rms) of
# 20 ps plus the clock term below plus 0.5 ps per um of SI wire. A hop is taken
# as safe 3 ps above the repair margin, and each ps short of that costs as much
# as 5 um of wire. fab_clk carries 60 ps of hold uncertainty, which puts every
# hop of the fabric registers below the margin whatever the order, so that
# stretch is ordered for wire alone.
set ::mvv_reorder_corner fast
set ::mvv_reorder_base 20.0
set ::mvv_reorder_per_um 0.5
set ::mvv_reorder_margin $::env(HOLD_SLACK_MARGIN)
set ::mvv_reorder_target [expr {$::mvv_reorder_margin + 3.0}]
set ::mvv_reorder_weight 5.0

# Each SI load lengthens the launch flop's output net. A flop whose output is
# within 50 ps of the setup limit therefore keeps the hop it has. Without this
# rule u_ingest/row_data[236] got a 160 um hop and went from +31 to -117 ps.
set ::mvv_reorder_setup_guard 50.0

# Early and late rise arrival of the clock at a pin, in ps
proc mvv_reorder_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found {}
  foreach side {min max} {
    set value ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
      if {$corner ne $::mvv_reorder_corner} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$value eq "" || ($side eq "min" ? $time < $value : $time > $value)} { set value $time }
    }
    $paths finish
    if {$value eq ""} {
      utl::error FLW 970 "mvv reorder: no clock arrival at [[$iterm getInst] getName]"
    }
    lappend found $value
  }
  return $found
}

# Clock tree above a net: the net at the input of its driver, up to the port
proc mvv_reorder_parent {net} {
  if {[dict exists $::mvv_reorder_parents $net]} { return [dict get $::mvv_reorder_parents $net] }
  set parent ""
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { set parent [$input getNet] }
  }
  dict set ::mvv_reorder_parents $net $parent
  return $parent
}

proc mvv_reorder_depth {net} {
  set depth 0
  for {set parent [mvv_reorder_parent $net]} {$parent ne ""} {set parent [mvv_reorder_parent $parent]} {
    incr depth
  }
  return $depth
}

# Deepest clock net shared by two leaf nets, with its early and late arrival
proc mvv_reorder_common {first second} {
  set key "$first $second"
  if {[dict exists $::mvv_reorder_commons $key]} { return [dict get $::mvv_reorder_commons $key] }
  set first_depth [mvv_reorder_depth $first]
  set second_depth [mvv_reorder_depth $second]
  set a $first
  set b $second
  for {} {$first_depth > $second_depth} {incr first_depth -1} { set a [mvv_reorder_parent $a] }
  for {} {$second_depth > $first_depth} {incr second_depth -1} { set b [mvv_reorder_parent $b] }
  while {$a ne $b && $a ne "" && $b ne ""} {
    set a [mvv_reorder_parent $a]
    set b [mvv_reorder_parent $b]
  }
  if {$a eq "" || $b eq "" || [llength [$a getBTerms]] > 0} {
    set common {0.0 0.0}
  } else {
    set common [mvv_reorder_arrival [$a getFirstOutput]]
  }
  dict set ::mvv_reorder_commons $key $common
  return $common
}

proc mvv_reorder_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wire of a shift hop in um, output pin to scan input
proc mvv_reorder_wire {launch capture} {
  lassign [dict get $::mvv_reorder_flops $launch] - - - out_x out_y
  lassign [dict get $::mvv_reorder_flops $capture] - - - - - in_x in_y
  return [expr {(abs($out_x - $in_x) + abs($out_y - $in_y)) / double($::mvv_reorder_dbu)}]
}

# Expected fast-corner hold slack of a shift hop and its wire. The clock term
# is the launch flop's early delay below the common node less the capture
# flop's late delay below it, as the check sees it after pessimism removal.
proc mvv_reorder_hop {launch capture} {
  lassign [dict get $::mvv_reorder_flops $launch] leaf early
  lassign [dict get $::mvv_reorder_flops $capture] capture_leaf - capture_late
  lassign [mvv_reorder_common $leaf $capture_leaf] common_early common_late
  set wire [mvv_reorder_wire $launch $capture]
  set slack [expr {$::mvv_reorder_base + ($early - $common_early) - ($capture_late - $common_late)
                   + $::mvv_reorder_per_um * $wire}]
  return [list $slack $wire]
}

proc mvv_reorder_cost {launch capture} {
  if {$::mvv_reorder_stretch_weight == 0} { return [mvv_reorder_wire $launch $capture] }
  lassign [mvv_reorder_hop $launch $capture] slack wire
  return [expr {$wire + $::mvv_reorder_stretch_weight * max(0.0, $::mvv_reorder_target - $slack)}]
}

# Hops expected below the margin and their wire, for flops in shift order
proc mvv_reorder_measure {flops} {
  set short 0
  set total 0.0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    lassign [mvv_reorder_hop $launch $capture] slack wire
    if {$slack < $::mvv_reorder_margin} { incr short }
    set total [expr {$total + $wire}]
  }
  return [list $short $total]
}

# Chains as they stand, traced back from each scan output. Buffers between
# two members go if the new order leaves them without loads.
set mvv_reorder_chains {}
set mvv_reorder_buffers {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set members {}
  set buffers {}
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0 && [[lindex $bterms 0] getIoType] eq "INPUT"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 971 "mvv reorder: chain $index breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DLL)} $master]} {
      if {[llength $members] > 0} { lappend mvv_reorder_buffers {*}$buffers }
      set buffers {}
      set members [linsert $members 0 $inst]
      set net [[$inst findITerm [expr {[string match DLL* $master] ? "D" : "SI"}]] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 972 "mvv reorder: chain $index passes [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      utl::error FLW 971 "mvv reorder: chain $index breaks at [$inst getName]"
    }
  }
  lappend mvv_reorder_chains $members
}

# Clock arrival, leaf net, pin places and output setup slack of every chained flop
set ::mvv_reorder_parents [dict create]
set ::mvv_reorder_commons [dict create]
set ::mvv_reorder_flops [dict create]
sta::find_timing
foreach members $mvv_reorder_chains {
  foreach inst $members {
    if {[string match DLL* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set setup [get_property [get_pins "[$inst getName]/QN"] slack_max]
    if {![string is double -strict $setup]} { set setup 1e6 }
    dict set ::mvv_reorder_flops $inst [list [$clock_pin getNet] {*}[mvv_reorder_arrival $clock_pin] \
      {*}[mvv_reorder_center [$inst findITerm QN]] {*}[mvv_reorder_center [$inst findITerm SI]] $setup]
  }
}

# Loads other than scan inputs
proc mvv_reorder_data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
  }
  return $loads
}

# Whether a flop feeds only the D pin of the next one, directly or through one
# buffer or inverter
proc mvv_reorder_feeds {inst next} {
  set loads [mvv_reorder_data_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} { return 0 }
  set load [lindex $loads 0]
  if {[regexp {^(INV|BUF|HB)} [[[$load getInst] getMaster] getName]]} {
    set loads [mvv_reorder_data_loads [[[$load getInst] findITerm Y] getNet]]
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
  }
  return [expr {[$load getInst] eq $next && [[$load getMTerm] getName] eq "D"}]
}

# A group's runs in nearest-neighbour order from its southmost run
proc mvv_reorder_path {runs} {
  set rest [lsort -integer -index 1 [lmap run $runs {
    list $run [lindex [dict get $::mvv_reorder_flops [lindex $run 0]] 6]
  }]]
  set rest [lmap entry $rest { lindex $entry 0 }]
  set path [list [lindex $rest 0]]
  set rest [lrange $rest 1 end]
  while {[llength $rest] > 0} {
    set best 0
    set best_cost ""
    for {set i 0} {$i < [llength $rest]} {incr i} {
      set wire [mvv_reorder_wire [lindex $path end end] [lindex $rest $i 0]]
      if {$best_cost eq "" || $wire < $best_cost} {
        set best $i
        set best_cost $wire
      }
    }
    lappend path [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }
  return $path
}

# New order of a stretch between chain ends and latches. The runs are grouped
# by leaf net, and from the current flop the next group is the one, taken in
# either direction, whose first hop costs least.
proc mvv_reorder_stretch {runs first_fixed last_fixed start} {
  set first {}
  set last {}
  if {$first_fixed} {
    set first [lindex $runs 0]
    set runs [lrange $runs 1 end]
  }
  if {$last_fixed && [llength $runs] > 0} {
    set last [lindex $runs end]
    set runs [lrange $runs 0 end-1]
  }
  set groups [dict create]
  foreach run $runs {
    dict lappend groups [lindex [dict get $::mvv_reorder_flops [lindex $run 0]] 0] $run
  }
  set paths [dict values [dict map {leaf members} $groups { mvv_reorder_path $members }]]
  set order {}
  set current ""
  if {$first ne ""} {
    set order [list $first]
    set current [lindex $first end]
  }
  while {[llength $paths] > 0} {
    set best ""
    for {set i 0} {$i < [llength $paths]} {incr i} {
      set path [lindex $paths $i]
      foreach candidate [list $path [lreverse $path]] {
        set head [lindex $candidate 0 0]
        if {$current ne ""} {
          set cost [mvv_reorder_cost $current $head]
        } else {
          lassign [dict get $::mvv_reorder_flops $head] - - - - - x y
          set cost [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $i $candidate] }
      }
    }
    lassign $best cost i candidate
    lappend order {*}$candidate
    set current [lindex $candidate end end]
    set paths [lreplace $paths $i $i]
  }
  if {$last ne ""} { lappend order $last }
  return [concat {*}$order]
}

# Clock port at the top of a leaf net
proc mvv_reorder_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[mvv_reorder_parent $net] ne ""} { set net [mvv_reorder_parent $net] }
  return [[lindex [$net getBTerms] 0] getName]
}

# New order, chain by chain
# The chains were stitched by place before the tree existed, so many hops
# launch on an early branch and capture on a late one. Each chain keeps its
# flops, its lockup latch, and its first and last run. A run is kept whole
# where a flop feeds the next one as at stitching, or sits near the setup
# limit, so a synchronizer's first stage still never ends a chain.
set mvv_reorder_new {}
set index 0
set short_total 0
set wire_total 0.0
foreach members $mvv_reorder_chains {
  set stretches {{}}
  set latches {}
  foreach inst $members {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend latches $inst
      lappend stretches {}
    } else {
      lset stretches end [concat [lindex $stretches end] [list $inst]]
    }
  }
  set order {}
  set start {}
  set count [llength $stretches]
  for {set part 0} {$part < $count} {incr part} {
    set flops [lindex $stretches $part]
    set runs {}
    set previous ""
    foreach inst $flops {
      if {$previous ne "" && ([lindex [dict get $::mvv_reorder_flops $previous] 7] < $::mvv_reorder_setup_guard
                              || [mvv_reorder_feeds $previous $inst])} {
        lset runs end [concat [lindex $runs end] [list $inst]]
      } else {
        lappend runs [list $inst]
      }
      set previous $inst
    }
    set domain [mvv_reorder_domain [lindex $flops 0]]
    set ::mvv_reorder_stretch_weight [expr {$domain eq "core_clk" ? $::mvv_reorder_weight : 0}]
    set stretch [mvv_reorder_stretch $runs [expr {$part == 0}] [expr {$part == $count - 1}] $start]
    if {[lsort $stretch] ne [lsort $flops]} {
      utl::error FLW 973 "mvv reorder: chain $index stretch $part lost or gained flops"
    }
    lassign [mvv_reorder_measure $flops] short_before wire_before
    lassign [mvv_reorder_measure $stretch] short_after wire_after
    if {$domain eq "core_clk"} {
      incr short_total $short_after
      set short_change "hops below $::mvv_reorder_margin ps $short_before -> $short_after, "
    } else {
      set short_change ""
    }
    set wire_total [expr {$wire_total + $wire_after}]
    utl::info FLW 974 [format "mvv reorder: chain %d part %d %s, %d flops in %d runs, %sSI wire %.0f -> %.0f um" \
      $index $part $domain [llength $flops] [llength $runs] $short_change $wire_before $wire_after]
    lappend order {*}$stretch
    if {$part < $count - 1} {
      set latch [lindex $latches $part]
      lappend order $latch
      set start [mvv_reorder_center [$latch findITerm Q]]
    }
  }
  lappend mvv_reorder_new $order
  incr index
}

# Scan inputs connected in the new order. The first flop of each chain keeps
# its scan input, the latch takes the output of the flop before it.
foreach order $mvv_reorder_new {
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set is_latch [string match DLL* [[$inst getMaster] getName]]
      set input [$inst findITerm [expr {$is_latch ? "D" : "SI"}]]
      set previous_latch [string match DLL* [[$previous getMaster] getName]]
      set source [[$previous findITerm [expr {$previous_latch ? "Q" : "QN"}]] getNet]
      if {[$input getNet] ne $source} {
        $input disconnect
        $input connect $source
      }
    }
    set previous $inst
  }
}

# Buffers left without loads
set removed 0
foreach inst $mvv_reorder_buffers {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# The stitching report follows the new order
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# scan chains after flow/scan_reorder.tcl"
set index 0
foreach order $mvv_reorder_new {
  set domain ""
  foreach inst $order {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set next [lindex $order [expr {[lsearch -exact $order $inst] + 1}]]
      puts $report "$index lockup [$inst getName] $domain [mvv_reorder_domain $next]"
    } else {
      set domain [mvv_reorder_domain $inst]
      puts $report "$index flop [$inst getName] $domain"
    }
  }
  incr index
}
close $report
utl::info FLW 975 [format "mvv reorder: %d core_clk hops expected below %.0f ps, SI wire %.0f um, %d buffers removed" \
  $short_total $::mvv_reorder_margin $wire_total $removed]

estimate_parasitics -placement
