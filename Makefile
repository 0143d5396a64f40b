# Physical flow
#
# Each stage keeps its database in $(FLOW_WORK)/results, so a later stage
# restarts from the last one built.

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mvv/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts route finish flow-clean check-floorplan layout-image early

# Synthesis, then the scan flop swap on its database
$(FLOW_RESULTS)/1_synth.scan: $(wildcard rtl/*.sv) flow/config.mk flow/scan_swap.tcl \
                              $(wildcard constraints/*.sdc)
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	touch $@

synth: $(FLOW_RESULTS)/1_synth.scan

floorplan place cts route finish: $(FLOW_RESULTS)/1_synth.scan flow/pins_north.csv
	$(ORFS) $@

flow/pins_north.csv: scripts/make_pinlist.py
	python3 scripts/make_pinlist.py $@

# Floorplan and scan targets on the placed database
check-floorplan:
	openroad -python -no_init -exit scripts/check_floorplan.py \
	  --odb $(FLOW_RESULTS)/3_place.odb --config flow/config.mk --pins flow/pins_north.csv

# Constraints and taps on the placed database
early:
	signoff run signoff/mvv.toml --early $(FLOW_RESULTS)/3_place.odb

# Placement picture, cells coloured by unit
FLOW_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_*.lef \
                       $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_*.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

layout-image: $(FLOW_RESULTS)/3_place.odb scripts/layout_image.py
	$(ORFS) 3_place.odb.def
	klayout -zz -r scripts/layout_image.py -rd placed=$(FLOW_RESULTS)/3_place.odb.def \
	  -rd image=$(FLOW_WORK)/place.png -rd lefs="$(FLOW_LEFS)"

flow-clean:
	rm -rf $(FLOW_WORK)
