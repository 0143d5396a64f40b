# mvv functional mode

set core_period 889
set fab_period 2000

# Scan stays off in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mvv_common.sdc

# The scan chain that holds the fabric registers passes into the core domain
# through a lockup latch. Scan never shifts here, but OpenSTA times SI
# whatever scan_en is, so that hop would be timed between asynchronous
# clocks. It gets the crossing bound and no hold check; shift mode times it
# in full. SI exists once the scan flops are in, hence the test.
set core_scan_inputs {}
foreach pin [all_registers -clock core_clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} { lappend core_scan_inputs $pin }
}
if {[llength $core_scan_inputs]} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $core_scan_inputs
  set_false_path -hold -from [get_clocks fab_clk] -to $core_scan_inputs
}
