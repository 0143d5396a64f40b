# mvv constraints for the flow: the functional clocks, with scan_en and
# test_mode left free
#
# Sign-off holds scan_en and test_mode by case analysis in each mode (the
# functional and the scan shift constraints). The flow leaves them free, so
# that the scan enable net gets its buffer tree from repair_design and the
# shift paths (SI pins) get hold repair with the functional ones. scan_en and
# test_mode have no input delay: their paths are not timed for setup here,
# since shift runs at the tester's 200 MHz (scan shift constraints).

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
