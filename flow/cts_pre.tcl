# Before the clock tree

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average layer.
set_wire_rc -clock -layer M5

# SRAM clock gates beside their macros
# Each SRAM clock pin is driven by the clock gate of its wrapper. Global
# placement leaves that gate between its enable logic and the pin, up to tens
# of microns away, so we put it against the macro edge at the pin and let the
# legalizer take it to the nearest site, in the channel past the row halo.
# The tree builder then takes it as a sink there, with the registers around
# it, and the gated clock wire stays a few microns long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver NULL
  if {$net ne "NULL"} { set driver [$net getFirstOutput] }
  if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 920 "mvv cts: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]

  # Side of the macro that the pin lies on
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set sides [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $width}] [expr {$pin_y - $height / 2}]] \
    [list [expr {[$box xMax] - $pin_x}] [$box xMax] [expr {$pin_y - $height / 2}]] \
    [list [expr {$pin_y - [$box yMin]}] [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $height}]] \
    [list [expr {[$box yMax] - $pin_y}] [expr {$pin_x - $width / 2}] [$box yMax]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y

  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend sram_gates [list $gate $pin]
}
detailed_placement

foreach entry $sram_gates {
  lassign $entry gate pin
  set box [$gate getBBox]
  set pin_box [$pin getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2) \
                      + abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2)}]
  utl::info FLW 921 [format "mvv cts: %s placed %.1f um from the clock pin of %s" [$gate getName] \
    [expr {$distance / double($dbu)}] [[$pin getInst] getName]]
}
