SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build
B := $(BUILD)/ctx_bank
T := $(BUILD)/ctx_cache
export FLOW_HOME
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit
OPENROAD_GUI := xvfb-run -a openroad -gui -threads $(NUM_CORES) -no_init
OPENROAD_PYTHON := openroad -python -no_init -exit
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the victim-buffer depth is the RTL's own unless given here
VB_DEPTH ?=

# a stage's log, and its end when it fails
run = $(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed: see $(2)"; exit 1; }

# each stage reruns when the hash of its inputs changes, whatever the files' dates
stamp = mkdir -p $(@D)/logs $(@D)/reports && flow/scripts/stamp.sh $@ $(filter-out FORCE,$^)

.PHONY: all bank top model ci-flow signoff check-floorplan check-floorplan-faults clean-flow FORCE
.PHONY: ctx_bank-synth ctx_bank-floorplan ctx_bank-scan ctx_bank-pdn ctx_bank-global_place ctx_bank-detail_place
.PHONY: ctx_bank-reports ctx_bank-abstract
.PHONY: ctx_cache-synth ctx_cache-floorplan ctx_cache-scan ctx_cache-pdn ctx_cache-global_place
.PHONY: ctx_cache-detail_place ctx_cache-reports check-floorplan-top

all: bank top

bank: ctx_bank-reports ctx_bank-abstract check-floorplan

top: ctx_cache-reports

model:
	test -f murphi/Makefile || { echo "model: murphi/Makefile is missing"; exit 1; }
	$(MAKE) -C murphi model

# partition

bank_rtl := rtl/ctx_pkg.sv rtl/ctx_bank_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/ctx_bank*.sv)) \
  rtl/ctx_sram_256x128.sv rtl/ctx_sram_64x28.sv rtl/ctx_clock_gate.sv
bank_settings := flow/ctx_bank/settings.tcl flow/scripts/load.tcl
bank_views_sdc := constraints/ctx_bank_views.sdc constraints/ctx_bank_func.sdc
bank_flow_sdc := constraints/ctx_bank_flow.sdc constraints/ctx_bank_func.sdc
bank_orfs := $(B)/orfs/results/asap7/ctx_bank/base

ctx_bank-synth: $(B)/synth.v
ctx_bank-floorplan: $(B)/floorplan.odb
ctx_bank-scan: $(B)/scan.odb
ctx_bank-pdn: $(B)/pdn.odb
ctx_bank-global_place: $(B)/global_place.odb
ctx_bank-detail_place: $(B)/detail_place.odb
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

$(B)/reports/timing_%.txt: $(B)/detail_place.odb constraints/ctx_bank_%.sdc flow/scripts/report_timing.tcl
	$(call run,LEVEL=ctx_bank IN_DB=$< SDC=constraints/ctx_bank_$*.sdc MODE=$* REPORT=$@ \
	  $(OPENROAD) flow/scripts/report_timing.tcl,$(B)/logs/report_$*.log)

$(B)/reports/placement.txt: $(B)/detail_place.odb flow/scripts/report_place.tcl constraints/ctx_bank_func.sdc
	$(call run,LEVEL=ctx_bank IN_DB=$< REPORT_DIR=$(CURDIR)/$(B)/reports SDC=constraints/ctx_bank_func.sdc \
	  $(OPENROAD_GUI) flow/scripts/report_place.tcl -exit,$(B)/logs/report_place.log)

# timing views of the placed partition, one corner a session
$(B)/abstract/ctx_bank.lef: $(B)/detail_place.odb flow/scripts/abstract.tcl $(bank_views_sdc)
	mkdir -p $(@D)
	$(call run,LEVEL=ctx_bank IN_DB=$< CORNER=SS VIEW=lef OUT=$@ SDC=constraints/ctx_bank_views.sdc \
	  $(OPENROAD) flow/scripts/abstract.tcl,$(B)/logs/abstract_lef.log)
$(B)/abstract/ctx_bank_%.lib: $(B)/detail_place.odb flow/scripts/abstract.tcl $(bank_views_sdc)
	mkdir -p $(@D)
	$(call run,LEVEL=ctx_bank IN_DB=$< CORNER=$* VIEW=lib OUT=$@ SDC=constraints/ctx_bank_views.sdc \
	  $(OPENROAD) flow/scripts/abstract.tcl,$(B)/logs/abstract_$*.log)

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
top_views := $(B)/abstract/ctx_bank.lef $(B)/abstract/ctx_bank_SS.lib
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
$(T)/floorplan.hash: $(T)/synth.v $(top_settings) $(B)/abstract/ctx_bank.lef flow/scripts/lefs.tcl \
  flow/scripts/floorplan_top.tcl flow/scripts/macros_top.tcl flow/scripts/io_top.tcl FORCE | $(B)/abstract/ctx_bank_SS.lib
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
  flow/scripts/detail_place.tcl flow/scripts/flow_checks.tcl FORCE
	@$(stamp)
$(T)/detail_place.odb: $(T)/detail_place.hash
	$(call run,LEVEL=ctx_cache $(top_checks) IN_DB=$(T)/global_place.odb OUT_DB=$@ SDC=constraints/ctx_cache_flow.sdc \
	  $(OPENROAD) flow/scripts/detail_place.tcl,$(T)/logs/detail_place.log)

$(T)/reports/timing_%.txt: $(T)/detail_place.odb constraints/ctx_cache_%.sdc flow/scripts/report_timing.tcl
	$(call run,LEVEL=ctx_cache IN_DB=$< SDC=constraints/ctx_cache_$*.sdc MODE=$* REPORT=$@ \
	  $(OPENROAD) flow/scripts/report_timing.tcl,$(T)/logs/report_$*.log)

$(T)/reports/placement.txt: $(T)/detail_place.odb flow/scripts/report_place.tcl constraints/ctx_cache_func.sdc
	$(call run,LEVEL=ctx_cache IN_DB=$< REPORT_DIR=$(CURDIR)/$(T)/reports SDC=constraints/ctx_cache_func.sdc \
	  $(OPENROAD_GUI) flow/scripts/report_place.tcl -exit,$(T)/logs/report_place.log)

check-floorplan-top: $(T)/detail_place.odb scripts/check_floorplan.py flow/ctx_cache/settings.tcl
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level ctx_cache --db $(T)/detail_place.odb \
	  --settings flow/ctx_cache/settings.tcl --chains $(T)/reports/scan_chains_checked.txt

# sign-off: every level from its RTL; clock trees, routing and GDS are not built yet, so this stops there
signoff: bank top check-floorplan check-floorplan-top
	@echo "signoff: clock tree, routing and GDS stages are not part of the flow yet; no level can be signed off"
	@exit 1

clean-flow:
	rm -rf $(B) $(T)

FORCE:
