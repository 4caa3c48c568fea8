SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# the partition's detailed route is stamped with its thread count, since the router repeats exactly only at one
# count; a top run may use another count without routing the partition again
BANK_CORES ?= $(NUM_CORES)
BUILD := build
B := $(BUILD)/ctx_bank
T := $(BUILD)/ctx_cache
export FLOW_HOME
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit
OPENROAD_BANK := openroad -threads $(BANK_CORES) -no_init -exit
OPENROAD_GUI := xvfb-run -a openroad -gui -threads $(NUM_CORES) -no_init
OPENROAD_PYTHON := openroad -python -no_init -exit
PYTHON ?= python3
comma := ,
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# trials of the top's swap stage, each of which times the whole top again (about 24 s on the layout of de7a974);
# empty for no bound. On the layout of f06ef3f the setup misses left after the timing ECO were 11 endpoints of two
# bus paths with up to eight repeaters each, most of them of the slowest flavour.
TOP_ECO_TRIALS ?= 60

# the victim-buffer depth is the RTL's own unless given here
VB_DEPTH ?=

# a stage's log, and its end when it fails
run = $(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed: see $(2)"; exit 1; }

# each stage reruns when the hash of its inputs changes, whatever the files' dates
stamp = mkdir -p $(@D)/logs $(@D)/reports && flow/scripts/stamp.sh $@ $(filter-out FORCE,$^)

.PHONY: all bank top model ci-flow signoff check-floorplan check-floorplan-faults clean-flow FORCE
.PHONY: ctx_bank-synth ctx_bank-floorplan ctx_bank-scan ctx_bank-pdn ctx_bank-global_place ctx_bank-detail_place
.PHONY: ctx_bank-reports ctx_bank-abstract ctx_bank-cts ctx_bank-global_route ctx_bank-route ctx_bank-final
.PHONY: ctx_cache-synth ctx_cache-floorplan ctx_cache-scan ctx_cache-pdn ctx_cache-global_place
.PHONY: ctx_cache-detail_place ctx_cache-reports check-floorplan-top
.PHONY: ctx_cache-cts ctx_cache-global_route ctx_cache-route ctx_cache-final

all: bank top

bank: ctx_bank-reports ctx_bank-final ctx_bank-abstract check-floorplan

top: ctx_cache-reports ctx_cache-final

model:
	test -f murphi/Makefile || { echo "model: murphi/Makefile is missing"; exit 1; }
	$(MAKE) -C murphi model

# partition

bank_rtl := rtl/ctx_pkg.sv rtl/ctx_bank_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/ctx_bank*.sv)) \
  rtl/ctx_sram_256x128.sv rtl/ctx_sram_64x28.sv rtl/ctx_clock_gate.sv
bank_settings := flow/ctx_bank/settings.tcl flow/scripts/load.tcl
bank_views_sdc := constraints/ctx_bank_views.sdc constraints/ctx_bank_func.sdc
bank_flow_sdc := constraints/ctx_bank_flow.sdc constraints/ctx_bank_func.sdc
bank_route_settings := $(bank_settings) flow/ctx_bank/route_settings.tcl
bank_orfs := $(B)/orfs/results/asap7/ctx_bank/base

ctx_bank-synth: $(B)/synth.v
ctx_bank-floorplan: $(B)/floorplan.odb
ctx_bank-scan: $(B)/scan.odb
ctx_bank-pdn: $(B)/pdn.odb
ctx_bank-global_place: $(B)/global_place.odb
ctx_bank-detail_place: $(B)/detail_place.odb
ctx_bank-cts: $(B)/cts.odb
ctx_bank-global_route: $(B)/global_route.odb
ctx_bank-route: $(B)/route.odb
ctx_bank-final: $(B)/final.odb $(B)/final.gds
ctx_bank-reports: $(B)/reports/timing_func.txt $(B)/reports/timing_shift.txt $(B)/reports/placement.txt
ctx_bank-abstract: $(B)/abstract/ctx_bank.lef $(B)/abstract/ctx_bank_SS.lib $(B)/abstract/ctx_bank_TT.lib \
  $(B)/abstract/ctx_bank_FF.lib

$(B)/synth.hash: $(bank_rtl) flow/ctx_bank/config.mk flow/scripts/synth_counts.py FORCE
	@$(stamp) DONT_USE_CELLS="$(DONT_USE_CELLS)"
$(B)/synth.v: $(B)/synth.hash
	rm -rf $(B)/orfs
	$(call run,$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ctx_bank/config.mk \
	  PROJECT_DIR=$(CURDIR) WORK_HOME=$(CURDIR)/$(B)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(CURDIR)/$(bank_orfs)/1_2_yosys.v,$(B)/logs/synth.log)
	python3 flow/scripts/synth_counts.py $(B)/orfs/reports/asap7/ctx_bank/base/synth_stat.txt $(B)/reports/synth_counts.txt
	cp $(bank_orfs)/1_2_yosys.v $@

$(B)/floorplan.hash: $(B)/synth.v $(bank_settings) flow/scripts/lefs.tcl flow/scripts/floorplan_bank.tcl \
  flow/scripts/macros_bank.tcl flow/scripts/io_bank.tcl FORCE
	@$(stamp)
$(B)/floorplan.odb: $(B)/floorplan.hash
	$(call run,LEVEL=ctx_bank NETLIST=$(B)/synth.v OUT_DB=$@ $(OPENROAD) flow/scripts/floorplan_bank.tcl,$(B)/logs/floorplan.log)

$(B)/scan.hash: $(B)/floorplan.odb flow/ctx_bank/settings.tcl flow/scripts/scan_swap.tcl FORCE
	@$(stamp)
$(B)/scan.odb: $(B)/scan.hash
	$(call run,LEVEL=ctx_bank IN_DB=$(B)/floorplan.odb OUT_DB=$@ $(OPENROAD) flow/scripts/scan_swap.tcl,$(B)/logs/scan.log)

