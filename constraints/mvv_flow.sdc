# mvv constraints for the flow: the functional clocks, with scan_en left free
#
# Sign-off holds scan_en by case analysis in each mode. The flow leaves it
# free, so that the scan enable net gets its buffer tree from repair_design
# and both the capture and the shift paths get hold repair. scan_en has no
# input delay, so its own paths are not timed here, because shift runs at the
# tester's 200 MHz (scan shift constraints).
#
# test_mode stays at 0. With it free, the reset bypass mux joins the reset
# pins to the AHB read data, and those paths, bounded by the crossing bound
# against a 1 ns output budget, showed -475 ps that no repair can mend (run09).
# In shift mode they meet the 5 ns bound.
set_case_analysis 0 [get_ports test_mode]

set core_period 889
set fab_period 2000

source constraints/mvv_common.sdc

# As in the functional constraints: the hop from the fabric registers into
# the core's scan inputs is bounded by the crossing bound without a hold
# check; the scan shift constraints time it in full.
set core_scan_inputs {}
foreach pin [all_registers -clock core_clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} { lappend core_scan_inputs $pin }
}
if {[llength $core_scan_inputs]} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $core_scan_inputs
  set_false_path -hold -from [get_clocks fab_clk] -to $core_scan_inputs
}
