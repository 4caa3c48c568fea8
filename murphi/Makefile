RUMUR ?= rumur
ifeq ($(origin CC),default)
CC := gcc
endif
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)/../build/murphi)
RUMUR_FLAGS := --pack-state off --threads $(THREADS)

# variants run on one thread unless named otherwise, so that the search order, and with it the first
# counterexample, is the same in every run
VARIANT_FLAGS := --pack-state off

# the message model has an idle rule and a liveness property, the cycle model idles in every state
MODELS := messages pipeline
messages_DEADLOCK := stuck
pipeline_DEADLOCK := stuttering

# each variant switches off one rule of the plan and must fail with its message
VARIANTS := eviction_order way_barring write_after_victim hit_blocks_free \
	b_error_keeps_hit b_error_keeps_merge drain_when_full port_held_fails port_held_drops \
	tag_forwarding lru_forwarding miss_check fill_other_sectors allocation_bypass writeback_match

eviction_order_MODEL := messages
eviction_order_EDIT := FIX_EVICTION_ORDER=false CHECK_LINE_ORDER=false ERRORS=0
eviction_order_EXPECT := read returns data other than the latest write

way_barring_MODEL := messages
way_barring_EDIT := FIX_WAY_BARRING=false ERRORS=0
way_barring_EXPECT := write burst carries data of no line

write_after_victim_MODEL := messages
write_after_victim_EDIT := FIX_WRITE_AFTER_VICTIM=false ERRORS=0
write_after_victim_EXPECT := host memory written with an older value

hit_blocks_free_MODEL := messages
hit_blocks_free_EDIT := FIX_HIT_BLOCKS_FREE=false ERRORS=0
hit_blocks_free_EXPECT := victim fill from an entry that no longer holds its line

b_error_keeps_hit_MODEL := messages
b_error_keeps_hit_EDIT := FIX_B_ERROR_KEEPS_HIT=false
b_error_keeps_hit_EXPECT := victim fill from an entry that no longer holds its line

b_error_keeps_merge_MODEL := messages
b_error_keeps_merge_EDIT := FIX_B_ERROR_KEEPS_MERGE=false
b_error_keeps_merge_EXPECT := victim entry freed with data that was never written back

drain_when_full_MODEL := messages
drain_when_full_EDIT := FIX_DRAIN_WHEN_FULL=false ERRORS=0 VB_DEPTH=1
drain_when_full_EXPECT := deadlock

# without writes the first counterexample is a held read, with writes a held write
port_held_fails_MODEL := messages
port_held_fails_EDIT := FIX_PORT_HELD_FAILS=false WRITES=0
port_held_fails_EXPECT := read accepted before a failed refill of its line returns data

port_held_drops_MODEL := messages
port_held_drops_EDIT := FIX_PORT_HELD_FAILS=false
port_held_drops_EXPECT := write accepted before a failed refill of its line is applied

tag_forwarding_MODEL := pipeline
tag_forwarding_EDIT := FIX_TAG_FORWARDING=false CHECK_POLICY=false
tag_forwarding_EXPECT := one way per line

lru_forwarding_MODEL := pipeline
lru_forwarding_EDIT := FIX_LRU_FORWARDING=false
lru_forwarding_EXPECT := way choice differs from the replacement policy

miss_check_MODEL := pipeline
miss_check_EDIT := FIX_MISS_CHECK_AT_COMPARE=false
miss_check_EXPECT := one way per line

fill_other_sectors_MODEL := pipeline
fill_other_sectors_EDIT := FIX_FILL_OTHER_SECTORS=false
fill_other_sectors_EXPECT := idle data is latest

allocation_bypass_MODEL := pipeline
allocation_bypass_EDIT := FIX_ALLOCATION_BYPASS=false
allocation_bypass_EXPECT := bank copy contains the victim entry
# its counterexample lies 24 cycles deep, and one thread needs close to the time limit to reach it
allocation_bypass_THREADS := $(THREADS)

writeback_match_MODEL := pipeline
writeback_match_EDIT := FIX_WRITEBACK_MATCH=false
writeback_match_EXPECT := victim fill from an entry that no longer holds its line

.PHONY: model models variants clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass) $(VARIANTS:%=$(BUILD)/%.fail)
	@echo "model: $(words $(MODELS)) models passed, $(words $(VARIANTS)) variants failed as expected"

models: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m $(BUILD)/pipeline.m: $(BUILD)/%.m: $(HERE)/ctx_%.m | $(BUILD)
	cp $< $@

$(BUILD)/messages $(BUILD)/pipeline: $(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $($*_DEADLOCK) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/messages.pass $(BUILD)/pipeline.pass: $(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'states, .* rules fired' $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "model $* failed (exit $$status), see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

# variant source: the model with the named constants replaced
define variant_rules
$(BUILD)/$(1).m: $(HERE)/ctx_$($(1)_MODEL).m $(HERE)/Makefile | $(BUILD)
	cp $$< $$@.tmp
	@for edit in $($(1)_EDIT); do \
	  name=$$$${edit%%=*}; value=$$$${edit#*=}; \
	  sed -i "s/^  $$$$name : [^;]*;/  $$$$name : $$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name : $$$$value;" $$@.tmp || { echo "variant $(1): no constant $$$$name"; exit 1; }; \
	done
	mv $$@.tmp $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) $(VARIANT_FLAGS) --threads $(or $($(1)_THREADS),1) --deadlock-detection $($($(1)_MODEL)_DEADLOCK) --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread

$(BUILD)/$(1).fail: $(BUILD)/$(1)
	@rm -f $$@
	@timeout $(LIMIT) $$< > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ] || [ $$$$status -eq 124 ] || ! grep -qF "$($(1)_EXPECT)" $(BUILD)/$(1).log; then \
	  echo "variant $(1) did not fail with: $($(1)_EXPECT) (exit $$$$status)"; exit 1; fi
	@echo "variant $(1): $($(1)_EXPECT)"
	@touch $$@
endef
$(foreach v,$(VARIANTS),$(eval $(call variant_rules,$(v))))

clean:
	rm -rf $(BUILD)