$(B)/pdn.hash: $(B)/scan.odb flow/ctx_bank/settings.tcl flow/scripts/pdn_bank.tcl FORCE
	@$(stamp)
$(B)/pdn.odb: $(B)/pdn.hash
	$(call run,LEVEL=ctx_bank IN_DB=$(B)/scan.odb OUT_DB=$@ $(OPENROAD) flow/scripts/pdn_bank.tcl,$(B)/logs/pdn.log)

$(B)/global_place.hash: $(B)/pdn.odb $(bank_settings) $(bank_flow_sdc) flow/scripts/global_place.tcl \
  flow/scripts/scan_stitch_bank.tcl flow/scripts/flow_checks.tcl FORCE
	@$(stamp)
$(B)/global_place.odb: $(B)/global_place.hash
	$(call run,LEVEL=ctx_bank IN_DB=$(B)/pdn.odb OUT_DB=$@ SDC=constraints/ctx_bank_flow.sdc \
	  SCAN_CHAINS=$(B)/scan_chains.txt $(OPENROAD) flow/scripts/global_place.tcl,$(B)/logs/global_place.log)

$(B)/detail_place.hash: $(B)/global_place.odb $(bank_settings) $(bank_flow_sdc) flow/scripts/detail_place.tcl \
  flow/scripts/flow_checks.tcl FORCE
	@$(stamp)
$(B)/detail_place.odb: $(B)/detail_place.hash
	$(call run,LEVEL=ctx_bank IN_DB=$(B)/global_place.odb OUT_DB=$@ SDC=constraints/ctx_bank_flow.sdc \
	  $(OPENROAD) flow/scripts/detail_place.tcl,$(B)/logs/detail_place.log)

$(B)/cts.hash: $(B)/detail_place.odb $(bank_route_settings) $(bank_flow_sdc) flow/scripts/load_corners.tcl \
  flow/scripts/cts.tcl flow/scripts/cts_tree_bank.tcl flow/scripts/cts_balance_bank.tcl \
  flow/scripts/cts_balance.tcl flow/scripts/flow_checks.tcl FORCE
	@$(stamp)
$(B)/cts.odb: $(B)/cts.hash
	$(call run,LEVEL=ctx_bank IN_DB=$(B)/detail_place.odb OUT_DB=$@ SDC=constraints/ctx_bank_flow.sdc \
	  $(OPENROAD) flow/scripts/cts.tcl,$(B)/logs/cts.log)

$(B)/global_route.hash: $(B)/cts.odb $(bank_route_settings) $(bank_flow_sdc) flow/scripts/load_corners.tcl \
  flow/scripts/global_route.tcl flow/scripts/pins_off_corners.tcl FORCE
	@$(stamp)
$(B)/global_route.odb: $(B)/global_route.hash
	$(call run,LEVEL=ctx_bank IN_DB=$(B)/cts.odb OUT_DB=$@ SDC=constraints/ctx_bank_flow.sdc \
	  REPORT_DIR=$(B)/reports $(OPENROAD) flow/scripts/global_route.tcl,$(B)/logs/global_route.log)

$(B)/route.hash: $(B)/global_route.odb $(bank_route_settings) flow/scripts/detail_route.tcl FORCE
	@$(stamp) NUM_CORES=$(BANK_CORES)
$(B)/route.odb: $(B)/route.hash
	$(call run,LEVEL=ctx_bank IN_DB=$(B)/global_route.odb OUT_DB=$@ REPORT_DIR=$(B)/reports \
	  $(OPENROAD_BANK) flow/scripts/detail_route.tcl,$(B)/logs/route.log)

# the ECO stage: threshold-voltage swaps for the last misses, on the routed layout's extraction
$(B)/reports/route.spef: $(B)/route.odb flow/scripts/extract.tcl flow/scripts/rename_nets.tcl
	$(call run,LEVEL=ctx_bank IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/extract.tcl,$(B)/logs/extract.log)
# the routing ECO: nets over its slew limit split over two buffers and routed again
$(B)/eco_route.odb: $(B)/route.odb $(B)/reports/route.spef flow/scripts/eco_route.tcl flow/scripts/load_corners.tcl \
  $(bank_route_settings) \
  $(bank_flow_sdc)
	$(call run,LEVEL=ctx_bank IN_DB=$< SPEF=$(B)/reports/route.spef OUT_DB=$@ SDC=constraints/ctx_bank_flow.sdc \
	  REPORT_DIR=$(B)/reports $(OPENROAD_BANK) flow/scripts/eco_route.tcl,$(B)/logs/eco_route.log)
$(B)/reports/eco_route.spef: $(B)/eco_route.odb flow/scripts/extract.tcl flow/scripts/rename_nets.tcl
	$(call run,LEVEL=ctx_bank IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/extract.tcl,$(B)/logs/extract_eco_route.log)
$(B)/eco_swaps.txt: $(B)/eco_route.odb $(B)/reports/eco_route.spef flow/scripts/eco.tcl flow/scripts/load_corners.tcl \
  $(bank_route_settings) \
  $(bank_flow_sdc)
	$(call run,LEVEL=ctx_bank IN_DB=$< SPEF=$(B)/reports/eco_route.spef OUT=$@ SDC=constraints/ctx_bank_flow.sdc \
	  $(OPENROAD) flow/scripts/eco.tcl,$(B)/logs/eco.log)

$(B)/final.odb: $(B)/eco_route.odb $(B)/eco_swaps.txt flow/scripts/final.tcl flow/scripts/rename_nets.tcl flow/scripts/load_corners.tcl \
  $(bank_route_settings) $(bank_flow_sdc)
	$(call run,LEVEL=ctx_bank IN_DB=$< OUT_DB=$@ SDC=constraints/ctx_bank_flow.sdc REPORT_DIR=$(B)/reports \
	  ECO_SWAPS=$(B)/eco_swaps.txt $(OPENROAD) flow/scripts/final.tcl,$(B)/logs/final.log)
$(B)/final.def $(B)/final.v $(B)/final.spef: $(B)/final.odb

