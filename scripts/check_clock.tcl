# Clock insertion delay and skew of the mvv clocks at one corner
#
#   MVV_ODB=build/flow/results/asap7/mvv/base/6_final.odb MVV_SDC=build/flow/results/asap7/mvv/base/6_final.sdc \
#   MVV_CORNER=slow MVV_MAX_INSERTION_PS=... MVV_MAX_SKEW_PS=... openroad -no_init -exit scripts/check_clock.tcl
#
# MVV_SPEF is optional. Without it the clock wires are estimated from the
# placement, on the platform's average layer or on MVV_CLOCK_LAYER (M5, as
# the tree step estimates them). MVV_GATE_REPORT=1 adds a line for every
# clock gate. A limit is one figure for every clock, or pairs of clock name
# and figure ("core_clk 75 fab_clk 50"). Run once per corner, because with
# several corners loaded the clock latencies mix.

set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "CLOCK CHECK FAILED"
    exit 1
  }
  puts "CLOCK CHECK PASSED"
  exit 0
}

proc parse_limit {variable} {
  set text [string trim $::env($variable)]
  if {[string is double -strict $text]} {
    set limits [dict create * $text]
  } elseif {[catch {llength $text} count] || $count == 0 || $count % 2 != 0} {
    fail "$variable is neither a figure nor clock and figure pairs: '$text'"
    return {}
  } else {
    set limits $text
  }
  dict for {clock value} $limits {
    if {![expr {[string is double -strict $value] && $value > 0 && $value < Inf}]} {
      fail "$variable: '$value' for $clock is not a finite positive figure"
      return {}
    }
  }
  return $limits
}

proc limit_for {limits clock} {
  if {[dict exists $limits $clock]} { return [dict get $limits $clock] }
  if {[dict exists $limits *]} { return [dict get $limits *] }
  return ""
}

# Count, min, max and mean of a list of latencies
proc summary {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$total / [llength $values]}]]
}

# Inputs
foreach name {MVV_ODB MVV_SDC MVV_CORNER MVV_MAX_INSERTION_PS MVV_MAX_SKEW_PS FLOW_HOME} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
if {$failures > 0} finish
set corner $::env(MVV_CORNER)
if {$corner ni {slow fast}} {
  fail "MVV_CORNER is '$corner', not slow or fast"
}
set spef ""
if {[info exists ::env(MVV_SPEF)] && $::env(MVV_SPEF) ne ""} {
  set spef $::env(MVV_SPEF)
}
foreach file [list $::env(MVV_ODB) $::env(MVV_SDC) $spef] {
  if {$file ne "" && ![file readable $file]} { fail "cannot read $file" }
}
set insertion_limits [parse_limit MVV_MAX_INSERTION_PS]
set skew_limits [parse_limit MVV_MAX_SKEW_PS]
if {$failures > 0} finish

# Liberty of the one corner
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set liberty_files {}
foreach threshold {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $library/asap7sc7p5t_${family}_${threshold}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one $family $threshold $process library in $library, found [llength $found]"
    }
    lappend liberty_files {*}$found
  }
}
# The RVT buffers are read only for the SDC's port driver
lappend liberty_files $library/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
lappend liberty_files $library/fakeram7_64x256.lib $library/fakeram_256x64.lib
foreach file $liberty_files {
  if {![file readable $file]} { fail "cannot read $file" }
}
if {$failures > 0} finish

if {[catch {
  define_corners $corner
  foreach file $liberty_files { read_liberty -corner $corner $file }
  read_db $::env(MVV_ODB)

  # Constraints and parasitics
  # The SDC of a stage before the tree leaves its clocks ideal, so every clock
  # is propagated here whatever the SDC says.
  set ::clock_tree_built 1
  read_sdc $::env(MVV_SDC)
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef

    # A SPEF written while the clocks were ideal leaves out the tree's nets,
    # and the tree then looks hundreds of ps faster. Every driver of a clock
    # net must be annotated.
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set lines [split $annotation "\n"]
    if {![regexp {^Found [0-9]+ unannotated drivers} [lindex $lines 0]]} {
      error "cannot read the annotation report: [lindex $lines 0]"
    }
    set unannotated [dict create]
    foreach line [lrange $lines 1 end] {
      if {[string trim $line] ne ""} { dict set unannotated [string trim $line] 1 }
    }
    set bare_nets 0
    set example ""
    foreach net [sta::find_all_clk_nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set driver_name [[lindex [$net getBTerms] 0] getName]
      } else {
        set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      }
      if {[dict exists $unannotated $driver_name]} {
        incr bare_nets
        set example [$net getName]
      }
    }
    if {$bare_nets > 0} {
      fail "$bare_nets clock nets have no parasitics in $spef, for example $example"
    }
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {[info exists ::env(MVV_CLOCK_LAYER)] && $::env(MVV_CLOCK_LAYER) ne ""} {
      set_wire_rc -clock -layer $::env(MVV_CLOCK_LAYER)
    }
    estimate_parasitics -placement
  }
  sta::find_timing
} message]} {
  fail "loading the design: $message"
  finish
}

