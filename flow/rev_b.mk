# revision B: the I/O ECO of the top on revision A's routed database

TB := $(BUILD)/ctx_cache_b
# the routed database of revision A that the ECO starts from, and its extraction
REV_B_SOURCE ?= $(T)/final.odb
REV_B_SPEF ?= $(basename $(REV_B_SOURCE)).spef
# at most 3% of revision A's placed cells may be added or moved (the specification's section Revision B)
REV_B_BOUND ?= 1273

rev_b_sdc := constraints/ctx_cache_b_func.sdc constraints/ctx_cache_func.sdc
rev_b_scripts := flow/scripts/rev_b_report.tcl flow/scripts/load.tcl flow/scripts/rename_nets.tcl

.PHONY: rev_b ctx_cache_b-global_route ctx_cache_b-route ctx_cache_b-eco ctx_cache_b-final ctx_cache_b-reports rev_b-changes
.PHONY: check-pin-order check-pin-order-faults check-clock-hold-faults check-clock-rip-faults check-floorplan-b signoff-ctx_cache-b

rev_b: $(TB)/final.odb $(TB)/final.gds ctx_cache_b-reports check-pin-order

ctx_cache_b-global_route: $(TB)/global_route.odb
ctx_cache_b-route: $(TB)/route.odb
ctx_cache_b-eco: $(TB)/eco_route.odb
ctx_cache_b-final: $(TB)/final.odb $(TB)/final.gds
ctx_cache_b-reports: $(TB)/reports/timing_start_SS.txt $(TB)/reports/timing_start_FF.txt \
  $(TB)/reports/timing_global_route_SS.txt $(TB)/reports/timing_global_route_FF.txt \
  $(TB)/reports/timing_final_SS.txt $(TB)/reports/timing_final_FF.txt

# pins moved, host nets routed globally from them, port paths repaired on that route, fill
$(TB)/global_route.odb: $(REV_B_SOURCE) $(top_route_settings) $(top_all_views) $(rev_b_sdc) $(rev_b_scripts) \
  flow/scripts/rev_b_pins.tcl flow/scripts/rev_b_route.tcl
	mkdir -p $(TB)/logs $(TB)/reports
	$(call run,LEVEL=ctx_cache CORNER=SS IN_DB=$(REV_B_SOURCE) SPEF=$(REV_B_SPEF) OUT_DB=$@ \
	  SDC=constraints/ctx_cache_b_func.sdc CHANGED=$(TB)/changed.txt REPORT_DIR=$(TB)/reports \
	  $(OPENROAD) flow/scripts/rev_b_route.tcl,$(TB)/logs/global_route.log)

# Revision A's clock wires are held through revision B's detailed route: special wiring that the router does not
# touch, with the free tracks beside them obstructed; released after the stage and checked against revision A's
# database (flow/scripts/rev_b_clock_hold.py).
rev_b_hold = $(OPENROAD_PYTHON) flow/scripts/rev_b_clock_hold.py hold --in $(1) --out $(2) --record $(3) \
  > $(TB)/logs/$(notdir $(basename $(2))).log 2>&1 || { cat $(TB)/logs/$(notdir $(basename $(2))).log; exit 1; }
rev_b_release = $(OPENROAD_PYTHON) flow/scripts/rev_b_clock_hold.py release --in $(1) --out $(2) --record $(3) \
  --start $(REV_B_SOURCE) > $(TB)/logs/$(notdir $(basename $(2)))_release.log 2>&1 \
  || { cat $(TB)/logs/$(notdir $(basename $(2)))_release.log; exit 1; }

# While they are held, the router checks the end-of-line and corner rules from the edges of its own wires only, so
# each routed and released database is checked over the die with the clock wires regular again, and a net of
# revision B that a marker pairs with a clock wire is routed again with them held (flow/scripts/rev_b_clean_route.sh).
rev_b_clean_scripts := flow/scripts/rev_b_clean_route.sh flow/scripts/rev_b_clock_drc.tcl flow/scripts/rev_b_clock_hold.py \
  flow/scripts/rev_b_detail_route.tcl
rev_b_clean = OPENROAD="$(OPENROAD)" OPENROAD_PYTHON="$(OPENROAD_PYTHON)" flow/scripts/rev_b_clean_route.sh $(1) $(2) $(3) \
  $(REV_B_SOURCE) > $(TB)/logs/$(notdir $(basename $(2)))_clean.log 2>&1 \
  || { tail -40 $(TB)/logs/$(notdir $(basename $(2)))_clean.log; exit 1; }

