# Core outline and starting utilization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The netlist already holds the scan flops. Dead logic goes first, as the
# stock floorplan step would remove it after sizing.
eliminate_dead_logic
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed in flow/config.mk (doc/plan.rst, Floorplan)
set core_width $::env(MVV_CORE_WIDTH)
set core_height $::env(MVV_CORE_HEIGHT)
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# The margin is a multiple of both the row height and the M4 track pitch, so
# macros on the row grid also have their M4 pins on tracks.
set margin $::env(MVV_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "mvv floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
