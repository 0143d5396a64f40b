# ORFS configuration of the mvv block

export DESIGN_NAME = mvv
export PLATFORM = asap7

MVV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export MVV_FLOW_DIR = $(MVV_ROOT)/flow

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(MVV_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(MVV_ROOT)/constraints/mvv_flow.sdc
export MVV_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# The stock adder map (FAx1, HAxp5) and the generic ABC pass inside Yosys's
# synth give slow arithmetic at this clock; the flow's own ABC run still maps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export NUM_CORES ?= 8

# Flops map to LVT plain flops only, which the scan swap turns into SDFH
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The port driver of the specification is an RVT buffer. Its Liberty is read
# for set_driving_cell only; the dont-use list that the Makefile passes keeps
# RVT cells out of the netlist.
MVV_DRIVER_LIB_SLOW = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
MVV_DRIVER_LIB_FAST = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Both corners in every session
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MVV_DRIVER_LIB_SLOW) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MVV_DRIVER_LIB_FAST) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is derived from 46% and 1.6:1 on the cells and macros of the
# release 1.2 netlist at the floorplan (doc/plan.rst, Floorplan): 548 rows of
# 0.270 um and 4,384 sites of 0.054 um, and it stays fixed for the top level
export MVV_TARGET_UTILIZATION = 0.46
export MVV_ASPECT_RATIO = 1.6
export MVV_CORE_WIDTH = 236.736
export MVV_CORE_HEIGHT = 147.960
export MVV_CORE_MARGIN = 2.16
export MVV_PIN_LIST = $(MVV_FLOW_DIR)/pins_north.csv
export MVV_PIN_LAYER = M5
export PRE_FLOORPLAN_TCL = $(MVV_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MVV_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MVV_FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(MVV_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(MVV_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MVV_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(MVV_FLOW_DIR)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(MVV_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(MVV_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
include $(MVV_FLOW_DIR)/cts.mk
include $(MVV_FLOW_DIR)/margins.mk

# ASAP7 has no antenna rules and no diode cell, and repair_antennas then ran
# for over 15 minutes in run03's global route without a result to act on.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Global route resources, per layer
export PRE_GLOBAL_ROUTE_TCL = $(MVV_FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(MVV_FLOW_DIR)/grt_post.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final database: strap resistance and net names
export PRE_FINAL_REPORT_TCL = $(MVV_FLOW_DIR)/final_pre.tcl
