# Stand-alone constraints of one mode for the hand-off views
#
#   MVV_MODE=func MVV_RESULTS=... MVV_VIEWS=build/views openroad -no_init -exit scripts/write_view_sdc.tcl

set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/scripts/view_liberty.tcl
set mode $::env(MVV_MODE)
set results [file normalize $::env(MVV_RESULTS)]
set views [file normalize $::env(MVV_VIEWS)]
file mkdir $views

# The functional mode loads all three corners with their parasitics, only to
# measure the clock arrivals. The clocks start at ports, so their latencies
# do not mix between corners. The shift mode takes the figures from there,
# because the tree is the same and held-open clock gates pass no rising edge
# in OpenSTA with the kit's Liberty, which would leave their registers out.
if {$mode eq "func"} {
  define_corners {*}$mvv_corners
  foreach corner $mvv_corners {
    foreach file [mvv_liberty_files $corner] { read_liberty -corner $corner $file }
  }
  read_db $results/6_final.odb
  foreach corner $mvv_corners {
    read_spef -corner $corner $results/6_final.spef
  }
} else {
  foreach file [mvv_liberty_files SS] { read_liberty $file }
  read_db $results/6_final.odb
}

# The project's constraints without port drivers, which write_timing_model
# would count into every arc. With ::clock_tree_built unset, at_mean_arrival
# puts each port budget against its clock port.
set ::mvv_views 1
cd $repo
source constraints/mvv_$mode.sdc
set_propagated_clock [all_clocks]

# Clock arrival at the port registers
set arrival_text [dict create]
if {$mode ne "func"} {
  foreach clock {core_clk fab_clk} {
    dict set arrival_text $clock [list \
      "# $clock budgets count from the clock's mean arrival at the registers, which" \
      "# mvv_func.sdc gives for each corner."]
  }
} else {
  set register_clock_pin [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pin [get_full_name [$pin instance]] $pin
  }
  set ports_of_clock [dict create \
    core_clk [list $surface_inputs $surface_outputs] \
    fab_clk [list $ahb_inputs $ahb_outputs]]
  foreach clock [dict keys $ports_of_clock] {
    set mean_all [dict create]
    foreach corner $mvv_corners {
      dict set mean_all $corner [mean_clock_arrival $clock $corner]
    }
    lassign [dict get $ports_of_clock $clock] inputs outputs
    set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
    set registers [dict create]
    foreach pin $ends {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $register_clock_pin $name]} {
        dict set registers $name [dict get $register_clock_pin $name]
      }
    }
    set sums [dict create]
    foreach corner $mvv_corners { dict set sums $corner 0.0 }
    set count 0
    dict for {name pin} $registers {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $found $clock]} continue
      incr count
      foreach corner $mvv_corners {
        dict set sums $corner [expr {[dict get $sums $corner] + [dict get $found $clock $corner] * 1e12}]
      }
    }
    if {$count == 0} { error "mvv views: no port register of $clock" }
    set figures {}
    foreach corner $mvv_corners {
      lappend figures [format "%s %.1f ps" $corner [expr {[dict get $sums $corner] / $count}]]
    }
    set all_figures {}
    foreach corner $mvv_corners {
      lappend all_figures [format "%s %.1f" $corner [dict get $mean_all $corner]]
    }
    dict set arrival_text $clock [list \
      "# $clock budgets count from the clock's mean arrival at the registers. Its" \
      "# $count port registers see it at [join $figures {, }] on average" \
      "# (all its registers: [join $all_figures {, }] ps)."]
    puts "mvv views: $clock port registers [join $figures {, }]"
  }
}

# The constraints as the timer holds them, then in the order of the project's
# files: clocks, modes, derates, port delays by clock, loads, exceptions
set raw $views/mvv_$mode.raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set stream [open $raw]
set lines [split [read $stream] "\n"]
close $stream
file delete $raw

set commands {}
set command ""
foreach line $lines {
  if {$command eq "" && ([string match "#*" $line] || [string trim $line] eq "")} continue
  append command $line "\n"
  if {[info complete $command] && ![string match {*\\} $line]} {
    lappend commands [string trimright $command]
    set command ""
  }
}

# Each SRAM library is read once for each corner, so its derates come three
# times.
set groups [dict create]
foreach group {clocks modes derates loads exceptions} { dict set groups $group {} }
set port_delays [dict create]
set seen [dict create]
foreach command $commands {
  if {[dict exists $seen $command]} continue
  dict set seen $command 1
  set word [lindex [split $command] 0]
  if {[regexp {driving_cell|reference_pin|at_mean_arrival|mean_clock_arrival|/opt/signoff} $command]} {
    error "mvv views: the written constraints still hold '$command'"
  } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $command -> direction clock]} {
    dict lappend port_delays $clock $command
  } elseif {$word in {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency set_clock_groups}} {
    dict lappend groups clocks $command
  } elseif {$word in {set_case_analysis set_disable_timing}} {
    dict lappend groups modes $command
  } elseif {$word eq "set_timing_derate"} {
    dict lappend groups derates $command
  } elseif {$word eq "set_load"} {
    dict lappend groups loads $command
  } else {
    dict lappend groups exceptions $command
  }
}

set out [open $views/mvv_$mode.sdc w]
puts $out "# mvv $mode mode, stand-alone constraints in ps and fF"
puts $out "# Generated by scripts/write_view_sdc.tcl from constraints/mvv_$mode.sdc on"
puts $out "# $results/6_final.odb. Do not edit."
puts $out "#"
puts $out "# Inputs have no driving cell, so that write_timing_model counts none into"
puts $out "# the arcs, and every port delay stands against its clock port."
foreach group {clocks modes derates} {
  if {[llength [dict get $groups $group]] == 0} continue
  puts $out ""
  puts $out [join [dict get $groups $group] "\n"]
}
dict for {clock delays} $port_delays {
  puts $out ""
  puts $out [join [dict get $arrival_text $clock] "\n"]
  puts $out [join $delays "\n"]
}
foreach group {loads exceptions} {
  if {[llength [dict get $groups $group]] == 0} continue
  puts $out ""
  puts $out [join [dict get $groups $group] "\n"]
}
close $out
puts "mvv views: wrote $views/mvv_$mode.sdc"
