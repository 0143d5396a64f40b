# mvv constraints shared by both modes, in ps and fF

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 60 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty views are typical only, so the macros get 10% either way.
# Their setup and hold checks grow by 10% too, since -cell_delay leaves
# timing checks alone.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Port groups
set surface_inputs [get_ports {sp_data[*] sp_hdr[*] sp_sof sp_valid vp_ready}]
set surface_outputs [get_ports {vp_data[*] vp_valid sp_ready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# Drivers and loads
# The hand-off timing views are written without drivers, because
# write_timing_model would count the driver into every arc.
if {![info exists ::mvv_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $surface_outputs
set_load 10 $ahb_outputs
set_load 5 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Resets
set resets [get_ports {core_rst_n ahb_hresetn}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports ahb_hresetn]

# Surface port and vector port
set_input_delay {*}$core_outside -max 356 $surface_inputs
set_input_delay {*}$core_outside -min 0 $surface_inputs
set_output_delay {*}$core_outside -max 400 $surface_outputs
set_output_delay {*}$core_outside -min 0 $surface_outputs

# AHB-Lite
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan ports, a fifth of the period each way. Chain 0 starts with the fabric
# registers, every other chain in the core, and every chain ends in the core.
set_input_delay {*}$fab_outside -max [expr {0.2 * $fab_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Crossings between core_clk and fab_clk
set crossing_bound [expr {min($core_period, $fab_period)}]
set sync_first_stages [get_pins -hierarchical {*/stage_q*/D}]
set config_sources [get_pins -hierarchical {*/transfer_q*/CLK}]

# Every crossing ends on the first stage of a two-flop synchronizer (stage_q
# in mvv_sync and mvv_reset_sync). The clocks are asynchronous, so setup
# against either clock means nothing there. We bound wire and logic delay by
# the shorter period instead and skip hold, which the synchronizer tolerates.
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_first_stages
set_false_path -hold -to $sync_first_stages

# The configuration word crosses as held data: the core takes transfer_q only
# while the synchronized request is high, at least two core cycles after
# transfer_q last changed. It gets the same bound, and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from $config_sources -to [get_clocks core_clk]
set_false_path -hold -from $config_sources -to [get_clocks core_clk]

# The resets arrive asynchronously and reach only their synchronizers, except
# through the scan-mode bypass. Their paths get the same bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