# on the database too: make does not look again at the DEF, which has no recipe of its own, after the final stage
$(B)/final.gds: $(B)/final.odb $(B)/final.def flow/scripts/gds.sh
	$(call run,flow/scripts/gds.sh ctx_bank $(B)/final.def $@ \
	  "$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef" "",\
	  $(B)/logs/gds.log)

$(B)/reports/timing_%.txt: $(B)/detail_place.odb constraints/ctx_bank_%.sdc flow/scripts/report_timing.tcl
	$(call run,LEVEL=ctx_bank IN_DB=$< SDC=constraints/ctx_bank_$*.sdc MODE=$* REPORT=$@ \
	  $(OPENROAD) flow/scripts/report_timing.tcl,$(B)/logs/report_$*.log)

$(B)/reports/placement.txt: $(B)/detail_place.odb flow/scripts/report_place.tcl constraints/ctx_bank_func.sdc
	$(call run,LEVEL=ctx_bank IN_DB=$< REPORT_DIR=$(CURDIR)/$(B)/reports SDC=constraints/ctx_bank_func.sdc \
	  $(OPENROAD_GUI) flow/scripts/report_place.tcl -exit,$(B)/logs/report_place.log)

# views of the partition after its global route, on which the top is placed while the partition is routed
$(B)/early/ctx_bank.lef: $(B)/global_route.odb flow/scripts/abstract.tcl $(bank_views_sdc)
	mkdir -p $(@D)
	$(call run,LEVEL=ctx_bank IN_DB=$< CORNER=SS VIEW=lef OUT=$@ SDC=constraints/ctx_bank_views.sdc \
	  $(OPENROAD) flow/scripts/abstract.tcl,$(B)/logs/early_lef.log)
$(B)/early/ctx_bank_SS.lib: $(B)/global_route.odb flow/scripts/abstract.tcl $(bank_views_sdc)
	mkdir -p $(@D)
	$(call run,LEVEL=ctx_bank IN_DB=$< CORNER=SS VIEW=lib OUT=$@ SDC=constraints/ctx_bank_views.sdc \
	  $(OPENROAD) flow/scripts/abstract.tcl,$(B)/logs/early_SS.log)

# timing views of the routed partition, one corner a session
$(B)/abstract/ctx_bank.lef: $(B)/final.odb flow/scripts/abstract.tcl $(bank_views_sdc)
	mkdir -p $(@D)
	$(call run,LEVEL=ctx_bank IN_DB=$< CORNER=SS VIEW=lef OUT=$@ SDC=constraints/ctx_bank_views.sdc \
	  $(OPENROAD) flow/scripts/abstract.tcl,$(B)/logs/abstract_lef.log)
$(B)/abstract/ctx_bank_%.lib: $(B)/final.odb flow/scripts/abstract.tcl $(bank_views_sdc)
	mkdir -p $(@D)
	$(call run,LEVEL=ctx_bank IN_DB=$< CORNER=$* VIEW=lib OUT=$@ SDC=constraints/ctx_bank_views.sdc \
	  $(OPENROAD) flow/scripts/abstract.tcl,$(B)/logs/abstract_$*.log)

# the partition's mean clock insertion at the slow corner, which the top's tree allows for
$(B)/reports/clock_insertion.txt: $(B)/final.odb flow/scripts/clock_insertion.tcl $(bank_views_sdc)
	$(call run,LEVEL=ctx_bank IN_DB=$< CORNER=SS OUT=$@ SDC=constraints/ctx_bank_views.sdc \
	  $(OPENROAD) flow/scripts/clock_insertion.tcl,$(B)/logs/clock_insertion.log)

# the placed partition and the flow's settings against the floorplan and scan targets
check-floorplan: $(B)/detail_place.odb scripts/check_floorplan.py flow/ctx_bank/settings.tcl
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level ctx_bank --db $(B)/detail_place.odb \
	  --settings flow/ctx_bank/settings.tcl --chains $(B)/reports/scan_chains_checked.txt

# the same check on the committed bad case, which must fail on each item that the case names
check-floorplan-faults: $(B)/detail_place.odb scripts/check_floorplan.py tests/cases/floorplan_faults/ctx_bank.json
	case=tests/cases/floorplan_faults/ctx_bank.json; \
	status=0; $(OPENROAD_PYTHON) scripts/check_floorplan.py --level ctx_bank --db $(B)/detail_place.odb \
	  --settings flow/ctx_bank/settings.tcl --case $$case > $(B)/reports/floorplan_faults.txt 2>&1 || status=$$?; \
	cat $(B)/reports/floorplan_faults.txt; \
	test $$status -eq 1 || { echo "check-floorplan-faults: the check did not fail as a check (status $$status)"; exit 1; }; \
	for item in $$(python3 -c "import json; print(' '.join(i.replace(' ', '_') for i in json.load(open('$$case'))['expect']))"); do \
	  grep -q "^FAIL $${item//_/ }:" $(B)/reports/floorplan_faults.txt || { echo "check-floorplan-faults: $${item//_/ } was not caught"; exit 1; }; \
	done; \
	echo "check-floorplan-faults: every fault of the case was caught"

# CI: the partition through placement, held to the flow checks and the floorplan targets
ci-flow: $(B)/detail_place.odb check-floorplan check-floorplan-faults

# top

top_rtl := rtl/ctx_pkg.sv rtl/ctx_bank_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/ctx_*.sv))
top_settings := flow/ctx_cache/settings.tcl flow/scripts/load.tcl
top_flow_sdc := constraints/ctx_cache_flow.sdc constraints/ctx_cache_func.sdc
top_route_settings := $(top_settings) flow/ctx_cache/route_settings.tcl
# The top is placed on views of the partition written after its global route, so that it can start while the
# partition is routed. Its tree, hold repair and routing time the routed partition's views, and the tree is
# balanced to the routed partition's insertion delay.
top_views := $(B)/early/ctx_bank.lef $(B)/early/ctx_bank_SS.lib
top_all_views := $(B)/abstract/ctx_bank.lef $(B)/abstract/ctx_bank_SS.lib $(B)/abstract/ctx_bank_FF.lib
top_tree_views := $(top_all_views) $(B)/reports/clock_insertion.txt
top_orfs := $(T)/orfs/results/asap7/ctx_cache/base

