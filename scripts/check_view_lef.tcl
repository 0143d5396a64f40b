# The hand-off abstract against the final database
#
#   MVV_ODB=.../6_final.odb MVV_VIEWS=build/views openroad -no_init -exit scripts/check_view_lef.tcl

set views [file normalize $::env(MVV_VIEWS)]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

read_db $::env(MVV_ODB)
read_lef -library $views/mvv.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "mvv views: database instances [llength [$block getInsts]]"
set master [[ord::get_db] findMaster mvv]
if {$master eq "NULL"} {
  puts "MISS $views/mvv.lef holds no macro mvv"
  puts "LEF CHECK FAILED"
  exit 1
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Shapes as {layer x0 y0 x1 y1} in um, from the die's lower left corner
proc shape {box} {
  global die
  return [list [[$box getTechLayer] getName] \
    [microns [expr {[$box xMin] - [$die xMin]}]] [microns [expr {[$box yMin] - [$die yMin]}]] \
    [microns [expr {[$box xMax] - [$die xMin]}]] [microns [expr {[$box yMax] - [$die yMin]}]]]
}

# Outline
if {[$master getType] ne "BLOCK"} { miss "class is [$master getType], not BLOCK" }
foreach {what lef database} [list width [$master getWidth] [$die dx] height [$master getHeight] [$die dy]] {
  if {$lef != $database} { miss "$what is [microns $lef] um in the LEF, [microns $database] um in the database" }
}

# Pins, supply pins included
set lef_shapes [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend shapes [shape $box] }
  }
  dict set lef_shapes [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set signal_pins 0
set supply_shapes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend shapes [shape $box] }
  }
  set expected [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  if {![dict exists $lef_shapes $name]} {
    miss "$name is missing from the LEF"
    continue
  }
  set found [dict get $lef_shapes $name]
  dict unset lef_shapes $name
  if {[lrange $found 0 1] ne [lrange $expected 0 1]} {
    miss "$name is [join [lrange $found 0 1] /] in the LEF, [join [lrange $expected 0 1] /] in the database"
  }
  if {[lindex $found 2] ne [lindex $expected 2]} {
    miss "$name has shapes {[lrange [lindex $found 2] 0 2]} in the LEF, {[lrange [lindex $expected 2] 0 2]} in the database"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supply_shapes $name [lindex $found 2]
  } else {
    incr signal_pins
  }
}
dict for {name found} $lef_shapes { miss "$name is in the LEF and no port of the database" }

# Supply pins on the M9 straps
foreach name {VDD VSS} {
  if {![dict exists $supply_shapes $name] || [llength [dict get $supply_shapes $name]] == 0} {
    miss "supply pin $name has no shape in the LEF"
    continue
  }
  set layers [lsort -unique [lmap shape [dict get $supply_shapes $name] { lindex $shape 0 }]]
  if {$layers ne "M9"} { miss "supply pin $name is on $layers, not on M9 alone" }
  puts "mvv views: $name has [llength [dict get $supply_shapes $name]] straps on $layers"
}

# Obstructions over every routing layer
set covered {}
foreach box [$master getObstructions] { lappend covered [[$box getTechLayer] getName] }
set covered [lsort -unique $covered]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $covered} { miss "no obstruction on $layer" }
}
puts "mvv views: obstructions on [join $covered { }]"

puts "check_view_lef: outline [microns [$master getWidth]] x [microns [$master getHeight]] um, $signal_pins signal pins, $misses misses"
if {$misses} {
  puts "LEF CHECK FAILED"
  exit 1
}
puts "LEF CHECK PASSED"
