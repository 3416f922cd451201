# ----------------------------------------------------------------------
# Makefile
# Protocol model checks
# ----------------------------------------------------------------------

BUILD  ?= $(abspath ../build/model)
MODELS := sf_messages sf_pipeline
CFLAGS := -std=c11 -O2 -mcx16

# The pipeline can always take another edge, so its deadlock check looks
# for a state that no longer changes instead of one without a next step.
deadlock_sf_messages := stuck
deadlock_sf_pipeline := stuttering

# ======================================================================
# Variants with one fix removed
# ======================================================================

fix_set-busy-older-only       := FIX_SET_BUSY_ANY_AGE
fix_region-snoop-early        := FIX_REGION_SNOOP_WAIT
fix_region-block-younger-only := FIX_REGION_BLOCK_ANY_AGE
fix_block-one-edge-late       := FIX_BUSY_UNTIL_BLOCKED
fix_no-abort-while-armed      := FIX_ABORT_WHILE_ARMED
fix_wake-on-arrival           := FIX_WAKE_ON_LEVEL
fix_io-waits-for-banks        := FIX_IO_WITHOUT_BANKS

BREAKS   := set-busy-older-only region-snoop-early region-block-younger-only \
            block-one-edge-late no-abort-while-armed wake-on-arrival \
            io-waits-for-banks
VARIANTS := $(foreach m,$(MODELS),$(foreach b,$(BREAKS),$(m)--$(b)))
CHECKS   := $(MODELS) $(VARIANTS)

model_of   = $(word 1,$(subst --, ,$1))
break_of   = $(word 2,$(subst --, ,$1))
threads_of = $(if $(call break_of,$1),1,4)

# ======================================================================
# Checks
# ======================================================================

.PHONY: model clean $(CHECKS:%=run-%)

# Checkers are built four at a time. The full models then run one after
# the other on four threads each. The variants run on one thread, so the
# search is breadth first and finds the shortest counterexample, and
# four of them run at a time.
model:
	@command -v rumur > /dev/null \
	 || { echo "model checks: rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/*.verdict
	@$(MAKE) --no-print-directory -j4 $(CHECKS:%=$(BUILD)/%)
	@$(MAKE) --no-print-directory -j1 $(MODELS:%=run-%)
	@$(MAKE) --no-print-directory -j4 $(VARIANTS:%=run-%)
	@total=$$(cat $(BUILD)/*.verdict | wc -l) ; \
	 broken=$$(grep -c ' BROKEN ' $(BUILD)/*.verdict | awk -F: '{ n += $$2 } END { print n }') ; \
	 echo "model checks: $$((total - broken)) as expected, $$broken broken" ; \
	 test "$$total" -eq $(words $(CHECKS)) && test "$$broken" -eq 0

$(CHECKS:%=run-%): run-%:
	@sh check.sh $* $(if $(call break_of,$*),fail,pass) $(BUILD)

.SECONDEXPANSION:

# variant sources, one constant turned to false
$(BUILD)/%.m: $$(call model_of,$$*).m
	@mkdir -p $(BUILD)
	sed "s/^\(  $(fix_$(call break_of,$*)) *: *\)true;/\1false;/" $< > $@
	grep -q "^  $(fix_$(call break_of,$*)) *: *false;" $@

$(BUILD)/%.c: $$(if $$(call break_of,$$*),$(BUILD)/$$*.m,$$*.m) Makefile
	@mkdir -p $(BUILD)
	rumur --threads $(call threads_of,$*) \
	      --deadlock-detection $(deadlock_$(call model_of,$*)) \
	      --set-capacity 1073741824 --pack-state off --quiet \
	      --output $@ $<

$(CHECKS:%=$(BUILD)/%): %: %.c
	gcc $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)/sf_*
