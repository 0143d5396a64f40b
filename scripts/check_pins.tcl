# North pin slots and pin edges of an mvv database against the pin list
#
#   openroad -no_init -exit -db build/flow/results/asap7/mvv/base/6_final.odb scripts/check_pins.tcl
#
# MVV_PIN_LIST names another pin list (default flow/pins_north.csv). The
# check must fail on tests/cases/pins_north_swapped.csv. The hand-off pin list
# (build/views/mvv_pins.csv) lists the south pins too, with each pin's layer
# and centre, and those must match the database as well.

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(MVV_DB)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set repo [file dirname [file dirname [file normalize [info script]]]]
set pin_list [expr {[info exists ::env(MVV_PIN_LIST)] ? $::env(MVV_PIN_LIST) : "$repo/flow/pins_north.csv"}]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

# Slots from the list, west to east
set slots {}
set south_slots {}
set listed_places [dict create]
set list_file [open $pin_list]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^\s*([0-9]+)\s*,\s*(\S+)\s*$} $line -> slot name]} {
    lappend slots [list $slot $name]
  } elseif {[regexp {^(north|south),([0-9]+),([^,]+),(\w+),([-0-9.]+),([-0-9.]+)$} $line -> edge slot name layer x y]} {
    if {$edge eq "north"} {
      lappend slots [list $slot $name]
    } else {
      lappend south_slots [list $slot $name]
    }
    dict set listed_places $name [list $edge $layer $x $y]
  }
}
close $list_file
set slots [lsort -integer -index 0 $slots]
set listed [dict create]
set expected 0
foreach entry $slots {
  lassign $entry slot name
  if {$slot != $expected} { miss "pin list: slot $slot follows slot [expr {$expected - 1}]" }
  if {[dict exists $listed $name]} { miss "pin list: $name is in two slots" }
  dict set listed $name $slot
  set expected [expr {$slot + 1}]
}

# Pin edge and centre of every signal port
set edge_of [dict create]
set x_of [dict create]
set place_of [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box ""
  foreach bpin [$bterm getBPins] {
    foreach candidate [$bpin getBoxes] { if {$box eq ""} { set box $candidate } }
  }
  if {$box eq ""} {
    miss "$name is not placed"
    continue
  }
  if {[$box yMax] == [$die yMax]} {
    dict set edge_of $name north
  } elseif {[$box yMin] == [$die yMin]} {
    dict set edge_of $name south
  } else {
    dict set edge_of $name other
  }
  dict set x_of $name [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set place_of $name [list [dict get $edge_of $name] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# North slots in strictly increasing x
set previous ""
foreach entry $slots {
  lassign $entry slot name
  if {![dict exists $edge_of $name]} {
    miss "slot $slot: $name is not a placed port"
    continue
  }
  if {[dict get $edge_of $name] ne "north"} {
    miss "slot $slot: $name is on the [dict get $edge_of $name] edge"
    continue
  }
  set x [dict get $x_of $name]
  if {$previous ne ""} {
    lassign $previous previous_slot previous_name previous_x
    if {$x <= $previous_x} {
      miss [format "slot %d: %s at x = %.3f um is not east of slot %d (%s) at %.3f um" \
        $slot $name [expr {double($x) / $dbu}] $previous_slot $previous_name \
        [expr {double($previous_x) / $dbu}]]
    }
  }
  set previous [list $slot $name $x]
}

# Everything else on the south edge
set south 0
dict for {name edge} $edge_of {
  if {[dict exists $listed $name]} continue
  if {$edge ne "south"} {
    miss "$name is on the $edge edge, expected south"
  } else {
    incr south
  }
}

# Hand-off list: south order, and edge, layer and centre of every pin
if {[dict size $listed_places]} {
  set previous ""
  foreach entry [lsort -integer -index 0 $south_slots] {
    lassign $entry slot name
    if {![dict exists $x_of $name]} continue
    set x [dict get $x_of $name]
    if {$previous ne "" && $x <= [lindex $previous 1]} {
      miss "south slot $slot: $name is not east of [lindex $previous 0]"
    }
    set previous [list $name $x]
  }
  dict for {name place} $place_of {
    if {![dict exists $listed_places $name]} {
      miss "$name is missing from the pin list"
      continue
    }
    lassign $place edge layer x y
    lassign [dict get $listed_places $name] listed_edge listed_layer listed_x listed_y
    if {$edge ne $listed_edge || $layer ne $listed_layer || abs($x - $listed_x) > 0.0005 || abs($y - $listed_y) > 0.0005} {
      miss [format "%s is %s %s (%.4f, %.4f) in the database, listed %s %s (%s, %s)" \
        $name $edge $layer $x $y $listed_edge $listed_layer $listed_x $listed_y]
    }
  }
  dict for {name place} $listed_places {
    if {![dict exists $place_of $name]} { miss "listed $name is no signal port of the database" }
  }
}

puts "check_pins: [llength $slots] north slots from [file tail $pin_list], $south pins on the south edge, $misses misses"
if {$misses} {
  puts "PIN CHECK FAILED"
  exit 1
}
puts "PIN CHECK PASSED"