# the detailed router joins only the nets that lost their wires
$(TB)/route_held.odb: $(TB)/global_route.odb flow/scripts/rev_b_clock_hold.py
	$(call rev_b_hold,$<,$@,$(TB)/route_held.json)
$(TB)/route_held.json: $(TB)/route_held.odb
# Run again while it stops with DRT-1231 on a pin of a net that it did not route (flow/scripts/route_retry.sh), that
# net taken from its wires; a held clock net is never taken.
rev_b_detail = flow/scripts/route_retry.sh $(TB)/logs/$(3).log $(TB)/$(3)_retry_pins.txt $(eco_route_tries) \
  env LEVEL=ctx_cache IN_DB=$(1) OUT_DB=$(2) REPORT_DIR=$(4) $(OPENROAD) flow/scripts/rev_b_detail_route.tcl
rev_b_detail_scripts := flow/scripts/rev_b_detail_route.tcl flow/scripts/route_retry.sh flow/scripts/route_retry_pins.tcl
$(TB)/route_routed.odb: $(TB)/route_held.odb $(top_route_settings) $(rev_b_detail_scripts)
	$(call rev_b_detail,$<,$@,route,$(TB)/reports)
$(TB)/route_released.odb: $(TB)/route_routed.odb $(REV_B_SOURCE) flow/scripts/rev_b_clock_hold.py
	$(call rev_b_release,$<,$@,$(TB)/route_held.json)
$(TB)/route.odb: $(TB)/route_released.odb $(REV_B_SOURCE) $(rev_b_clean_scripts) $(top_route_settings)
	$(call rev_b_clean,$<,$@,$(TB)/route_clean)

# the timing ECO on the routed layout's extraction: port path cells sized in place at SS, the larger ones legalized
# with every other cell held; then the routing ECO of revision A on the cells whose footprint changed
$(TB)/reports/route.spef: $(TB)/route.odb flow/scripts/extract.tcl flow/scripts/rename_nets.tcl
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/extract.tcl,$(TB)/logs/extract_route.log)
$(TB)/eco.odb: $(TB)/route.odb $(TB)/reports/route.spef $(top_route_settings) $(top_all_views) $(rev_b_sdc) \
  $(rev_b_scripts) flow/scripts/rev_b_eco.tcl
	$(call run,LEVEL=ctx_cache CORNER=SS IN_DB=$< SPEF=$(TB)/reports/route.spef OUT_DB=$@ \
	  SDC=constraints/ctx_cache_b_func.sdc CHANGED=$(TB)/eco_changed.txt \
	  $(OPENROAD) flow/scripts/rev_b_eco.tcl,$(TB)/logs/eco.log)
# The routing ECO legalizes the placement first, and the placer's blocked-layer check fails every cell under a
# special wire (5,245 clock cells on a trial), so its legalization, global route and fill run without the hold. Its
# detailed route, run whole there, stopped twice with DRT-1231, so it runs as the detailed route above does, with
# revision A's clock wires held: revision A's routing ECO runs its preparing step (flow/scripts/eco_repair_route.tcl),
# and the detailed route runs as above. It routes only the nets of the cells that the
# timing ECO changed; the release checks every clock wire against revision A's database.
$(TB)/eco_prepared.odb: $(TB)/eco.odb flow/scripts/eco_repair_route.tcl flow/scripts/rename_nets.tcl $(top_route_settings)
	$(call run,LEVEL=ctx_cache STEP=prepare IN_DB=$< OUT_DB=$@ CHANGED=$(TB)/eco_changed.txt REPORT_DIR=$(TB)/reports \
	  $(OPENROAD) flow/scripts/eco_repair_route.tcl,$(TB)/logs/eco_prepare.log)
$(TB)/eco_held.odb: $(TB)/eco_prepared.odb flow/scripts/rev_b_clock_hold.py
	$(call rev_b_hold,$<,$@,$(TB)/eco_held.json)
$(TB)/eco_held.json: $(TB)/eco_held.odb
$(TB)/eco_routed.odb: $(TB)/eco_held.odb $(top_route_settings) $(rev_b_detail_scripts)
	mkdir -p $(TB)/reports/eco
	$(call rev_b_detail,$<,$@,eco_route,$(TB)/reports/eco)
