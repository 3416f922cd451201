# ----------------------------------------------------------------------
# merges.mk  Exact MERGES count, both simulators
# ----------------------------------------------------------------------

# Included by the Makefile after gated.mk, whose bench list, runs and
# verdicts it calls.

.PHONY: merges-check

# The sign-off bench reads MERGES as a lower bound only, so a bank that
# flags every lookup result as a merge passes it. The merges run of the
# bench patch below holds the register to the bank model's count. A copy
# whose result takes b2_valid alone must fail that run in both simulators,
# and the copy as given must pass it. MERGES_SRC may name another part's
# patched sources.
MERGES_SRC      ?= $(BUILD_DIR)/eco/src
MERGES_DIR      := $(BUILD_DIR)/merges
MERGES_PATCH    := tests/merges_bench.patch
MERGES_FILE     := rtl/bank/sf_bank_lookup.v
MERGES_EDIT     ?= s/res_merge        <= b2_valid & merge;/res_merge        <= b2_valid;/
MERGES_PLUSARGS := +test=merges +period_ns=1.176

# Runs land in the runs folder, beside the two copies of the sources
merges-check: GATED_DIR      = $(MERGES_DIR)/runs
merges-check: GATED_PLUSARGS = $(MERGES_PLUSARGS)

merges-check: $(MERGES_PATCH)
	rm -rf $(MERGES_DIR)/given $(MERGES_DIR)/mutant $(MERGES_DIR)/runs
	mkdir -p $(MERGES_DIR)/given $(MERGES_DIR)/runs
	cp -r $(MERGES_SRC)/rtl $(MERGES_SRC)/tb $(MERGES_DIR)/given/
	patch -d $(MERGES_DIR)/given -p1 --batch --forward < $(MERGES_PATCH)
	cp -r $(MERGES_DIR)/given $(MERGES_DIR)/mutant
	sed -i '$(MERGES_EDIT)' $(MERGES_DIR)/mutant/$(MERGES_FILE)
	diff -r $(MERGES_DIR)/given $(MERGES_DIR)/mutant > $(MERGES_DIR)/mutant.diff; test $$? -le 1
	test "$$(grep -c '^[<>]' $(MERGES_DIR)/mutant.diff) $$(wc -l < $(MERGES_DIR)/mutant.diff)" = "2 5" \
	  || { cat $(MERGES_DIR)/mutant.diff; echo "the mutant must differ from the given copy in one line"; exit 1; }
	$(call gated_run,$(MERGES_DIR)/mutant,mutant)
	$(call gated_run,$(MERGES_DIR)/given,given)
	@$(call gated_pass,$(MERGES_DIR)/runs/given/simulator)
	@$(call gated_pass,$(MERGES_DIR)/runs/given/two_state)
	@$(call gated_fail,$(MERGES_DIR)/runs/mutant/simulator)
	@$(call gated_fail,$(MERGES_DIR)/runs/mutant/two_state)
