# After global route and its repair

source $::env(MVV_FLOW_DIR)/hold_ports.tcl
mvv_hold_port_nets 0

# Hold margin behind long balance nets, taken back (flow/fastroute.tcl)
foreach pin $::mvv_long_balance_pins {
  unset_clock_uncertainty -hold [get_pins $pin]
}
