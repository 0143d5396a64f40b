# Hand-off views of one corner from the final database, in a session of its own
#
# openroad -no_init -exit scripts/write_views.tcl with MVV_CORNER (slow or fast),
# MVV_RESULTS and MVV_VIEWS set. With several corners loaded, the fast view would
# take the slow clock-to-output.

set corner $::env(MVV_CORNER)
set results $::env(MVV_RESULTS)
set views $::env(MVV_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $views

set corner_tag [dict get {slow SS fast FF} $corner]
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach threshold {LVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${corner_tag}_nldm_*.lib*] 0]
  }
}
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_*.lib*] 0]
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $results/6_final.odb
set ::mvv_views 1
set ::clock_tree_built 1
read_sdc constraints/mvv_func.sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# The views carry the block's own clock latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/mvv_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mvv.lef
  write_verilog $views/mvv.v
  write_sdc -no_timestamp $views/mvv.sdc
  file copy -force $results/6_final.spef $views/mvv.spef
  file copy -force $results/6_final.gds $views/mvv.gds
}