$(TB)/eco_released.odb: $(TB)/eco_routed.odb $(REV_B_SOURCE) flow/scripts/rev_b_clock_hold.py
	$(call rev_b_release,$<,$@,$(TB)/eco_held.json)
$(TB)/eco_route.odb: $(TB)/eco_released.odb $(REV_B_SOURCE) $(rev_b_clean_scripts) $(top_route_settings)
	$(call rev_b_clean,$<,$@,$(TB)/eco_clean)

# revision A's flat threshold-voltage stage on revision B's constraints: the moved port paths that miss setup
# margin on the flat hierarchy take SLVT cells of the same size, which keeps every wire
$(TB)/reports/eco_route.spef: $(TB)/eco_route.odb flow/scripts/extract.tcl flow/scripts/rename_nets.tcl
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/extract.tcl,$(TB)/logs/extract_eco_route.log)
$(TB)/flat/top.v: $(TB)/eco_route.odb flow/scripts/flat_netlist.tcl flow/scripts/rename_nets.tcl
	mkdir -p $(@D)
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT=$@ $(OPENROAD) flow/scripts/flat_netlist.tcl,$(TB)/logs/flat_netlist.log)
$(TB)/final_swaps.txt: $(TB)/flat/top.v $(TB)/reports/eco_route.spef $(flat_swaps_inputs) $(rev_b_sdc) \
  constraints/ctx_cache_b_shift.sdc constraints/ctx_cache_shift.sdc
	$(call run,$(call flat_swaps,$<,$(TB)/reports/eco_route.spef,\
	  constraints/ctx_cache_b_func.sdc$(comma)constraints/ctx_cache_flat.sdc,\
	  constraints/ctx_cache_b_shift.sdc$(comma)constraints/ctx_cache_flat.sdc,,\
	  $(TB)/flat,$(TB)/reports/flat_swaps.txt),$(TB)/logs/flat_swaps.log)

# revision A's final stage, on revision B's constraints, with the flat stage's swaps and no repair of its own
$(TB)/final.odb: $(TB)/eco_route.odb $(TB)/final_swaps.txt flow/scripts/final.tcl flow/scripts/rename_nets.tcl \
  flow/scripts/load_corners.tcl $(top_route_settings) $(top_all_views) $(rev_b_sdc)
	$(call run,LEVEL=ctx_cache IN_DB=$< OUT_DB=$@ SDC=constraints/ctx_cache_b_func.sdc REPORT_DIR=$(TB)/reports \
	  ECO_SWAPS=$(TB)/final_swaps.txt FINAL_REPAIR=0 $(OPENROAD) flow/scripts/final.tcl,$(TB)/logs/final.log)
$(TB)/final.def $(TB)/final.v $(TB)/final.spef: $(TB)/final.odb

# the partitions keep revision A's GDS
$(TB)/final.gds: $(TB)/final.odb $(TB)/final.def $(B)/final.gds flow/scripts/gds.sh
	$(call run,flow/scripts/gds.sh ctx_cache $(TB)/final.def $@ \
	  "$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(CURDIR)/$(B)/abstract/ctx_bank.lef" "$(CURDIR)/$(B)/final.gds",\
	  $(TB)/logs/gds.log)

# port timing, one corner a session: revision A at its own budgets, revision B at the global route's estimate
# and on its routed layout's extraction
rev_b_timing = $(call run,LEVEL=ctx_cache CORNER=$(1) IN_DB=$(2) SPEF=$(3) SDC=$(4) LABEL="$(5)" REPORT=$@ \
  $(OPENROAD) flow/scripts/rev_b_timing.tcl,$(TB)/logs/$(notdir $(basename $@)).log)
$(TB)/reports/timing_start_%.txt: $(REV_B_SOURCE) $(top_route_settings) $(top_all_views) constraints/ctx_cache_func.sdc \
  $(rev_b_scripts) flow/scripts/rev_b_timing.tcl
	mkdir -p $(TB)/logs $(TB)/reports
	$(call rev_b_timing,$*,$(REV_B_SOURCE),$(REV_B_SPEF),constraints/ctx_cache_func.sdc,revision A)