set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
if {[llength $clocks] == 0} {
  fail "the SDC defines no clock"
  finish
}
foreach limits [list $insertion_limits $skew_limits] {
  foreach clock [dict keys $limits] {
    if {$clock ne "*" && $clock ni $clocks} { fail "a limit names $clock, which the SDC does not define" }
  }
}

# Propagated latency of each clock at a pin vertex, for one edge and side
proc clock_latency {vertex transition side} {
  set found [dict create]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set value [expr {([$path arrival] - $edge_time) * 1e12}]
    if {[dict exists $found $clock]} {
      set value [tcl::mathfunc::$side $value [dict get $found $clock]]
    }
    dict set found $clock $value
  }
  $paths finish
  return $found
}

# Latency of each flop and latch at its active edge
# At the slow corner we take the late arrival, and at the fast corner the
# early one, so each corner shows its own extreme. Both include the SDC's
# derates. The latency is the arrival less the time of the source clock edge
# named in the path's tag, which also covers an inverting tree.
set side [dict get {slow max fast min} $corner]
set latency [dict create]
set unclocked {}
set off_tree {}
set tree_cells [dict create]
# all_registers leaves out the clock gates, and the SRAMs are skipped below
foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]

  # Active edge from the clock-to-output arc
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active ni {rise fall}} {
    fail "$name: no clock-to-output arc at [get_full_name $pin]"
    continue
  }

  set found [clock_latency $vertex $active $side]
  dict for {clock value} $found {
    dict set latency $clock $name $value
  }
  if {[dict size $found] == 0} { lappend unclocked $name }

  # A built tree drives every register from a buffer or inverter
  set net [$db_pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set tree_cell 0
  if {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    set cell_name [$master getName]
    if {![dict exists $tree_cells $cell_name]} {
      set lib_cell [sta::find_liberty_cell $cell_name]
      dict set tree_cells $cell_name [expr {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
    }
    set tree_cell [dict get $tree_cells $cell_name]
  }
  if {!$tree_cell} { lappend off_tree $name }
}

if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] registers have no propagated clock, for example [lindex $unclocked 0]"
}
if {[llength $off_tree] > 0} {
  fail "no clock tree: [llength $off_tree] registers are clocked straight from a port or a clock gate, for example [lindex $off_tree 0]"
}

# Port registers
# A clock's input ports are those whose input delay it launches, and its
# output ports those whose output delay it captures.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
set port_pins [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] in $sources} continue
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [[$paths next] tag] -> clock]} {
        dict set port_pins $clock inputs [get_full_name $port] $pin
      }
    }
    $paths finish
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [$end target_clk]
  if {$clock eq "NULL"} continue
  set pin [[$end vertex] pin]
  dict set port_pins [get_name $clock] outputs [get_full_name $pin] $pin
}

set port_registers [dict create]
dict for {clock directions} $port_pins {
  if {![dict exists $latency $clock]} continue
  set pins {}
  if {[dict exists $directions inputs]} {
    lappend pins {*}[get_fanout -from [dict values [dict get $directions inputs]] -endpoints_only -flat]
  }
  if {[dict exists $directions outputs]} {
    lappend pins {*}[get_fanin -to [dict values [dict get $directions outputs]] -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $latency $clock $name]} {
      dict set port_registers $clock $name [dict get $latency $clock $name]
    }
  }
}

