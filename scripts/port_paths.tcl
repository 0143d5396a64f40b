# Loads, spread and slack of the surface and vector port inputs at one corner
#
#   MVV_ODB=build/flow/results/asap7/mvv/base/3_place.odb MVV_SDC=constraints/mvv_func.sdc \
#   MVV_CORNER=slow openroad -no_init -exit scripts/port_paths.tcl
#
# MVV_SPEF is optional. Without it the wires are estimated from placement, or
# from the global route with MVV_PARASITICS=global_route. The slow corner gives
# setup slack and the fast corner hold slack. MVV_PIN_LIST names the pin list
# (flow/pins_north.csv by default). Run from the top of the repository, because
# the SDC sources its neighbours by relative path.

set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "PORT PATHS FAILED"
    exit 1
  }
  puts "PORT PATHS DONE"
  exit 0
}

proc is_repeater {master} {
  global repeaters
  set name [$master getName]
  if {![dict exists $repeaters $name]} {
    set lib_cell [sta::find_liberty_cell $name]
    dict set repeaters $name [expr {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
  }
  return [dict get $repeaters $name]
}

proc pin_center {shape} {
  return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

# Inputs
foreach name {MVV_ODB MVV_SDC MVV_CORNER FLOW_HOME} {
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
set parasitics placement
if {[info exists ::env(MVV_PARASITICS)] && $::env(MVV_PARASITICS) ne ""} {
  set parasitics $::env(MVV_PARASITICS)
}
if {$parasitics ni {placement global_route}} {
  fail "MVV_PARASITICS is '$parasitics', not placement or global_route"
}
set pin_list flow/pins_north.csv
if {[info exists ::env(MVV_PIN_LIST)] && $::env(MVV_PIN_LIST) ne ""} {
  set pin_list $::env(MVV_PIN_LIST)
}
foreach file [list $::env(MVV_ODB) $::env(MVV_SDC) $spef $pin_list] {
  if {$file ne "" && ![file readable $file]} { fail "cannot read $file" }
}
if {$failures > 0} finish

# Ports from the pin list
set listed {}
set channel [open $pin_list]
foreach line [split [read $channel] "\n"] {
  if {[string match #* $line] || $line eq "slot,pin" || [string trim $line] eq ""} continue
  set pin [lindex [split $line ,] 1]
  if {[string match sp_* $pin] || [string match vp_* $pin]} { lappend listed $pin }
}
close $channel
if {[llength $listed] == 0} {
  fail "$pin_list lists no sp_ or vp_ pin"
  finish
}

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
  set block [ord::get_db_block]

  # A built tree drives most register clock pins from a buffer or inverter.
  # The SDC must know that before it is read, because the port budgets then
  # count from the mean clock arrival.
  set repeaters [dict create]
  set clock_pins 0
  set tree_driven 0
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    incr clock_pins
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} { incr tree_driven }
  }
  set clock_tree [expr {$clock_pins > 0 && 2 * $tree_driven > $clock_pins}]
  set ::clock_tree_built $clock_tree

  # Parasitics, then the constraints, whose port budgets count from the mean
  # clock arrival with them
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
  } elseif {$parasitics eq "global_route"} {
    if {![grt::have_routes]} { error "$::env(MVV_ODB) holds no global route" }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  read_sdc $::env(MVV_SDC)
  if {$clock_tree} { set_propagated_clock [all_clocks] }
  sta::find_timing
} message]} {
  fail "loading the design: $message"
  finish
}

if {[llength [all_clocks]] == 0} {
  fail "$::env(MVV_SDC) defines no clock"
  finish
}

# Port inputs
set ports {}
foreach name $listed {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "$name is in $pin_list but not in $::env(MVV_ODB)"
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend ports $bterm
  }
}
if {$failures > 0} finish

# Register D and SI pins
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set data_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}

# Sinks of every port beyond its buffers
# Loads are counted past the port buffers and any repeaters, so the figure is
# the logic that the port feeds, not the input buffer beside the pin.
set micron [$block getDbUnitsPerMicron]
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set rows {}
set unloaded {}
set untimed {}
foreach bterm $ports {
  set name [$bterm getName]
  lassign [pin_center [$bterm getBBox]] port_x port_y
  set sinks {}
  set repeater_count 0
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        incr repeater_count
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] == 0} {
    lappend unloaded $name
    continue
  }

  set kinds {}
  set farthest ""
  set distance -1
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set sink_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $data_pins $sink_name] && [[$iterm getMTerm] getName] in {D SI}} {
      set kind flop
    } elseif {[[$inst getMaster] isBlock]} {
      set kind macro
    } else {
      set kind logic
    }
    if {$kind ni $kinds} { lappend kinds $kind }
    lassign [pin_center [$iterm getBBox]] x y
    set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$length > $distance} {
      set distance $length
      set farthest [string map {\\ {}} $sink_name]
    }
  }

  set ends [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  if {[llength $ends] > 0} {
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
  }
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e9} {
    lappend untimed $name
    continue
  }
  lappend rows [list $name [llength $sinks] $repeater_count [join [lsort $kinds] +] \
    [expr {double($distance) / $micron}] $slack $farthest $endpoint]
}
if {[llength $unloaded] > 0} {
  fail "[llength $unloaded] ports drive no load, for example [lindex $unloaded 0]"
}
if {[llength $untimed] > 0} {
  fail "[llength $untimed] ports have no timed $check path, for example [lindex $untimed 0]"
}
if {[llength $rows] == 0} finish

# Table
set rows [lsort -real -index 5 $rows]
puts ""
puts "Surface and vector port inputs at the $corner corner, worst $check slack, clocks [expr {$clock_tree ? "propagated" : "ideal"}], parasitics from $parasitics"
puts "Database $::env(MVV_ODB), constraints $::env(MVV_SDC)"
puts ""
set row "%-13s %5s %4s %-10s %8s %9s  %-44s %s"
puts [format $row port loads bufs "first load" "far um" "slack ps" "farthest load" "worst endpoint"]
puts [string repeat - 140]
foreach entry $rows {
  lassign $entry name loads repeater_count kinds distance slack farthest endpoint
  puts [format "%-13s %5d %4d %-10s %8.1f %9.1f  %-44s %s" $name $loads $repeater_count $kinds $distance $slack \
    $farthest $endpoint]
}
puts [string repeat - 140]

# Summary
set registered 0
foreach entry $rows {
  if {[lindex $entry 3] eq "flop"} { incr registered }
}
puts "[llength $rows] ports, $registered registered at the edge, [expr {[llength $rows] - $registered}] through logic first"
puts [format "worst %s slack %.1f ps at %s" $check [lindex $rows 0 5] [lindex $rows 0 0]]
finish