$(TB)/reports/timing_global_route_%.txt: $(TB)/global_route.odb $(top_route_settings) $(top_all_views) $(rev_b_sdc) \
  $(rev_b_scripts) flow/scripts/rev_b_timing.tcl
	$(call rev_b_timing,$*,$<,$(TB)/reports/rev_b_global_route.spef,constraints/ctx_cache_b_func.sdc,global route)
$(TB)/reports/timing_final_%.txt: $(TB)/final.odb $(top_route_settings) $(top_all_views) $(rev_b_sdc) \
  $(rev_b_scripts) flow/scripts/rev_b_timing.tcl
	$(call rev_b_timing,$*,$<,$(TB)/final.spef,constraints/ctx_cache_b_func.sdc,routed)

# clock arrivals at every register, one corner a session: revision A on its own extraction and on a second one,
# which measures the extraction noise, and revision B
rev_b_arrivals = $(call run,LEVEL=ctx_cache CORNER=$* IN_DB=$(1) $(2) SDC=$(3) OUT=$@ \
  $(OPENROAD) flow/scripts/rev_b_arrivals.tcl,$(TB)/logs/$(notdir $(basename $@)).log)
$(TB)/reports/arrivals_a_%.txt: $(REV_B_SOURCE) $(top_route_settings) $(top_all_views) constraints/ctx_cache_func.sdc \
  flow/scripts/rev_b_arrivals.tcl
	mkdir -p $(TB)/logs $(TB)/reports
	$(call rev_b_arrivals,$(REV_B_SOURCE),SPEF=$(REV_B_SPEF),constraints/ctx_cache_func.sdc)
$(TB)/reports/arrivals_a_again_%.txt: $(REV_B_SOURCE) $(top_route_settings) $(top_all_views) \
  constraints/ctx_cache_func.sdc flow/scripts/rev_b_arrivals.tcl
	mkdir -p $(TB)/logs $(TB)/reports
	$(call rev_b_arrivals,$(REV_B_SOURCE),,constraints/ctx_cache_func.sdc)
$(TB)/reports/arrivals_b_%.txt: $(TB)/final.odb $(top_route_settings) $(top_all_views) $(rev_b_sdc) \
  flow/scripts/rev_b_arrivals.tcl
	$(call rev_b_arrivals,$(TB)/final.odb,SPEF=$(TB)/final.spef,constraints/ctx_cache_b_func.sdc)

# the committed list of the ECO's changes and of the registers' clock arrivals
rev_b_arrival_lists := $(foreach corner,SS FF,$(foreach revision,a a_again b,$(TB)/reports/arrivals_$(revision)_$(corner).txt))
rev_b-changes: runs/ctx_cache_b/changes.txt
runs/ctx_cache_b/changes.txt: $(REV_B_SOURCE) $(TB)/final.odb $(rev_b_arrival_lists) flow/scripts/rev_b_changes.py
	mkdir -p $(@D)
	$(OPENROAD_PYTHON) flow/scripts/rev_b_changes.py --start $(REV_B_SOURCE) --db $(TB)/final.odb \
	  --arrivals $(TB)/reports --bound $(REV_B_BOUND) --out $@

# the host pins on the south edge, in revision A's order
check-pin-order: $(TB)/final.odb $(REV_B_SOURCE) scripts/check_pin_order.py
	$(OPENROAD_PYTHON) scripts/check_pin_order.py --start $(REV_B_SOURCE) --db $(TB)/final.odb

# the same check on the committed bad case, which must fail on each item that the case names
check-pin-order-faults: $(TB)/global_route.odb $(REV_B_SOURCE) scripts/check_pin_order.py tests/cases/pin_order/rev_b.json
	case=tests/cases/pin_order/rev_b.json; \
	status=0; $(OPENROAD_PYTHON) scripts/check_pin_order.py --start $(REV_B_SOURCE) --db $(TB)/global_route.odb \
	  --case $$case > $(TB)/reports/pin_order_faults.txt 2>&1 || status=$$?; \
	cat $(TB)/reports/pin_order_faults.txt; \
	test $$status -eq 1 || { echo "check-pin-order-faults: the check did not fail as a check (status $$status)"; exit 1; }; \
	for item in $$(python3 -c "import json; print(' '.join(i.replace(' ', '_') for i in json.load(open('$$case'))['expect']))"); do \
	  grep -q "^FAIL $${item//_/ }:" $(TB)/reports/pin_order_faults.txt || { echo "check-pin-order-faults: $${item//_/ } was not caught"; exit 1; }; \
	done; \
	echo "check-pin-order-faults: every fault of the case was caught"

