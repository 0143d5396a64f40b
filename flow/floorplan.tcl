# Core size from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set database [ord::get_db]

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

set utilization $::env(MVV_TARGET_UTILIZATION)
set aspect $::env(MVV_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Width on the site grid, height on the row grid, long edge north
foreach lib [$database getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]

# The margin is a multiple of both the row height and the M4 track pitch, so
# macros on the row grid also have their M4 pins on tracks.
set margin $::env(MVV_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "mvv floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.0f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