# the top's flow checks are reported without stopping the run: its SDC leaves the forwarded clock port
# reg_clk_out an unconstrained endpoint, which is for the constraints to settle
top_checks := FLOW_CHECKS=report

ctx_cache-synth: $(T)/synth.v
ctx_cache-floorplan: $(T)/floorplan.odb
ctx_cache-scan: $(T)/scan.odb
ctx_cache-pdn: $(T)/pdn.odb
ctx_cache-global_place: $(T)/global_place.odb
ctx_cache-detail_place: $(T)/detail_place.odb
ctx_cache-cts: $(T)/cts.odb
ctx_cache-global_route: $(T)/global_route.odb
ctx_cache-route: $(T)/route.odb
ctx_cache-final: $(T)/final.odb $(T)/final.gds
ctx_cache-reports: $(T)/reports/timing_func.txt $(T)/reports/timing_shift.txt $(T)/reports/placement.txt

$(T)/synth.hash: $(top_rtl) flow/ctx_cache/config.mk flow/scripts/synth_counts.py flow/scripts/block_instances.py FORCE
	@$(stamp) DONT_USE_CELLS="$(DONT_USE_CELLS)" VB_DEPTH="$(VB_DEPTH)"
$(T)/synth.v: $(T)/synth.hash
	rm -rf $(T)/orfs
	$(call run,$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ctx_cache/config.mk \
	  PROJECT_DIR=$(CURDIR) WORK_HOME=$(CURDIR)/$(T)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VB_DEPTH="$(VB_DEPTH)" $(CURDIR)/$(top_orfs)/1_2_yosys.v,$(T)/logs/synth.log)
	python3 flow/scripts/synth_counts.py $(T)/orfs/reports/asap7/ctx_cache/base/synth_stat.txt $(T)/reports/synth_counts.txt
	python3 flow/scripts/block_instances.py $(top_orfs)/1_2_yosys.v $@ ctx_bank

# the floorplan reads the partition's timing view only to link, so only its LEF counts in the hash
$(T)/floorplan.hash: $(T)/synth.v $(top_settings) $(B)/early/ctx_bank.lef flow/scripts/lefs.tcl \
  flow/scripts/floorplan_top.tcl flow/scripts/macros_top.tcl flow/scripts/io_top.tcl FORCE | $(B)/early/ctx_bank_SS.lib
	@$(stamp)
$(T)/floorplan.odb: $(T)/floorplan.hash
	$(call run,LEVEL=ctx_cache NETLIST=$(T)/synth.v OUT_DB=$@ $(OPENROAD) flow/scripts/floorplan_top.tcl,$(T)/logs/floorplan.log)

$(T)/scan.hash: $(T)/floorplan.odb flow/ctx_cache/settings.tcl flow/scripts/scan_swap.tcl FORCE
	@$(stamp)
$(T)/scan.odb: $(T)/scan.hash
	$(call run,LEVEL=ctx_cache IN_DB=$(T)/floorplan.odb OUT_DB=$@ $(OPENROAD) flow/scripts/scan_swap.tcl,$(T)/logs/scan.log)

$(T)/pdn.hash: $(T)/scan.odb flow/ctx_cache/settings.tcl flow/scripts/pdn_top.tcl FORCE
	@$(stamp)
$(T)/pdn.odb: $(T)/pdn.hash
	$(call run,LEVEL=ctx_cache IN_DB=$(T)/scan.odb OUT_DB=$@ $(OPENROAD) flow/scripts/pdn_top.tcl,$(T)/logs/pdn.log)

$(T)/global_place.hash: $(T)/pdn.odb $(top_settings) $(top_views) $(top_flow_sdc) flow/scripts/global_place.tcl \
  flow/scripts/scan_stitch_top.tcl flow/scripts/flow_checks.tcl FORCE
	@$(stamp)
$(T)/global_place.odb: $(T)/global_place.hash
	$(call run,LEVEL=ctx_cache $(top_checks) IN_DB=$(T)/pdn.odb OUT_DB=$@ SDC=constraints/ctx_cache_flow.sdc \
	  SCAN_CHAINS=$(T)/scan_chains.txt $(OPENROAD) flow/scripts/global_place.tcl,$(T)/logs/global_place.log)

$(T)/detail_place.hash: $(T)/global_place.odb $(top_settings) $(top_views) $(top_flow_sdc) \
  flow/ctx_cache/place_settings.tcl flow/scripts/detail_place.tcl flow/scripts/flow_checks.tcl FORCE
	@$(stamp)
$(T)/detail_place.odb: $(T)/detail_place.hash
	$(call run,LEVEL=ctx_cache $(top_checks) IN_DB=$(T)/global_place.odb OUT_DB=$@ SDC=constraints/ctx_cache_flow.sdc \
	  $(OPENROAD) flow/scripts/detail_place.tcl,$(T)/logs/detail_place.log)

$(T)/cts.hash: $(T)/detail_place.odb $(top_route_settings) $(top_tree_views) $(top_flow_sdc) \
  flow/scripts/load_corners.tcl flow/scripts/cts.tcl flow/scripts/cts_trunk_top.tcl flow/scripts/cts_balance_top.tcl \
  flow/scripts/cts_balance.tcl flow/scripts/flow_checks.tcl FORCE
	@$(stamp)
$(T)/cts.odb: $(T)/cts.hash
	$(call run,LEVEL=ctx_cache $(top_checks) IN_DB=$(T)/detail_place.odb OUT_DB=$@ SDC=constraints/ctx_cache_flow.sdc \
	  BANK_INSERTION=$(B)/reports/clock_insertion.txt $(OPENROAD) flow/scripts/cts.tcl,$(T)/logs/cts.log)

