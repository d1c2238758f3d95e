MAKEFLAGS += --no-builtin-rules
.SUFFIXES:

BUILD = ../build/model
RUMUR = rumur
RUMUR_FLAGS = --quiet --deadlock-detection stuck
CFLAGS = -O2 -mcx16
THREADS = 4

MODELS = counter register_port

# variant: model, constants changed, expected result
counter_by_handle = counter COMPARE_HANDLES=true fail
counter_by_handle_whole_word = counter COMPARE_HANDLES=true LANE_MASK=false fail
counter_first_forward_only = counter FORWARD_SECOND=false ISSUE_AT_CONFIG_WRITE=false fail
counter_config_write_not_forwarded = counter CONFIG_WRITE_FORWARDS=false fail
counter_issue_after_config_write = counter CONFIG_WRITE_FORWARDS=false ISSUE_AT_CONFIG_WRITE=false pass
counter_whole_word = counter LANE_MASK=false pass
register_port_no_settle = register_port SETTLE_EDGES=0 fail
register_port_settle_one = register_port SETTLE_EDGES=1 fail
register_port_settle_two = register_port SETTLE_EDGES=2 pass
register_port_no_busy = register_port USE_BUSY=false fail
register_port_request_cleared = register_port KEEP_REQUEST_DATA=false fail
register_port_request_held = register_port DROP_REQUEST_AT_REG_RESET=false fail
register_port_master_cleared = register_port KEEP_ACK=false fail
register_port_answer_cleared = register_port KEEP_ANSWER_PATH=false fail
register_port_before_mend = register_port KEEP_ACK=false KEEP_ANSWER_PATH=false fail
register_port_late_answer_kept = register_port DROP_LATE_ANSWER=false fail
register_port_late_answer_kept_ratio_three = register_port DROP_LATE_ANSWER=false CORE_EDGES_PER_REG_EDGE=3 fail
register_port_late_answer_kept_ratio_four = register_port DROP_LATE_ANSWER=false CORE_EDGES_PER_REG_EDGE=4 pass
register_port_short_core_reset = register_port CORE_RESET_MIN_EDGES=4 CORE_RESET_MIN_REG_EDGES=0 fail
register_port_core_reset_clk_only = register_port CORE_RESET_MIN_EDGES=5 CORE_RESET_MIN_REG_EDGES=0 pass
register_port_any_ratio = register_port CORE_EDGES_PER_REG_EDGE=0 fail
register_port_equal_clocks = register_port CORE_EDGES_PER_REG_EDGE=1 pass
register_port_busy_from_sync = register_port BUSY_FROM_SYNC=true DROP_LATE_ANSWER=false CORE_EDGES_PER_REG_EDGE=3 fail

VARIANTS = \
  counter_by_handle \
  counter_by_handle_whole_word \
  counter_first_forward_only \
  counter_config_write_not_forwarded \
  counter_issue_after_config_write \
  counter_whole_word \
  register_port_no_settle \
  register_port_settle_one \
  register_port_settle_two \
  register_port_no_busy \
  register_port_request_cleared \
  register_port_request_held \
  register_port_master_cleared \
  register_port_answer_cleared \
  register_port_before_mend \
  register_port_late_answer_kept \
  register_port_late_answer_kept_ratio_three \
  register_port_late_answer_kept_ratio_four \
  register_port_short_core_reset \
  register_port_core_reset_clk_only \
  register_port_any_ratio \
  register_port_equal_clocks \
  register_port_busy_from_sync

.PHONY: all models variants clean

all: models variants

models: $(MODELS:%=$(BUILD)/%.checked)

variants: $(VARIANTS:%=$(BUILD)/%.checked)

# build is a link into the cache, which may not exist yet
$(BUILD):
	mkdir -p "$$(readlink -m $@)"

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

# Variants run on one thread so that the shortest counterexample is the one
# printed, which keeps each trace the same from run to run.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A failing variant must print a trace, because a cover that is never hit
# also ends a run with an error.
$(BUILD)/%.checked: $(BUILD)/%
	@$< > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ "$(EXPECT)" = pass ]; then \
	  test $$status -eq 0 && grep -q "No error found" $(BUILD)/$*.log; \
	else \
	  test $$status -ne 0 && grep -q "error(s) found" $(BUILD)/$*.log \
	    && grep -q "error trace for" $(BUILD)/$*.log; \
	fi || { echo "$*: expected $(EXPECT), see $(BUILD)/$*.log"; exit 1; }
	@echo "$*: $(EXPECT) as expected,$$(grep ' states, ' $(BUILD)/$*.log | tail -1 | tr -s ' \t' ' ')"
	@touch $@

$(MODELS:%=$(BUILD)/%.checked): EXPECT = pass

settings = $(filter-out $(MODELS) pass fail,$($(1)))

define variant_rules
$(BUILD)/$(1).m: $(firstword $($(1))).m | $(BUILD)
	sed $(foreach setting,$(call settings,$(1)),-e 's/^  $(firstword $(subst =, ,$(setting))): [^;]*;/  $(subst =,: ,$(setting));/') $$< > $$@
	$(foreach setting,$(call settings,$(1)),grep -qxF '  $(subst =,: ,$(setting));' $$@ &&) true

$(BUILD)/$(1).checked: EXPECT = $(lastword $($(1)))
endef

$(foreach variant,$(VARIANTS),$(eval $(call variant_rules,$(variant))))

.SECONDARY:
.DELETE_ON_ERROR:

clean:
	rm -rf $(BUILD)
