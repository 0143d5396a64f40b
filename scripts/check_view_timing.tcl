# Worst slack at every port, from the full netlist or from the timing model
#
#   MVV_SIDE=netlist MVV_CORNER=SS MVV_VIEWS=build/views MVV_TABLE=FILE sta -no_init -exit scripts/check_view_timing.tcl
#
# The netlist side links mvv.v with the corner's cells, reads mvv.spef and the
# whole stand-alone functional SDC. The model side links MVV_WRAPPER (a top
# with one mvv instance and the same ports) against mvv_CORNER.lib and
# mvv_CORNER_min.lib alone, and reads MVV_PORT_SDC, the same SDC without its
# derates and inner exceptions, which the model already carries.
# scripts/check_views.py compares the tables. MVV_SIDE=shift only reads the
# shift mode's SDC onto the netlist.

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/scripts/view_liberty.tcl
set side $::env(MVV_SIDE)
set corner $::env(MVV_CORNER)
set views [file normalize $::env(MVV_VIEWS)]

if {$side in {netlist shift}} {
  foreach file [mvv_liberty_files $corner] { read_liberty $file }
  read_verilog $views/mvv.v
  link_design mvv
  puts "mvv views: linked [llength [get_cells *]] instances"
  read_spef $views/mvv.spef
  read_sdc $views/mvv_[expr {$side eq "shift" ? "shift" : "func"}].sdc

  # Every driver with a load must have its parasitics. The clock tree's
  # dummy loads drive no net, and ahb_htrans[0] is read by nothing.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "cannot read the annotation report"
  }
  set unannotated 0
  set example ""
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net "unknown"
    }
    set loads [expr {$net eq "unknown" ? -1 : 0}]
    if {$net ni {"" NULL unknown}} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { incr loads }
      }
    }
    if {$loads != 0} {
      incr unannotated
      if {$example eq ""} { set example $name }
    }
  }
  puts "mvv views: $unannotated unannotated drivers with loads, of $listed listed $example"
}
if {$side eq "shift"} {
  report_checks -path_delay min_max -format end
  exit
} elseif {$side eq "model"} {
  read_liberty -max $views/mvv_$corner.lib
  read_liberty -min $views/mvv_${corner}_min.lib
  read_verilog $::env(MVV_WRAPPER)
  link_design mvv_top
  read_sdc $::env(MVV_PORT_SDC)
} elseif {$side ne "netlist"} {
  error "MVV_SIDE is '$side', not netlist, model or shift"
}

# The clock ports themselves are left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set table [open $::env(MVV_TABLE) w]
puts $table "port,direction,edge,delay,slack_ps"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  set key [expr {$direction eq "input" ? "from" : "to"}]
  foreach edge {rise fall} {
    foreach delay {max min} {
      puts $table "$name,$direction,$edge,$delay,[worst_slack -${edge}_$key $port -path_delay $delay]"
    }
  }
}
close $table
puts "mvv views: wrote $::env(MVV_TABLE)"
