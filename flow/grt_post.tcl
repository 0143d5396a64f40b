# After global route and its repair

source $::env(MVV_FLOW_DIR)/hold_ports.tcl
mvv_hold_port_nets 0
