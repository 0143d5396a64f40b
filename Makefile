# mvv: bench, flow and sign-off
#
# Each flow stage keeps its database in $(FLOW_RESULTS). A stage runs again
# when the content of its inputs changes (scripts/stage.py), and every later
# stage then follows.

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mvv/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/mvv/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
STAGE = python3 scripts/stage.py
SIGNOFF_THREADS ?= 8

SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) $(wildcard constraints/*.sdc) flow/config.mk flow/scan_swap.tcl
FLOORPLAN_INPUTS = flow/margins.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_north.csv flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/scan_stitch.tcl
CTS_INPUTS = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_leaves.tcl flow/cts_balance.tcl flow/cts_ports.tcl flow/scan_reorder.tcl flow/hold_ports.tcl
ROUTE_INPUTS = flow/fastroute.tcl flow/grt_post.tcl
FINISH_INPUTS = flow/final_pre.tcl
ECO_INPUTS = flow/eco.tcl flow/hold_ports.tcl
RECONNECT_INPUTS = flow/reconnect.tcl flow/reconnect_route.py flow/macro_pins.tcl
ECO_RESULTS = $(FLOW_WORK)/results/asap7/mvv/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/mvv/eco
DROP_INPUTS = flow/drop_move.py eco/route_nets.py eco/check_routes.tcl flow/reconnect_route.py flow/reconnect.tcl
DROP_RESULTS = $(FLOW_WORK)/results/asap7/mvv/drop
DROP_LOGS = $(FLOW_WORK)/logs/asap7/mvv/drop

# The database that is signed off and handed over: the drop stage's (drop),
# the ECO stage's (eco) or the flow's own (base)
FINAL_VARIANT ?= drop
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/mvv/$(FINAL_VARIANT)
FINAL_STAGE = $(if $(filter drop,$(FINAL_VARIANT)),drop,$(if $(filter eco,$(FINAL_VARIANT)),reconnect,finish))
# The global route that the final database's wires come from (the drop stage
# routes two nets again in detail)
FINAL_GRT = $(if $(filter base,$(FINAL_VARIANT)),$(FLOW_RESULTS)/5_1_grt.odb,$(ECO_RESULTS)/6_0_eco_grt.odb)
CHAIN_REPORT = $(FLOW_WORK)/reports/asap7/mvv/base/scan_chains.txt

.PHONY: test model-test bench-check flow-check synth floorplan place cts route finish eco reconnect drop \
        eco-swap check-floorplan early congestion own-checks layout-image final-image routed-image views \
        check-views signoff flow-clean

# The README's test command, which CI runs
test: model-test bench-check flow-check

model-test:
	python3 -m pytest -q model

bench-check:
	signoff run signoff/mvv.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/ci

flow-check: place check-floorplan early

# Synthesis, then the scan flop swap on its database. The later stages call
# ORFS's do- targets, which rebuild one stage and ignore file dates.
synth:
	@if $(STAGE) check synth $(FLOW_RESULTS) $(SYNTH_INPUTS); then echo "synth is up to date"; else \
	  $(ORFS) synth && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap && \
	  $(STAGE) write synth $(FLOW_RESULTS) $(SYNTH_INPUTS); fi

floorplan: synth
	@if $(STAGE) check floorplan $(FLOW_RESULTS) $(FLOORPLAN_INPUTS); then echo "floorplan is up to date"; else \
	  $(ORFS) do-floorplan && $(STAGE) write floorplan $(FLOW_RESULTS) $(FLOORPLAN_INPUTS); fi

place: floorplan
	@if $(STAGE) check place $(FLOW_RESULTS) $(PLACE_INPUTS); then echo "place is up to date"; else \
	  $(ORFS) do-place && $(STAGE) write place $(FLOW_RESULTS) $(PLACE_INPUTS); fi

cts: place
	@if $(STAGE) check cts $(FLOW_RESULTS) $(CTS_INPUTS); then echo "cts is up to date"; else \
	  $(ORFS) do-cts && $(STAGE) write cts $(FLOW_RESULTS) $(CTS_INPUTS); fi

route: cts
	@if $(STAGE) check route $(FLOW_RESULTS) $(ROUTE_INPUTS); then echo "route is up to date"; else \
	  $(ORFS) do-route && $(STAGE) write route $(FLOW_RESULTS) $(ROUTE_INPUTS); fi

finish: route
	@if $(STAGE) check finish $(FLOW_RESULTS) $(FINISH_INPUTS); then echo "finish is up to date"; else \
	  $(ORFS) do-finish && $(ORFS) do-gds && $(STAGE) write finish $(FLOW_RESULTS) $(FINISH_INPUTS); fi

# ECO on the routed database, written as the eco flow variant: its own final
# report and GDS follow
eco: finish
	@if $(STAGE) check eco $(FLOW_RESULTS) $(ECO_INPUTS); then echo "eco is up to date"; else \
	  mkdir -p $(ECO_RESULTS) && \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco.sdc && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  $(STAGE) write eco $(FLOW_RESULTS) $(ECO_INPUTS); fi

# Nets that the router left short of a macro pin, routed again with their
# neighbours in a scratch session that holds every other wire
# (flow/reconnect_route.py), and put into the ECO's routed database (kept as
# 6_1_routed.odb, so that this stage can run again alone); its final report and
# GDS follow. Fails while a pin is missed.
reconnect: eco
	@if $(STAGE) check reconnect $(FLOW_RESULTS) $(RECONNECT_INPUTS); then echo "reconnect is up to date"; else \
	  if [ ! -f $(ECO_RESULTS)/6_1_routed.odb ]; then cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_routed.odb; fi && \
	  mkdir -p $(ECO_LOGS) && \
	  { openroad -python -no_init -exit flow/reconnect_route.py $(ECO_RESULTS)/6_1_routed.odb \
	      $(ECO_RESULTS)/6_1_reconnect.def $(FLOW_THREADS) > $(ECO_LOGS)/6_1_reconnect_route.log 2>&1 || \
	    { tail -20 $(ECO_LOGS)/6_1_reconnect_route.log; exit 1; }; } && \
	  grep '^reconnect:' $(ECO_LOGS)/6_1_reconnect_route.log && \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/reconnect.tcl RUN_LOG_NAME_STEM=6_1_reconnect && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  $(STAGE) write reconnect $(FLOW_RESULTS) $(RECONNECT_INPUTS); fi

# Static drop repair on the reconnect stage's database: flow/drop_move.py
# moves one clock buffer to a lighter rail with every other cell locked,
# eco/route_nets.py routes its nets with every other wire held, and
# flow/reconnect.tcl reads that routing in, in the flow variant drop
drop: reconnect
	@if $(STAGE) check drop $(FLOW_RESULTS) $(DROP_INPUTS); then echo "drop is up to date"; else \
	  rm -rf $(DROP_RESULTS) $(DROP_LOGS) && mkdir -p $(DROP_RESULTS) $(DROP_LOGS) && \
	  openroad -python -no_init -exit flow/drop_move.py $(ECO_RESULTS)/6_final.odb $(DROP_RESULTS)/6_1_routed.odb \
	    $(DROP_RESULTS)/6_1_drop_nets.txt $(FLOW_THREADS) > $(DROP_LOGS)/6_1_drop_move.log 2>&1 && \
	  grep '^drop:' $(DROP_LOGS)/6_1_drop_move.log && \
	  { openroad -python -no_init -exit eco/route_nets.py $(DROP_RESULTS)/6_1_routed.odb $(DROP_RESULTS)/6_1_drop_nets.txt \
	      $(DROP_RESULTS)/6_1_reconnect.def $(FLOW_THREADS) > $(DROP_LOGS)/6_1_drop_route.log 2>&1 || \
	    { tail -20 $(DROP_LOGS)/6_1_drop_route.log; exit 1; }; } && \
	  grep '^route_nets:' $(DROP_LOGS)/6_1_drop_route.log && \
	  cp $(ECO_RESULTS)/6_final.sdc $(DROP_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO_RESULTS)/6_final.sdc $(DROP_RESULTS)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=drop run RUN_SCRIPT=$(CURDIR)/flow/reconnect.tcl RUN_LOG_NAME_STEM=6_1_reconnect && \
	  $(ORFS) FLOW_VARIANT=drop do-6_report do-gds && \
	  $(STAGE) write drop $(FLOW_RESULTS) $(DROP_INPUTS); fi

# Threshold swaps on the ECO's routed database, then its final report and GDS
# again. Kept apart from the ECO stage after run10, where the swapped database
# was written after extraction and its GDS lacked 9 M2 wires.
eco-swap:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_1_eco_swap && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds

flow/pins_north.csv: scripts/make_pinlist.py
	python3 scripts/make_pinlist.py $@

# Floorplan and scan targets on the placed database
check-floorplan:
	openroad -python -no_init -exit scripts/check_floorplan.py \
	  --odb $(FLOW_RESULTS)/3_place.odb --config flow/config.mk --pins flow/pins_north.csv

# Constraints and taps of the placed database
early:
	signoff run signoff/mvv.toml --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

# Requirement 6 on the global route
congestion:
	openroad -python -no_init -exit scripts/congestion.py --odb $(FLOW_RESULTS)/5_1_grt.odb

# Placement picture, cells coloured by unit
FLOW_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_*.lef \
                       $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_*.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

layout-image:
	$(ORFS) 3_place.odb.def
	klayout -zz -r scripts/layout_image.py -rd placed=$(FLOW_RESULTS)/3_place.odb.def \
	  -rd image=$(FLOW_WORK)/place.png -rd lefs="$(FLOW_LEFS)"

# Picture of the final database, cells coloured by unit and macros named
final-image:
	klayout -zz -r scripts/layout_image.py -rd placed=$(FINAL_RESULTS)/6_final.def \
	  -rd image=$(FLOW_WORK)/final.png -rd lefs="$(FLOW_LEFS)" -rd pixels=1000

routed-image:
	klayout -zz -r scripts/routed_image.py -rd gds=$(FINAL_RESULTS)/6_final.gds \
	  -rd image=$(FLOW_WORK)/routed.png -rd width=800

flow-clean:
	rm -rf $(FLOW_WORK)

# Our own checks of the targets that signoff does not measure, and the port report
own-checks:
	@failed=0; \
	openroad -python -no_init -exit scripts/congestion.py --odb $(FINAL_GRT) || failed=1; \
	openroad -no_init -exit -db $(FINAL_RESULTS)/6_final.odb scripts/check_pins.tcl || failed=1; \
	openroad -python -no_init -exit scripts/check_vt.py --odb $(FINAL_RESULTS)/6_final.odb --max-utilization 52 || failed=1; \
	MVV_ODB=$(FINAL_RESULTS)/6_final.odb MVV_SDC=constraints/mvv_func.sdc MVV_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  MVV_CORNER=slow MVV_MAX_SKEW_PS="core_clk 75 fab_clk 50" MVV_MAX_INSERTION_PS="core_clk 500 fab_clk 300" \
	  openroad -no_init -exit scripts/check_clock.tcl || failed=1; \
	MVV_ODB=$(FINAL_RESULTS)/6_final.odb MVV_SDC=constraints/mvv_func.sdc MVV_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  MVV_CORNER=fast MVV_MAX_SKEW_PS="core_clk 60 fab_clk 40" MVV_MAX_INSERTION_PS="core_clk 300 fab_clk 180" \
	  openroad -no_init -exit scripts/check_clock.tcl || failed=1; \
	MVV_ODB=$(FINAL_RESULTS)/6_final.odb MVV_SDC=constraints/mvv_func.sdc MVV_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  MVV_CORNER=slow openroad -no_init -exit scripts/port_paths.tcl || failed=1; \
	MVV_ODB=$(FINAL_RESULTS)/6_final.odb MVV_SDC=constraints/mvv_func.sdc MVV_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  MVV_CORNER=fast openroad -no_init -exit scripts/port_paths.tcl || failed=1; \
	scripts/scan_shift_sim.sh --report $(CHAIN_REPORT) $(FINAL_RESULTS)/6_final.odb || failed=1; \
	python3 scripts/xprop_sim.py || failed=1; \
	if [ $$failed -ne 0 ]; then echo "OWN CHECKS FAILED"; exit 1; fi; echo "OWN CHECKS PASSED"

# Everything from a clean checkout to GDS, the views, the sign-off run and our checks
signoff: $(FINAL_STAGE) views
	signoff run signoff/mvv.toml -D variant=$(FINAL_VARIANT) -j $(SIGNOFF_THREADS) --out build/signoff/mvv; \
	  verdict=$$?; $(MAKE) own-checks; checks=$$?; exit $$((verdict || checks))

# Hand-off views from the final database: GDS, LEF, Liberty at each sign-off
# corner, netlists, SPEF, stand-alone SDC of each mode and the pin list. Each
# timing model is written in a session of its own, from the stand-alone SDC.
VIEWS = build/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_SETTINGS = MVV_RESULTS=$(FINAL_RESULTS) MVV_VIEWS=$(VIEWS)

views: $(FINAL_STAGE)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/mvv.gds
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/mvv.spef
	$(VIEW_SETTINGS) openroad -no_init -exit scripts/write_abstract.tcl
	for mode in $(VIEW_MODES); do \
	  MVV_MODE=$$mode $(VIEW_SETTINGS) openroad -no_init -exit scripts/write_view_sdc.tcl || exit 1; done
	for corner in $(VIEW_CORNERS); do \
	  MVV_CORNER=$$corner $(VIEW_SETTINGS) openroad -no_init -exit scripts/write_views.tcl || exit 1; done

# Every view read back once by the tool that takes it, against the database
check-views:
	python3 scripts/check_views.py --views $(VIEWS) --odb $(FINAL_RESULTS)/6_final.odb