# hold repair with one corner a session, slow then fast, in the functional and the shift mode
$(T)/cts_hold.hash: $(T)/cts.odb $(top_route_settings) $(top_tree_views) $(top_flow_sdc) constraints/ctx_cache_shift.sdc \
  flow/scripts/load.tcl flow/scripts/hold_corner.tcl FORCE
	@$(stamp)
$(T)/cts_hold.odb: $(T)/cts_hold.hash
	$(call run,LEVEL=ctx_cache CORNER=SS MODE=func IN_DB=$(T)/cts.odb OUT_DB=$(T)/cts_hold_SS_func.odb \
	  SDC=constraints/ctx_cache_flow.sdc $(OPENROAD) flow/scripts/hold_corner.tcl,$(T)/logs/cts_hold_SS_func.log)
	$(call run,LEVEL=ctx_cache CORNER=SS MODE=shift IN_DB=$(T)/cts_hold_SS_func.odb OUT_DB=$(T)/cts_hold_SS_shift.odb \
	  SDC=constraints/ctx_cache_shift.sdc $(OPENROAD) flow/scripts/hold_corner.tcl,$(T)/logs/cts_hold_SS_shift.log)
	$(call run,LEVEL=ctx_cache CORNER=FF MODE=func IN_DB=$(T)/cts_hold_SS_shift.odb OUT_DB=$(T)/cts_hold_FF_func.odb \
	  SDC=constraints/ctx_cache_flow.sdc $(OPENROAD) flow/scripts/hold_corner.tcl,$(T)/logs/cts_hold_FF_func.log)
	$(call run,LEVEL=ctx_cache CORNER=FF MODE=shift IN_DB=$(T)/cts_hold_FF_func.odb OUT_DB=$@ \
	  SDC=constraints/ctx_cache_shift.sdc $(OPENROAD) flow/scripts/hold_corner.tcl,$(T)/logs/cts_hold_FF_shift.log)

# the top's instances of the partition take the routed partition's master, ahead of the top's routing
$(T)/cts_views.odb: $(T)/cts_hold.odb $(B)/abstract/ctx_bank.lef flow/scripts/block_views.tcl
	$(call run,IN_DB=$(T)/cts_hold.odb BLOCK=ctx_bank BLOCK_LEF=$(B)/abstract/ctx_bank.lef OUT_DB=$@ \
	  $(OPENROAD) flow/scripts/block_views.tcl,$(T)/logs/cts_views.log)

$(T)/global_route.hash: $(T)/cts_views.odb $(top_route_settings) $(top_tree_views) $(top_flow_sdc) flow/scripts/load_corners.tcl \
  flow/scripts/global_route.tcl flow/scripts/pins_off_corners.tcl FORCE
	@$(stamp)
$(T)/global_route.odb: $(T)/global_route.hash
	$(call run,LEVEL=ctx_cache IN_DB=$(T)/cts_views.odb OUT_DB=$@ SDC=constraints/ctx_cache_flow.sdc \
	  REPORT_DIR=$(T)/reports $(OPENROAD) flow/scripts/global_route.tcl,$(T)/logs/global_route.log)

# repair with incremental routes after the whole global routes of the stage before, which re-routed the long nets
$(T)/global_route_repair.hash: $(T)/global_route.odb $(top_route_settings) $(top_tree_views) $(top_flow_sdc) \
  flow/scripts/load_corners.tcl flow/scripts/global_route_repair.tcl FORCE
	@$(stamp)
$(T)/global_route_repair.odb: $(T)/global_route_repair.hash
	$(call run,LEVEL=ctx_cache IN_DB=$(T)/global_route.odb OUT_DB=$@ SDC=constraints/ctx_cache_flow.sdc \
	  REPORT_DIR=$(T)/reports $(OPENROAD) flow/scripts/global_route_repair.tcl,$(T)/logs/global_route_repair.log)

# the strip's horizontal tracks against the global route's demand at each channel, checked ahead of the detailed
# route
$(T)/reports/cut.txt: $(T)/global_route_repair.odb flow/scripts/report_cut.tcl $(top_route_settings)
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/report_cut.tcl,$(T)/logs/report_cut.log)

$(T)/route.hash: $(T)/global_route_repair.odb $(top_route_settings) flow/scripts/detail_route.tcl FORCE \
  | $(T)/reports/cut.txt
	@$(stamp) NUM_CORES=$(NUM_CORES)
$(T)/route.odb: $(T)/route.hash
	$(call run,LEVEL=ctx_cache IN_DB=$(T)/global_route_repair.odb OUT_DB=$@ REPORT_DIR=$(T)/reports \
	  $(OPENROAD) flow/scripts/detail_route.tcl,$(T)/logs/route.log)

$(T)/reports/route.spef: $(T)/route.odb flow/scripts/extract.tcl flow/scripts/rename_nets.tcl
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/extract.tcl,$(T)/logs/extract.log)
# A routing ECO in two sessions (flow/scripts/eco_repair_route.tcl): the changed cells legalized and their nets
# routed globally; then the detailed route, run again while it stops with DRT-1231 on a pin of a net that it did not
# route, that net taken from its wires each time (flow/scripts/route_retry.sh, at most eco_route_tries runs).
# Arguments: input, output, changed cells, extra settings, log name.
eco_repair_scripts := flow/scripts/eco_repair_route.tcl flow/scripts/route_retry.sh flow/scripts/route_retry_pins.tcl \
  flow/scripts/rename_nets.tcl
eco_route_tries := 8
eco_prepare = $(call run,LEVEL=ctx_cache STEP=prepare IN_DB=$(1) OUT_DB=$(2) CHANGED=$(3) REPORT_DIR=$(T)/reports \
  $(4) $(OPENROAD) flow/scripts/eco_repair_route.tcl,$(T)/logs/$(5)_prepare.log)
