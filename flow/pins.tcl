# Pin placement: north pins in the order of the pin list, south pins in the
# western third, ending before the first macro on the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]

set pin_layer $::env(MVV_PIN_LAYER)
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [expr {double([$layer getPitch]) / $dbu}]
set track_offset [expr {double([$layer getOffset]) / $dbu}]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $pin_layer} {
    set track_offset [expr {double([lindex [$grid getGridPatternX 0] 0]) / $dbu}]
  }
}

# Pins are given by their centres, half a pin length inside the die edge
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_length 0.4

# Pins sit on tracks of the pin layer, spread evenly between two x bounds
proc mvv_place_row {names x_start x_end y} {
  upvar track_pitch pitch track_offset offset pin_layer layer pin_width width pin_length length
  set count [llength $names]
  set step [expr {floor(($x_end - $x_start) / ($count - 1) / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    utl::error FLW 902 "mvv: $count pins do not fit between $x_start and $x_end um"
  }
  set first [expr {$offset + ceil(($x_start - $offset) / $pitch) * $pitch}]
  set slack [expr {($x_end - $x_start) - $step * ($count - 1)}]
  set first [expr {$first + floor($slack / 2 / $pitch) * $pitch}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -pin_size [list $width $length] \
      -location [list [expr {$first + $index * $step}] $y] -force_to_die_boundary
    incr index
  }
  puts [format "mvv pins: %d on %s from %.3f at %.3f um pitch" $count $layer $first $step]
}

# North edge from the pin list
set north {}
set list_file [open $::env(MVV_PIN_LIST)]
foreach line [split [read $list_file] "\n"] {
  if {[regexp {^([0-9]+),(\S+)$} $line -> slot name]} {
    lappend north $name
  }
}
close $list_file
mvv_place_row $north [expr {$core_x0 + 1.0}] [expr {$die_x1 - $core_x0 - 1.0}] \
  [expr {$die_y1 - $pin_length / 2}]

# South edge: fabric interface, then test, then the core clock and reset
set south {}
foreach pattern {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
                 ahb_hreadyout ahb_hrdata* ahb_hresp ahb_hresetn fab_clk
                 test_mode scan_en scan_in* scan_out* core_rst_n core_clk} {
  set matched {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
  }
  lappend south {*}[lsort -dictionary $matched]
}

set south_macro_x $die_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    set south_macro_x [expr {min($south_macro_x, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set south_end [expr {min($south_macro_x - 2.0, $core_x0 + ($die_x1 - 2 * $core_x0) / 3)}]
mvv_place_row $south [expr {$core_x0 + 1.0}] $south_end [expr {$pin_length / 2}]
