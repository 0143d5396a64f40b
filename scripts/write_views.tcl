# Timing model of one corner from the final database
#
#   MVV_CORNER=SS MVV_RESULTS=... MVV_VIEWS=build/views openroad -no_init -exit scripts/write_views.tcl
#
# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output. The model is written from the stand-alone functional
# constraints, which have no port drivers and no budgets against a reference
# pin. A reference pin put up to 28 ps into the clock-to-output arcs at SS.

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/scripts/view_liberty.tcl
set corner $::env(MVV_CORNER)
set results [file normalize $::env(MVV_RESULTS)]
set views [file normalize $::env(MVV_VIEWS)]
if {$corner ni $mvv_corners} { error "mvv views: MVV_CORNER is '$corner', not one of $mvv_corners" }

foreach file [mvv_liberty_files $corner] { read_liberty $file }
read_db $results/6_final.odb
read_spef $results/6_final.spef
read_sdc $views/mvv_func.sdc

set raw $views/mvv_$corner.raw.lib
write_timing_model -library_name mvv_$corner -cell_name mvv $raw

# write_timing_model leaves out set_timing_derate, so its arcs are those of
# a session without the 5% OCV derate and the SRAMs' 10%, and each output has
# one clock-to-output arc, the longest, which hold at the chip would also
# take as the shortest. Each arc is therefore moved by what the derates
# change at its port, measured here with and without them, and a second
# model holds each output's shortest derated clock-to-output.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# {port {key ps}}: input slacks, and output arrivals
proc port_timing {} {
  global clock_ports
  set found [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach delay {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${delay}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict set found $name ${delay}_$edge $slack
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach delay {max min} {
      foreach edge {rise fall} {
        foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          dict set found $name ${delay}_$edge [expr {[$path data_arrival_time] * 1e12}]
        }
      }
    }
  }
  return $found
}

set derated [port_timing]
unset_timing_derate
set bare [port_timing]

proc delta {port key} {
  global derated bare
  if {![dict exists $derated $port $key] || ![dict exists $bare $port $key]} { return 0.0 }
  return [expr {[dict get $derated $port $key] - [dict get $bare $port $key]}]
}

# Every number of a values(...) line moved by the same amount
proc shift_values {line amount} {
  if {![regexp {^(\s*values\()(.*)(\);?\s*)$} $line -> head inside tail]} {
    error "mvv views: cannot read '$line'"
  }
  set rows {}
  foreach quoted [regexp -all -inline {"[^"]*"} $inside] {
    set numbers [lmap value [split [string trim $quoted {"}] ,] { format %.5f [expr {[string trim $value] + $amount}] }]
    lappend rows "\"[join $numbers ,]\""
  }
  return "$head[join $rows {, }]$tail"
}

# One timing group with its tables moved: amounts by table name
proc shift_group {lines amounts} {
  set table ""
  set shifted {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\((?:scalar|\w+)\) \{} $line -> name]} { set table $name }
    if {[regexp {^\s*values\(} $line] && [dict exists $amounts $table]} {
      set line [shift_values $line [dict get $amounts $table]]
    }
    lappend shifted $line
  }
  return $shifted
}

set stream [open $raw]
set lines [split [read $stream] "\n"]
close $stream

# The longest arcs go to mvv_CORNER.lib, the shortest to mvv_CORNER_min.lib,
# which OpenSTA reads with read_liberty -min. With both in one file OpenSTA
# keeps only the first of two arcs between the same pins.
set out_max [open $views/mvv_$corner.lib w]
set out_min [open $views/mvv_${corner}_min.lib w]
set port ""
set group {}
set depth 0
set moved 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set port $name }
  if {$depth == 0 && ![regexp {^\s*timing\(\) \{} $line]} {
    puts $out_max $line
    if {[regexp {^library \(mvv_\w+\)} $line]} { set line "library (mvv_${corner}_min) \{" }
    puts $out_min $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} continue

  # A whole timing group. Data rising is rise_constraint, and an output
  # rising is cell_rise. A slack falls by what the derates add, and an
  # arrival grows by it.
  regexp {timing_type : (\w+);} [join $group "\n"] -> type
  set longest $group
  set shortest $group
  switch -glob -- $type {
    setup_* {
      set longest [shift_group $group [dict create \
        rise_constraint [expr {-[delta $port max_rise]}] fall_constraint [expr {-[delta $port max_fall]}]]]
      set shortest $longest
    }
    hold_* {
      set longest [shift_group $group [dict create \
        rise_constraint [expr {-[delta $port min_rise]}] fall_constraint [expr {-[delta $port min_fall]}]]]
      set shortest $longest
    }
    rising_edge - falling_edge {
      set longest [shift_group $group [dict create cell_rise [delta $port max_rise] cell_fall [delta $port max_fall]]]
      foreach key {min_rise min_fall max_rise max_fall} {
        if {![dict exists $derated $port $key] || ![dict exists $bare $port $key]} {
          error "mvv views: no $key arrival at $port"
        }
      }
      set shortest [shift_group $group [dict create \
        cell_rise [expr {[dict get $derated $port min_rise] - [dict get $bare $port max_rise]}] \
        cell_fall [expr {[dict get $derated $port min_fall] - [dict get $bare $port max_fall]}]]]
    }
  }
  puts $out_max [join $longest "\n"]
  puts $out_min [join $shortest "\n"]
  incr moved
  set group {}
}
close $out_max
close $out_min
file delete $raw
puts "mvv views: wrote $views/mvv_$corner.lib and mvv_${corner}_min.lib, $moved timing groups"