eco_detail = flow/scripts/route_retry.sh $(T)/logs/$(3).log $(T)/$(3)_retry_pins.txt $(eco_route_tries) \
  env LEVEL=ctx_cache STEP=route IN_DB=$(1) OUT_DB=$(2) REPORT_DIR=$(T)/reports \
  $(OPENROAD) flow/scripts/eco_repair_route.tcl
# the detailed route's retry (flow/scripts/route_retry.sh) on a stand-in route session: a listed stop is routed, and a
# repeated pin, another error and too many stops each fail the stage
.PHONY: check-route-retry
check-route-retry: flow/scripts/route_retry.sh tests/cases/route_retry/run.sh tests/cases/route_retry/stub_route.sh
	tests/cases/route_retry/run.sh $(BUILD)/route_retry_check

# the clock ECO: each group of the tree brought to the latest group on the routed layout's extraction, its delay
# buffers routed, the layout extracted again and its groups measured
$(T)/clock_eco_cells.odb: $(T)/route.odb $(T)/reports/route.spef flow/scripts/clock_eco.tcl flow/scripts/load.tcl \
  $(top_route_settings) $(top_all_views) $(top_flow_sdc) $(B)/reports/clock_insertion.txt
	$(call run,LEVEL=ctx_cache STEP=pad IN_DB=$(T)/route.odb SPEF=$(T)/reports/route.spef OUT_DB=$@ \
	  CHANGED=$(T)/clock_eco_changed.txt REPORT=$(T)/reports/clock_eco.txt \
	  BANK_INSERTION=$(B)/reports/clock_insertion.txt SDC=constraints/ctx_cache_flow.sdc \
	  $(OPENROAD) flow/scripts/clock_eco.tcl,$(T)/logs/clock_eco.log)
$(T)/clock_eco.odb: $(T)/clock_eco_cells.odb $(eco_repair_scripts) $(top_route_settings)
	$(call eco_prepare,$<,$(T)/clock_eco_prepared.odb,$(T)/clock_eco_changed.txt,TOUCH_TYPES=CLOCK,clock_eco_route)
	$(call eco_detail,$(T)/clock_eco_prepared.odb,$@,clock_eco_route)
$(T)/reports/clock_eco.spef: $(T)/clock_eco.odb flow/scripts/extract.tcl flow/scripts/rename_nets.tcl
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/extract.tcl,$(T)/logs/extract_clock_eco.log)
$(T)/reports/clock_groups.txt: $(T)/clock_eco.odb $(T)/reports/clock_eco.spef flow/scripts/clock_eco.tcl
	$(call run,LEVEL=ctx_cache STEP=report IN_DB=$(T)/clock_eco.odb SPEF=$(T)/reports/clock_eco.spef REPORT=$@ \
	  BANK_INSERTION=$(B)/reports/clock_insertion.txt SDC=constraints/ctx_cache_flow.sdc \
	  $(OPENROAD) flow/scripts/clock_eco.tcl,$(T)/logs/clock_groups.log)

# the timing ECO on the routed layout's extraction, one corner and one mode a session: slew repair, sizing and
# split leaf nets at SS, then delay cells at the hold endpoints in each session, each session's cells timed at SS in
# func by a check session that takes out those that cost setup; it lists the cells that it changed. Arguments: step,
# corner, mode, input, output, SDC, extraction, prefix of the round's lists.
eco_timing = $(call run,LEVEL=ctx_cache STEP=$(1) CORNER=$(2) MODE=$(3) IN_DB=$(4) OUT_DB=$(5) \
  SPEF=$(7) CHANGED=$(T)/$(8)changed.txt SETUP_VIEW=$(T)/$(8)setup_view.txt \
  HOLD_CELLS=$(T)/$(8)hold_cells.txt SDC=$(6) $(OPENROAD) flow/scripts/eco_timing.tcl,\
  $(T)/logs/$(basename $(notdir $(5)))_$(1)_$(2)_$(3).log)
eco_flow_sdc := constraints/ctx_cache_flow.sdc
eco_shift_sdc := constraints/ctx_cache_shift.sdc
eco1 = $(call eco_timing,$(1),$(2),$(3),$(4),$(5),$(6),$(T)/reports/clock_eco.spef,eco_)
$(T)/eco_timing.odb: $(T)/clock_eco.odb $(T)/reports/clock_eco.spef $(T)/reports/clock_groups.txt \
  flow/scripts/eco_timing.tcl flow/scripts/load.tcl \
  $(top_route_settings) $(top_all_views) $(top_flow_sdc) constraints/ctx_cache_shift.sdc
	rm -f $(T)/eco_changed.txt $(T)/eco_setup_view.txt $(T)/eco_hold_cells.txt $(T)/eco_timing_*.odb
	touch $(T)/eco_changed.txt
	$(call eco1,setup,SS,func,$(T)/clock_eco.odb,$(T)/eco_timing_1.odb,$(eco_flow_sdc))
	$(call eco1,hold,SS,func,$(T)/eco_timing_1.odb,$(T)/eco_timing_2.odb,$(eco_flow_sdc))
	$(call eco1,check,SS,func,$(T)/eco_timing_2.odb,$(T)/eco_timing_3.odb,$(eco_flow_sdc))
	$(call eco1,hold,SS,shift,$(T)/eco_timing_3.odb,$(T)/eco_timing_4.odb,$(eco_shift_sdc))
	$(call eco1,check,SS,func,$(T)/eco_timing_4.odb,$(T)/eco_timing_5.odb,$(eco_flow_sdc))
	$(call eco1,hold,FF,func,$(T)/eco_timing_5.odb,$(T)/eco_timing_6.odb,$(eco_flow_sdc))
	$(call eco1,check,SS,func,$(T)/eco_timing_6.odb,$(T)/eco_timing_7.odb,$(eco_flow_sdc))
	$(call eco1,hold,FF,shift,$(T)/eco_timing_7.odb,$(T)/eco_timing_8.odb,$(eco_shift_sdc))
	$(call eco1,check,SS,func,$(T)/eco_timing_8.odb,$@,$(eco_flow_sdc))
