# SRAM placement: banks at the middle of the south edge, line buffers in the
# south-east corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Macro x on the site grid. Macro y on a multiple of the row height and the
# M4 pitch (2.16 um from the die origin), so every M4 pin sits on a track.
set site_width 0.054
set y_grid 2.16
proc mvv_snap {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    return [expr {ceil($steps - 1e-6) * $grid}]
  }
  return [expr {floor($steps + 1e-6) * $grid}]
}

proc mvv_macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc mvv_place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "mvv macro %-40s %-16s %s at %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] $orient $x $y]
}

set banks [mvv_macros_of $block fakeram7_64x256]
set line_buffers [mvv_macros_of $block fakeram_256x64]
if {[llength $banks] != 2 || [llength $line_buffers] != 4} {
  utl::error FLW 901 "mvv expects 2 fakeram7_64x256 and 4 fakeram_256x64, found\
    [llength $banks] and [llength $line_buffers]"
}

# Surface banks, mirrored so that their pin edges face across the channel
set bank_channel 12.0
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set center [expr {($core_x0 + $core_x1) / 2}]
set bank0_x [mvv_snap [expr {$center - $bank_channel / 2 - $bank_width}] $site_width down]
set bank1_x [mvv_snap [expr {$bank0_x + $bank_width + $bank_channel}] $site_width up]
set south_y [mvv_snap $core_y0 $y_grid up]
mvv_place [lindex $banks 0] $bank0_x $south_y MY
mvv_place [lindex $banks 1] $bank1_x $south_y R0

# Line buffers: two mirrored pairs, forward (LB0, LB1) below backward (LB2, LB3)
set buffer_channel 10.0
set buffer_master [[lindex $line_buffers 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set east_x [mvv_snap [expr {$core_x1 - $buffer_width}] $site_width down]
set west_x [mvv_snap [expr {$east_x - $buffer_channel - $buffer_width}] $site_width down]
set upper_y [mvv_snap [expr {$south_y + $buffer_height}] $y_grid up]
mvv_place [lindex $line_buffers 0] $west_x $south_y MY
mvv_place [lindex $line_buffers 1] $east_x $south_y R0
mvv_place [lindex $line_buffers 2] $west_x $upper_y MY
mvv_place [lindex $line_buffers 3] $east_x $upper_y R0

# Keep-out of the halo width around each macro for the global placer; the
# tapcell step cuts the rows by the same halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [concat $banks $line_buffers] {
  set box [$inst getBBox]
  set x0 [expr {int(max([$box xMin] - $halo_x * $dbu, [$core xMin]))}]
  set y0 [expr {int(max([$box yMin] - $halo_y * $dbu, [$core yMin]))}]
  set x1 [expr {int(min([$box xMax] + $halo_x * $dbu, [$core xMax]))}]
  set y1 [expr {int(min([$box yMax] + $halo_y * $dbu, [$core yMax]))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
