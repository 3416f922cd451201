# ----------------------------------------------------------------------
# regions.mk  Evicted regions with the top tag bit set, both simulators
# ----------------------------------------------------------------------

# Included by the Makefile after linktests.mk. It calls the bench list and
# the verdicts of gated.mk.

.PHONY: regions-check ci-regions ci-regions-1g ci-regions-lp ci-regions-wide

# The other bench runs take region tags from a counter, so no region that
# they evict has tag bit 23 (address bit 43) set. The two runs of the
# bench patch below evict regions at both values of that bit, and send a
# request to the evicted region (region_tags) or to the region whose tag
# differs in bit 23 alone (region_twins) in each cycle around the
# eviction's result. A copy whose tracker leaves bit 37 of the message's
# line out of the same-cycle region compare must fail each run, with the
# words of that run, in both simulators, and the copy as given must pass
# both. REGIONS_SRC may name another part's patched sources.
REGIONS_SRC    ?= $(BUILD_DIR)/eco/src
REGIONS_DIR    := $(BUILD_DIR)/regions
REGIONS_PATCH  := tests/regions_bench.patch
REGIONS_FILE   := rtl/top/sf_tracker.v
REGIONS_EDIT   := /assign bypass_hit/s/msg_line\[37:14\]/msg_line[36:14]/

# The 1 GHz part runs at its own clock
REGIONS_PERIOD := $(if $(filter 1g,$(GRADE)),1.0,1.176)

# Words of the failure that each run must show on the mutated copy
REGIONS_REASON_region_tags  := COMP_UNIQUE while agents .* still hold the line
REGIONS_REASON_region_twins := waited for the region responses of that eviction

# One run in each simulator: $(call regions_run,COPY,TEST). The two-state
# model of a copy is built by its first run, and the second finds its
# sources unchanged and skips the build.
define regions_run
	mkdir -p $(REGIONS_DIR)/runs/$(1)/$(2)
	$(call simulate,$(call gated_bench,$(REGIONS_DIR)/$(1)) +test=$(2) +period_ns=$(REGIONS_PERIOD),iapetus_sf_tb,1,$(REGIONS_DIR)/runs/$(1)/$(2)/simulator.log); \
	  echo $$? > $(REGIONS_DIR)/runs/$(1)/$(2)/simulator.status
	$(call verilate,$(call gated_bench,$(REGIONS_DIR)/$(1)),iapetus_sf_tb,$(REGIONS_DIR)/runs/$(1)/two_state,$(REGIONS_DIR)/runs/$(1)/$(2)/two_state.log \
	  +test=$(2) +period_ns=$(REGIONS_PERIOD)); \
	  echo $$? > $(REGIONS_DIR)/runs/$(1)/$(2)/two_state.status
endef

# A failure of the mutated copy counts only with the words of its own run
regions_fail = $(call gated_fail,$(1)); \
               grep -q '^BENCH FAIL.*$(REGIONS_REASON_$(2))' $(1).log \
               || { echo "$(1): fails, but not with '$(REGIONS_REASON_$(2))'"; exit 1; }

regions-check: $(REGIONS_PATCH)
	rm -rf $(REGIONS_DIR)/given $(REGIONS_DIR)/mutant $(REGIONS_DIR)/runs
	mkdir -p $(REGIONS_DIR)/given $(REGIONS_DIR)/runs
	cp -r $(REGIONS_SRC)/rtl $(REGIONS_SRC)/tb $(REGIONS_DIR)/given/
	patch -d $(REGIONS_DIR)/given -p1 --batch --forward < $(REGIONS_PATCH)
	cp -r $(REGIONS_DIR)/given $(REGIONS_DIR)/mutant
	sed -i '$(REGIONS_EDIT)' $(REGIONS_DIR)/mutant/$(REGIONS_FILE)
	diff -r $(REGIONS_DIR)/given $(REGIONS_DIR)/mutant > $(REGIONS_DIR)/mutant.diff; test $$? -le 1
	test "$$(grep -c '^[<>]' $(REGIONS_DIR)/mutant.diff) $$(wc -l < $(REGIONS_DIR)/mutant.diff)" = "2 5" \
	  || { cat $(REGIONS_DIR)/mutant.diff; echo "the mutant must differ from the given copy in one line"; exit 1; }
	$(call regions_run,given,region_tags)
	$(call regions_run,given,region_twins)
	$(call regions_run,mutant,region_tags)
	$(call regions_run,mutant,region_twins)
	@$(call gated_pass,$(REGIONS_DIR)/runs/given/region_tags/simulator)
	@$(call gated_pass,$(REGIONS_DIR)/runs/given/region_tags/two_state)
	@$(call gated_pass,$(REGIONS_DIR)/runs/given/region_twins/simulator)
	@$(call gated_pass,$(REGIONS_DIR)/runs/given/region_twins/two_state)
	@$(call regions_fail,$(REGIONS_DIR)/runs/mutant/region_tags/simulator,region_tags)
	@$(call regions_fail,$(REGIONS_DIR)/runs/mutant/region_tags/two_state,region_tags)
	@$(call regions_fail,$(REGIONS_DIR)/runs/mutant/region_twins/simulator,region_twins)
	@$(call regions_fail,$(REGIONS_DIR)/runs/mutant/region_twins/two_state,region_twins)

# One target for each part, for ci-checks
ci-regions:
	$(MAKE) regions-check

ci-regions-1g:
	$(MAKE) GRADE=1g regions-check

ci-regions-lp:
	$(MAKE) GRADE=lp regions-check

ci-regions-wide:
	$(MAKE) GRADE=wide regions-check