# the routing ECO: the nets of the timing ECO's cells routed again, clear of the trunk's wide wires
$(T)/eco_route.odb: $(T)/eco_timing.odb $(eco_repair_scripts) $(top_route_settings)
	$(call eco_prepare,$<,$(T)/eco_route_prepared.odb,$(T)/eco_changed.txt,,eco_route)
	$(call eco_detail,$(T)/eco_route_prepared.odb,$@,eco_route)
$(T)/reports/eco_route.spef: $(T)/eco_route.odb flow/scripts/extract.tcl flow/scripts/rename_nets.tcl
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/extract.tcl,$(T)/logs/extract_eco_route.log)
# A second round on the routed layout's new extraction: the first round's new buffers and repeaters had no
# parasitics in its sessions, and its routing ECO routed the nets of some 4,300 cells again, which made some paths
# longer (on the top of 566989a, -218.8 ps at SS on a path that the first round read at +27.7 ps). The second round
# sizes on the whole extraction and repairs hold at FF again; its routing ECO touches only its own cells.
eco2 = $(call eco_timing,$(1),$(2),$(3),$(4),$(5),$(6),$(T)/reports/eco_route.spef,eco2_)
$(T)/eco_timing2.odb: $(T)/eco_route.odb $(T)/reports/eco_route.spef flow/scripts/eco_timing.tcl flow/scripts/load.tcl \
  $(top_route_settings) $(top_all_views) $(top_flow_sdc) constraints/ctx_cache_shift.sdc
	rm -f $(T)/eco2_changed.txt $(T)/eco2_setup_view.txt $(T)/eco2_hold_cells.txt $(T)/eco_timing2_*.odb
	touch $(T)/eco2_changed.txt
	$(call eco2,setup,SS,func,$(T)/eco_route.odb,$(T)/eco_timing2_1.odb,$(eco_flow_sdc))
	$(call eco2,hold,FF,func,$(T)/eco_timing2_1.odb,$(T)/eco_timing2_2.odb,$(eco_flow_sdc))
	$(call eco2,check,SS,func,$(T)/eco_timing2_2.odb,$(T)/eco_timing2_3.odb,$(eco_flow_sdc))
	$(call eco2,hold,FF,shift,$(T)/eco_timing2_3.odb,$(T)/eco_timing2_4.odb,$(eco_shift_sdc))
	$(call eco2,check,SS,func,$(T)/eco_timing2_4.odb,$@,$(eco_flow_sdc))
$(T)/eco_route2.odb: $(T)/eco_timing2.odb $(eco_repair_scripts) $(top_route_settings)
	$(call eco_prepare,$<,$(T)/eco_route2_prepared.odb,$(T)/eco2_changed.txt,,eco_route2)
	$(call eco_detail,$(T)/eco_route2_prepared.odb,$@,eco_route2)
$(T)/reports/eco_route2.spef: $(T)/eco_route2.odb flow/scripts/extract.tcl flow/scripts/rename_nets.tcl
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/extract.tcl,$(T)/logs/extract_eco_route2.log)
$(T)/eco_swaps.txt: $(T)/eco_route2.odb $(T)/reports/eco_route2.spef flow/scripts/eco.tcl flow/scripts/load_corners.tcl \
  $(top_route_settings) \
  $(top_all_views) $(top_flow_sdc)
	$(call run,LEVEL=ctx_cache IN_DB=$< SPEF=$(T)/reports/eco_route2.spef OUT=$@ SDC=constraints/ctx_cache_flow.sdc \
	  ECO_MAX_TRIALS=$(TOP_ECO_TRIALS) $(OPENROAD) flow/scripts/eco.tcl,$(T)/logs/eco.log)

# The flat threshold-voltage stage: the top's paths that miss setup margin on the flat hierarchy, where the
# partition's own paths carry the SDC's derates that its Liberty view leaves out, take SLVT cells of the same size.
# Its list holds the ECO stage's swaps, then its own, and the final stage applies them in that order.
flat_swaps = $(PYTHON) flow/scripts/flat_swaps.py --top ctx_cache --top-netlist $(1) --top-spef $(2) \
  --block ctx_bank=$(B)/final.v,$(B)/final.spef --func $(3) --shift $(4) $(5) --work $(6) --out $@ --report $(7)
flat_swaps_inputs := $(B)/final.v $(B)/final.spef flow/scripts/flat_swaps.py flow/scripts/flat_swaps.tcl \
  scripts/flat_checks.py constraints/ctx_cache_flat.sdc
$(T)/flat/top.v: $(T)/eco_route2.odb $(T)/eco_swaps.txt flow/scripts/flat_netlist.tcl flow/scripts/rename_nets.tcl
	mkdir -p $(@D)
	$(call run,LEVEL=ctx_cache IN_DB=$< ECO_SWAPS=$(T)/eco_swaps.txt OUT=$@ \
	  $(OPENROAD) flow/scripts/flat_netlist.tcl,$(T)/logs/flat_netlist.log)
$(T)/final_swaps.txt: $(T)/flat/top.v $(T)/reports/eco_route2.spef $(T)/eco_swaps.txt $(flat_swaps_inputs) \
  constraints/ctx_cache_func.sdc constraints/ctx_cache_shift.sdc
	$(call run,$(call flat_swaps,$<,$(T)/reports/eco_route2.spef,\
	  constraints/ctx_cache_func.sdc$(comma)constraints/ctx_cache_flat.sdc,\
	  constraints/ctx_cache_shift.sdc$(comma)constraints/ctx_cache_flat.sdc,--prior $(T)/eco_swaps.txt,\
	  $(T)/flat,$(T)/reports/flat_swaps.txt),$(T)/logs/flat_swaps.log)

$(T)/final.odb: $(T)/eco_route2.odb $(T)/final_swaps.txt flow/scripts/final.tcl flow/scripts/rename_nets.tcl flow/scripts/load_corners.tcl \
  $(top_route_settings) $(top_all_views) $(top_flow_sdc)
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT_DB=$@ SDC=constraints/ctx_cache_flow.sdc REPORT_DIR=$(T)/reports \
	  ECO_SWAPS=$(T)/final_swaps.txt $(OPENROAD) flow/scripts/final.tcl,$(T)/logs/final.log)
