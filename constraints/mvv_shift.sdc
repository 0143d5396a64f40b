# mvv scan shift mode

# Both clocks come from the tester at 200 MHz
set core_period 5000
set fab_period 5000

# Shift holds the reset bypass and the scan muxes on for the whole mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/mvv_common.sdc
