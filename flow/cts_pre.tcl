# Before the clock tree

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average layer.
set_wire_rc -clock -layer M5

# The tree builder would put the six SRAM clock pins on a macro tree of their
# own, clocked well ahead of the flops. We take them off the net here and hang
# them on the register tree after it is built.
global mvv_sram_clocks
set mvv_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 920 "mvv cts: [$inst getName] has no clock net"
  }
  lappend mvv_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 921 "mvv cts: [llength $mvv_sram_clocks] SRAM clock pins taken off the tree"