$(T)/final.def $(T)/final.v $(T)/final.spef: $(T)/final.odb

$(T)/final.gds: $(T)/final.odb $(T)/final.def $(B)/final.gds flow/scripts/gds.sh
	$(call run,flow/scripts/gds.sh ctx_cache $(T)/final.def $@ \
	  "$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(CURDIR)/$(B)/abstract/ctx_bank.lef" "$(CURDIR)/$(B)/final.gds",\
	  $(T)/logs/gds.log)

$(T)/reports/timing_%.txt: $(T)/detail_place.odb constraints/ctx_cache_%.sdc flow/scripts/report_timing.tcl
	$(call run,LEVEL=ctx_cache IN_DB=$< SDC=constraints/ctx_cache_$*.sdc MODE=$* REPORT=$@ \
	  $(OPENROAD) flow/scripts/report_timing.tcl,$(T)/logs/report_$*.log)

$(T)/reports/placement.txt: $(T)/detail_place.odb flow/scripts/report_place.tcl constraints/ctx_cache_func.sdc
	$(call run,LEVEL=ctx_cache IN_DB=$< REPORT_DIR=$(CURDIR)/$(T)/reports SDC=constraints/ctx_cache_func.sdc \
	  $(OPENROAD_GUI) flow/scripts/report_place.tcl -exit,$(T)/logs/report_place.log)

check-floorplan-top: $(T)/detail_place.odb scripts/check_floorplan.py flow/ctx_cache/settings.tcl
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level ctx_cache --db $(T)/detail_place.odb \
	  --settings flow/ctx_cache/settings.tcl --chains $(T)/reports/scan_chains_checked.txt

# sign-off: every level from its RTL to GDS, the command on each level, then the project's own checks on the
# runs that it leaves; make -k runs every part, and the target fails if any part failed
SIGNOFF_JOBS ?= 8
# sign-off at the release bars, under which nothing of the command's own may stay open; SIGNOFF_FLAGS= for a run
# that may read SIGNOFF OPEN
SIGNOFF_FLAGS ?= --release
signoff_run = mkdir -p build/signoff && signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  2>&1 | tee build/signoff/$(1).log; grep -Eq '^SIGNOFF (PASS|OPEN)' build/signoff/$(1).log

.PHONY: signoff-ctx_bank signoff-ctx_cache signoff-checks signoff-checks-b
signoff-ctx_bank: $(B)/final.odb $(B)/final.gds $(B)/synth.v
	$(call signoff_run,ctx_bank)

signoff-ctx_cache: $(T)/final.odb $(T)/final.gds $(T)/synth.v $(B)/abstract/ctx_bank.lef $(B)/abstract/ctx_bank_SS.lib \
  $(B)/abstract/ctx_bank_TT.lib $(B)/abstract/ctx_bank_FF.lib
	$(call signoff_run,ctx_cache)

# the project's own checks read the sign-off runs' folders, whatever their verdicts
# the simulations run after a failed timing check too, since make stops a recipe at its first failing line
signoff-checks:
	status=0; \
	$(MAKE) -k -f scripts/checks.mk own-checks show-check-faults || status=1; \
	$(MAKE) -k -f scripts/sim_checks.mk NUM_CORES=$(NUM_CORES) check-four-state check-scan-shift \
	  show-sim-check-faults || status=1; \
	exit $$status

# the same checks on revision B's sign-off run: the flat timing and clocks with revision B's constraints, the SLVT
# share, and the four-state reset and scan shift simulations of revision B's netlist
signoff-checks-b:
	status=0; \
	$(MAKE) -k -f scripts/checks.mk TOP_RUN=ctx_cache-b TOP_SDC=ctx_cache_b CHECKS_OUT=build/timing_checks_b \
	  own-checks || status=1; \
	$(MAKE) -k -f scripts/sim_checks.mk NUM_CORES=$(NUM_CORES) SIM_OUT=build/simchecks_b \
	  SIM_TOP_NETLIST=build/signoff/ctx_cache-b/layout/final.v check-four-state check-scan-shift || status=1; \
	exit $$status

# Four phases, each one make so that -j runs its parts side by side: both levels, with the partition's sign-off
# run as soon as the partition is built; revision A's sign-off run and hand-off views beside revision B's build;
# revision B's sign-off run beside revision A's own checks; then revision B's own checks, which read revision B's
# sign-off run. With -j2 at most two heavy jobs run at once (a detailed route takes about 25 GB, a sign-off run
# about 13 GB).
signoff:
	status=0; \
	$(MAKE) -k NUM_CORES=$(NUM_CORES) bank top signoff-ctx_bank check-floorplan-faults check-route-retry || status=1; \
	$(MAKE) -k NUM_CORES=$(NUM_CORES) signoff-ctx_cache check-floorplan-top handoff-a \
	  rev_b rev_b-changes check-floorplan-b check-pin-order-faults check-clock-hold-faults check-clock-rip-faults \
	  handoff-b || status=1; \
	$(MAKE) -k NUM_CORES=$(NUM_CORES) signoff-ctx_cache-b signoff-checks || status=1; \
	$(MAKE) -k NUM_CORES=$(NUM_CORES) signoff-checks-b || status=1; \
	exit $$status

# the release run's record of its routed databases and GDS, against the closure run's build folder
.PHONY: release-record
release-record:
	test -n "$(CLOSURE_BUILD)" || { echo "release-record: CLOSURE_BUILD must name the closure run's build folder"; exit 1; }
	mkdir -p runs/release
	python3 scripts/release_record.py --build build --closure $(CLOSURE_BUILD) --out runs/release/layouts.rst

clean-flow:
	rm -rf $(B) $(T)

FORCE:
include flow/handoff.mk
include flow/rev_b.mk
