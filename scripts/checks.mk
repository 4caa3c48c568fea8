# own checks of what sign-off does not measure, on the runs that signoff leaves in build/signoff
PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff
CHECKS_OUT ?= build/timing_checks
FLAT_CORNERS ?= SS TT FF
FLAT_JOBS ?= 1

# the top's sign-off run and its constraints: revision A's by default; revision B's with
# TOP_RUN=ctx_cache-b TOP_SDC=ctx_cache_b CHECKS_OUT=build/timing_checks_b
TOP_RUN ?= ctx_cache
TOP_SDC ?= ctx_cache
flat_levels = --top ctx_cache --level $(SIGNOFF_OUT)/$(TOP_RUN) --block ctx_bank=$(SIGNOFF_OUT)/ctx_bank
flat_modes = --mode func=constraints/$(TOP_SDC)_func.sdc,constraints/ctx_cache_flat.sdc \
  --mode shift=constraints/$(TOP_SDC)_shift.sdc,constraints/ctx_cache_flat.sdc
flat_views = $(foreach corner,$(FLAT_CORNERS),--corner $(corner)) \
  --macro fakeram7_64x256 --macro fakeram7_64x28 --macro fakeram_256x128
flat_inputs = $(foreach level,$(TOP_RUN) ctx_bank,$(SIGNOFF_OUT)/$(level)/layout/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef))
# In shift the clock mux gives the register block clk, so its own tree is walked from the buffer after the divider in
# both modes.
flat_domains = --domain register=u_clock_reset.u_reg_clk_buffer/Y --other-domain core
insertion_limits = --mode func --mode shift --domain core=595 --domain register=714 --skew 100

.PHONY: own-checks check-flat-timing check-clock-insertion check-clock-slew check-slvt show-check-faults

own-checks: check-flat-timing check-clock-insertion check-clock-slew check-slvt

$(CHECKS_OUT)/flat/measured: $(flat_inputs) constraints/$(TOP_SDC)_func.sdc constraints/$(TOP_SDC)_shift.sdc \
  constraints/ctx_cache_flat.sdc scripts/flat_session.tcl scripts/flat_checks.py
	$(PYTHON) scripts/flat_checks.py measure $(flat_levels) $(flat_modes) $(flat_views) $(flat_domains) \
	  --jobs $(FLAT_JOBS) --out $(CHECKS_OUT)/flat
	touch $@

check-flat-timing: $(CHECKS_OUT)/flat/measured
	$(PYTHON) scripts/flat_checks.py timing --measured $(CHECKS_OUT)/flat

check-clock-insertion: $(CHECKS_OUT)/flat/measured
	$(PYTHON) scripts/flat_checks.py insertion --measured $(CHECKS_OUT)/flat $(insertion_limits)

check-clock-slew: $(CHECKS_OUT)/flat/measured
	$(PYTHON) scripts/flat_checks.py slew --measured $(CHECKS_OUT)/flat

check-slvt:
	$(PYTHON) scripts/slvt_share.py --top ctx_cache --limit 32 \
	  --netlist $(SIGNOFF_OUT)/$(TOP_RUN)/layout/final.v --netlist $(SIGNOFF_OUT)/ctx_bank/layout/final.v

# each check on its committed bad case: the target passes only when every check fails there with its message
faults = $(CHECKS_OUT)/cases
expect_failure = { $(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -ne 0 && grep -q "$(3)" $(2); }

show-check-faults:
	$(PYTHON) tests/cases/flat_faults/make_case.py $(faults)/flat_faults
	$(PYTHON) tests/cases/slvt_excess/make_case.py $(faults)/slvt_excess
	$(PYTHON) scripts/flat_checks.py measure --top flat_top --level $(faults)/flat_faults/flat_top \
	  --block flat_block=$(faults)/flat_faults/flat_block --mode func=tests/cases/flat_faults/flat_top.sdc \
	  --corner SS --out $(faults)/flat_faults/measured
	$(PYTHON) scripts/flat_checks.py measure --top flat_mux_top --level $(faults)/flat_faults/flat_mux_top \
	  --domain register=u_reg_clk_buffer/Y --mode func=tests/cases/flat_faults/flat_mux_func.sdc \
	  --mode shift=tests/cases/flat_faults/flat_mux_shift.sdc --corner SS --out $(faults)/flat_faults/mux_measured
	@$(call expect_failure,$(PYTHON) scripts/flat_checks.py timing --measured $(faults)/flat_faults/measured,\
	  $(faults)/timing.txt,setup slack)
	@$(call expect_failure,$(PYTHON) scripts/flat_checks.py insertion --measured $(faults)/flat_faults/measured \
	  --mode func --domain core=595 --skew 100,$(faults)/insertion.txt,core domain skew)
	@$(call expect_failure,$(PYTHON) scripts/flat_checks.py slew --measured $(faults)/flat_faults/measured,\
	  $(faults)/slew.txt,clock tree pins over 60 ps)
# the mux case meets its limits in func and misses only in shift
	$(PYTHON) scripts/flat_checks.py insertion --measured $(faults)/flat_faults/mux_measured \
	  --mode func --domain core=595 --domain register=714 --skew 100
	@$(call expect_failure,$(PYTHON) scripts/flat_checks.py insertion --measured $(faults)/flat_faults/mux_measured \
	  --mode func --mode shift --domain core=595 --domain register=714 --skew 100,\
	  $(faults)/shift_insertion.txt,shift at SS: register domain insertion delay)
	@$(call expect_failure,$(PYTHON) scripts/slvt_share.py --top slvt_top --limit 32 \
	  --netlist $(faults)/slvt_excess/top.v --netlist $(faults)/slvt_excess/block.v,$(faults)/slvt.txt,SLVT (at most 32%))
	@$(call expect_failure,$(PYTHON) scripts/flat_checks.py timing --measured $(faults)/missing,\
	  $(faults)/unmeasured.txt,no measurements)
	@$(call expect_failure,$(PYTHON) scripts/slvt_share.py --top slvt_top --limit 32 \
	  --netlist $(faults)/missing.v,$(faults)/unread.txt,is missing)
	@echo "every own check failed on its bad case"