# Table and limits
set arrival_side [dict get {max late min early} $side]
puts ""
puts "Clock latency at the $corner corner, $arrival_side arrival of the active edge, in ps"
puts ""
set row "%-9s %-9s %7s %8s %8s %8s %8s %10s %10s"
puts [format $row clock registers count min max mean skew insertion "from mean"]
set rule [string repeat - 87]
puts $rule
set results [dict create]
foreach clock $clocks {
  if {![dict exists $latency $clock]} {
    puts [format $row $clock all 0 - - - - - -]
    continue
  }
  lassign [summary [dict values [dict get $latency $clock]]] count low high mean
  dict set results $clock [list [expr {$high - $low}] $high]
  puts [format "%-9s %-9s %7d %8.1f %8.1f %8.1f %8.1f %10.1f %10s" $clock all $count $low $high $mean \
    [expr {$high - $low}] $high -]
  if {![dict exists $port_registers $clock]} {
    puts [format $row $clock ports 0 - - - - - -]
    continue
  }
  set values [dict values [dict get $port_registers $clock]]
  set distance 0.0
  foreach value $values { set distance [expr {max($distance, abs($value - $mean))}] }
  lassign [summary $values] count low high port_mean
  puts [format "%-9s %-9s %7d %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $clock ports $count $low $high $port_mean \
    [expr {$high - $low}] $high $distance]
}
puts $rule
puts ""

# Earliest and latest registers of each clock
foreach clock $clocks {
  if {![dict exists $latency $clock]} continue
  set ordered [lsort -real -stride 2 -index 1 [dict get $latency $clock]]
  set count [expr {[llength $ordered] / 2}]
  foreach {label first last} [list earliest 0 4 latest [expr {max(0, $count - 5)}] [expr {$count - 1}]] {
    foreach {name value} [lrange $ordered [expr {2 * $first}] [expr {2 * $last + 1}]] {
      puts [format "%-9s %-8s %8.1f  %s" $clock $label $value $name]
    }
  }
}
puts ""

# Clock gates, when MVV_GATE_REPORT is 1
# Each gate is listed with the latency at its clock pin and at the registers
# that it drives through buffers and inverters. A gate below another gate
# gets a line of its own, and the registers that no gate drives are listed
# as (none).
if {[info exists ::env(MVV_GATE_REPORT)] && $::env(MVV_GATE_REPORT) eq "1"} {
  set register_latency [dict create]
  dict for {clock registers} $latency {
    dict for {name value} $registers { dict set register_latency $name [list $clock $value] }
  }
  set gated [dict create]
  set gate_rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate_name [$inst getName]
    set gate_clock -
    set values {}
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set sink [$iterm getInst]
        set sink_name [$sink getName]
        if {[dict exists $register_latency $sink_name]} {
          lassign [dict get $register_latency $sink_name] gate_clock value
          lappend values $value
          dict set gated $sink_name 1
          continue
        }
        set cell_name [[$sink getMaster] getName]
        if {![dict exists $tree_cells $cell_name]} {
          set lib_cell [sta::find_liberty_cell $cell_name]
          dict set tree_cells $cell_name [expr {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
        }
        if {![dict get $tree_cells $cell_name]} continue
        foreach output [$sink getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    set gate_latency [clock_latency [lindex [[get_pins $gate_name/CLK] vertices] 0] rise $side]
    set at_gate -
    if {[dict exists $gate_latency $gate_clock]} {
      set at_gate [format %.1f [dict get $gate_latency $gate_clock]]
    } elseif {[dict size $gate_latency] > 0} {
      lassign [dict get $gate_latency] gate_clock at_gate
      set at_gate [format %.1f $at_gate]
    }
    lappend gate_rows [list $gate_name $gate_clock $at_gate $values]
  }
  dict for {clock registers} $latency {
    set values {}
    dict for {name value} $registers {
      if {![dict exists $gated $name]} { lappend values $value }
    }
    lappend gate_rows [list (none) $clock - $values]
  }

  puts "Clock gates at the $corner corner, $arrival_side arrival at the gate and at its registers, in ps"
  puts ""
  set row "%-44s %-9s %9s %8s %8s %8s %8s"
  puts [format $row gate clock registers "at gate" min max spread]
  puts [string repeat - 100]
  foreach entry [lsort -index 0 $gate_rows] {
    lassign $entry gate_name gate_clock at_gate values
    if {[llength $values] == 0} {
      puts [format $row $gate_name $gate_clock 0 $at_gate - - -]
      continue
    }
    lassign [summary $values] count low high
    puts [format "%-44s %-9s %9d %8s %8.1f %8.1f %8.1f" $gate_name $gate_clock $count $at_gate $low $high [expr {$high - $low}]]
  }
  puts [string repeat - 100]
  puts ""
}

foreach clock $clocks {
  if {![dict exists $results $clock]} {
    fail "$clock clocks no register"
    continue
  }
  lassign [dict get $results $clock] skew insertion
  foreach {figure value limits} [list skew $skew $skew_limits insertion $insertion $insertion_limits] {
    set limit [limit_for $limits $clock]
    if {$limit eq ""} {
      fail "$clock has no $figure limit"
    } elseif {$value > $limit} {
      fail [format "%s %s %.1f ps is over the limit of %g ps" $clock $figure $value $limit]
    } else {
      puts [format "ok   %s %s %.1f ps, limit %g ps" $clock $figure $value $limit]
    }
  }
}
finish
