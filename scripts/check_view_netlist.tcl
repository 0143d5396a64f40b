# The netlist with supply pins, linked against the kit's LEFs as LVS at the top reads it
#
#   MVV_VIEWS=build/views openroad -no_init -exit scripts/check_view_netlist.tcl

set views [file normalize $::env(MVV_VIEWS)]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set misses 0

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {R L SL SRAM} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x64.lef
read_verilog $views/mvv_pg.v
link_design mvv
set block [ord::get_db_block]

# Every supply pin of every instance on the net of its kind
set supply_net [dict create POWER VDD GROUND VSS]
foreach name {VDD VSS} {
  if {[$block findBTerm $name] eq "NULL"} {
    puts "MISS the netlist has no port $name"
    incr misses
  }
}
set instances 0
set supply_pins 0
set example ""
set open 0
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_net $kind]} {
      incr open
      if {$example eq ""} {
        set example "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
}
if {$open} {
  puts "MISS $open supply pins are not on VDD or VSS, for example $example"
  incr misses $open
}

puts "check_view_netlist: $instances instances, $supply_pins supply pins, $misses misses"
puts "mvv views: mvv_pg.v instances $instances"
if {$misses} {
  puts "NETLIST CHECK FAILED"
  exit 1
}
puts "NETLIST CHECK PASSED"