# the clock hold's release check, seen to fail: one obstruction lost, one clock sink moved, one clock wire given
# to another net
check-clock-hold-faults: $(TB)/route_routed.odb $(TB)/route_held.json $(REV_B_SOURCE) flow/scripts/rev_b_clock_hold.py
	rm -f $(TB)/clock_hold_faults.odb; status=0; \
	$(OPENROAD_PYTHON) flow/scripts/rev_b_clock_hold.py release --in $(TB)/route_routed.odb \
	  --out $(TB)/clock_hold_faults.odb --record $(TB)/route_held.json --start $(REV_B_SOURCE) --inject \
	  > $(TB)/reports/clock_hold_faults.txt 2>&1 || status=$$?; \
	cat $(TB)/reports/clock_hold_faults.txt; \
	test $$status -eq 1 || { echo "check-clock-hold-faults: the check did not fail as a check (status $$status)"; exit 1; }; \
	for fault in "obstructions in the database" "its cells differ" "detached routed wire is lost" "routed wire differs"; do \
	  grep -q "$$fault" $(TB)/reports/clock_hold_faults.txt || { echo "check-clock-hold-faults: '$$fault' was not caught"; exit 1; }; \
	done; \
	test ! -e $(TB)/clock_hold_faults.odb || { echo "check-clock-hold-faults: a database was written"; exit 1; }; \
	echo "check-clock-hold-faults: every injected fault was caught"

# the clock rip step, seen to fail on a report line that it does not understand, and to take the wire of a host
# net that an injected marker pairs with a clock wire at the host net's moved pin
check-clock-rip-faults: $(TB)/route_released.odb $(REV_B_SOURCE) flow/scripts/rev_b_clock_hold.py \
  tests/cases/clock_rip/unparsed.rpt tests/cases/clock_rip/empty.rpt
	rm -f $(TB)/clock_rip_faults.odb $(TB)/reports/clock_rip_faults.txt; status=0; \
	$(OPENROAD_PYTHON) flow/scripts/rev_b_clock_hold.py rip --in $(TB)/route_released.odb \
	  --report tests/cases/clock_rip/unparsed.rpt --start $(REV_B_SOURCE) --out $(TB)/clock_rip_faults.odb \
	  --nets $(TB)/reports/clock_rip_faults.txt > $(TB)/reports/clock_rip_unparsed.txt 2>&1 || status=$$?; \
	cat $(TB)/reports/clock_rip_unparsed.txt; \
	test $$status -ne 0 && grep -q "line not understood" $(TB)/reports/clock_rip_unparsed.txt \
	  || { echo "check-clock-rip-faults: the unparsed line did not stop the step (status $$status)"; exit 1; }; \
	$(OPENROAD_PYTHON) flow/scripts/rev_b_clock_hold.py rip --in $(TB)/route_released.odb --inject \
	  --report tests/cases/clock_rip/empty.rpt --start $(REV_B_SOURCE) --out $(TB)/clock_rip_faults.odb \
	  --nets $(TB)/reports/clock_rip_faults.txt > $(TB)/reports/clock_rip_injected.txt 2>&1; \
	cat $(TB)/reports/clock_rip_injected.txt; \
	test "$$(wc -l < $(TB)/reports/clock_rip_faults.txt)" -eq 1 && grep -q "^m_axi_" $(TB)/reports/clock_rip_faults.txt \
	  || { echo "check-clock-rip-faults: the injected pairing did not take the host net's wire"; exit 1; }; \
	rm -f $(TB)/clock_rip_faults.odb; \
	echo "check-clock-rip-faults: the unparsed line stopped the step, and the injected pairing took the host net"

# the floorplan check with revision B's pin sides
check-floorplan-b: $(TB)/final.odb scripts/check_floorplan.py flow/ctx_cache/settings.tcl
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level ctx_cache --revision b --db $(TB)/final.odb \
	  --settings flow/ctx_cache/settings.tcl

signoff-ctx_cache-b: $(TB)/final.odb $(TB)/final.gds $(T)/synth.v $(T)/final.odb $(B)/abstract/ctx_bank.lef \
  $(B)/abstract/ctx_bank_SS.lib $(B)/abstract/ctx_bank_TT.lib $(B)/abstract/ctx_bank_FF.lib
	$(call signoff_run,ctx_cache-b)
