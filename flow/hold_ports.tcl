# Hold repair on the north data ports
#
# repair_timing -hold puts its delay cell on the first net of the path that
# may be buffered. For a port input that is the port's own net, ahead of the
# fan-out, where the delay lands on every load, setup-critical ones included
# (run10: a 110 ps cell on vp_ready ahead of the vector counter's gate). The
# port nets of sp_* and vp_* are therefore held while hold is repaired, so
# that delay goes in at the loads.

proc mvv_port_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {![regexp {^(sp|vp)_} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lappend nets $net

    # Past a port buffer, its output net too when it fans out
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set output [$iterm getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 2} {
        lappend nets $output
      }
    }
  }
  return $nets
}

proc mvv_hold_port_nets {state} {
  set count 0
  foreach net [mvv_port_nets] {
    $net setDoNotTouch $state
    incr count
  }
  utl::info FLW 940 "mvv hold: $count port nets [expr {$state ? {held} : {released}}]"
}
