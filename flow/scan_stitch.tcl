# Scan chain stitching by location, after global placement

set block [ord::get_db_block]
set database [ord::get_db]
set chain_count $::env(MVV_SCAN_CHAINS)

# Clock root of a pin: follow the clock net back through clock gates and
# buffers to the input port that drives it
proc mvv_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Input pins on a net
proc mvv_loads {net} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

# Scan flops with their clock domain and place
set flops {}
set domain_of {}
set gate_of {}
set place_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [mvv_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 910 "mvv scan: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict set domain_of $inst $root
  dict set gate_of $inst [[[$inst findITerm CLK] getNet] getName]
  dict set place_of $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops $inst
}

# A flop whose output feeds nothing but one flop of its own domain, directly
# or through one buffer or inverter, keeps that flop right behind it in the
# chain. A synchronizer's first stage is therefore never the end of a chain.
set successor {}
set follower {}
foreach inst $flops {
  set loads [mvv_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[regexp {^(INV|BUF|HB)} [[$next getMaster] getName]]} {
    set loads [mvv_loads [[$next findITerm Y] getNet]]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
  }
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $next]} continue
  if {[dict get $domain_of $next] ne [dict get $domain_of $inst] || $next eq $inst} continue
  if {[dict exists $follower $next]} continue
  dict set successor $inst $next
  dict set follower $next $inst
}

# Runs of flops that stay together
set runs {}
foreach inst $flops {
  if {[dict exists $follower $inst]} continue
  set run [list $inst]
  set visited($inst) 1
  while {[dict exists $successor [lindex $run end]]} {
    set next [dict get $successor [lindex $run end]]
    if {[info exists visited($next)]} break
    lappend run $next
    set visited($next) 1
  }
  lappend runs $run
}
foreach inst $flops {
  if {![info exists visited($inst)]} {
    lappend runs [list $inst]
    set visited($inst) 1
  }
}

# Order: the fabric domain first, then the core in vertical strips of equal
# size. Inside a strip, the flops of one clock gate stay together, and the
# gates follow each other north on even strips and south on odd ones. Chain
# neighbours then mostly share a leaf of the clock tree, which keeps the skew
# that shift-mode hold must absorb small.
proc mvv_strip_order {runs place_of gate_of strip_count} {
  set by_x [lsort -integer -index 1 [lmap run $runs {
    list $run {*}[dict get $place_of [lindex $run 0]]
  }]]
  set total [llength $by_x]
  set ordered {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set first [expr {$strip * $total / $strip_count}]
    set last [expr {($strip + 1) * $total / $strip_count - 1}]
    set groups [dict create]
    foreach entry [lrange $by_x $first $last] {
      dict lappend groups [dict get $gate_of [lindex $entry 0 0]] $entry
    }
    set keyed {}
    dict for {gate members} $groups {
      set sum 0
      foreach entry $members { incr sum [lindex $entry 2] }
      lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach group [lsort -integer $direction -index 0 $keyed] {
      foreach entry [lsort -integer $direction -index 2 [lindex $group 1]] {
        lappend ordered [lindex $entry 0]
      }
    }
  }
  return $ordered
}

set fabric_runs {}
set core_runs {}
foreach run $runs {
  if {[dict get $domain_of [lindex $run 0]] eq "fab_clk"} {
    lappend fabric_runs $run
  } else {
    lappend core_runs $run
  }
}
set sequence [concat [mvv_strip_order $fabric_runs $place_of $gate_of 1] \
  [mvv_strip_order $core_runs $place_of $gate_of $chain_count]]

# Cut into chains of near-equal length at run boundaries
set total [llength $flops]
set chains {}
set chain {}
set done 0
foreach run $sequence {
  lappend chain {*}$run
  incr done [llength $run]
  if {$done >= round(double($total) * ([llength $chains] + 1) / $chain_count)
      && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# The scan ports carry the clock that the chain ends see in the SDC
if {[dict get $domain_of [lindex $chains 1 0]] eq "fab_clk"} {
  utl::error FLW 911 "mvv scan: the fabric registers fill more than one chain"
}

proc mvv_port_net {block name} {
  return [[$block findBTerm $name] getNet]
}

# Output of a flop, with a net made for it if the output was unused
proc mvv_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Hand a scan output port to the chain's last flop. In the RTL the port is
# tied low, perhaps through port buffers: the tie cell goes, the buffers stay.
proc mvv_drive_port {block name source} {
  set bterm [$block findBTerm $name]
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 912 "mvv scan: $name has no driver to replace"
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} break
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  if {$load eq $bterm} {
    # No port buffer stood between the tie and the port: put one in, so that
    # the chain's last flop, which may also feed logic, does not drive the
    # port straight (run08 left scan_out[1], [3] and [7] so)
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_[string map {[ _ ] {}} $name]"]
    set port_net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    set load [$buffer findITerm A]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 915 "mvv scan: port buffer [$buffer getName] added for $name"
  } else {
    $load disconnect
  }
  $load connect $source
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Lockup latch, transparent while the launching clock is low, wherever a
# chain passes from one clock domain to the next
set latch_master [$database findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latches 0
set index 0
foreach chain $chains {
  set source [mvv_port_net $block "scan_in\[$index\]"]
  set previous ""
  foreach inst $chain {
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [mvv_port_net $block [dict get $domain_of $previous]]
      set source [odb::dbNet_create $block "scan_lockup_$latches"]
      [$latch findITerm Q] connect $source
      lassign [dict get $place_of $inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $report "$index lockup [$latch getName] [dict get $domain_of $previous] [dict get $domain_of $inst]"
      incr latches
    }
    [$inst findITerm SI] connect $source
    set source [mvv_output_net $block $inst]
    puts $report "$index flop [$inst getName] [dict get $domain_of $inst]"
    set previous $inst
  }
  mvv_drive_port $block "scan_out\[$index\]" $source
  utl::info FLW 913 "mvv scan chain $index: [llength $chain] flops"
  incr index
}
close $report
utl::info FLW 914 "mvv scan: [llength $flops] flops in $chain_count chains, $latches lockup latches"
