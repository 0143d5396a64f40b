# Liberty files of each sign-off corner, as sign-off reads them

set mvv_corners {SS TT FF}

# The kit's cells have timing groups on output pins, which OpenSTA skips
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# Every threshold flavour of the kit's cells at the corner, then the SRAM
# views, which are typical only and serve every corner
proc mvv_liberty_files {corner} {
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach threshold {RVT LVT SLVT} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $library/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_$release
    }
  }
  lappend files $library/fakeram7_64x256.lib $library/fakeram_256x64.lib
  foreach file $files {
    if {![file readable $file]} { error "mvv views: cannot read $file" }
  }
  return $files
}
