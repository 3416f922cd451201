# ----------------------------------------------------------------------
# linktests.mk  Link fall, memory test length and single-snoop rate
# ----------------------------------------------------------------------

# Included by the Makefile after merges.mk. It calls the bench list and
# the verdicts of gated.mk.

.PHONY: linktests-check ci-linktests ci-linktests-1g ci-linktests-lp ci-linktests-wide

# The runs of the bench patch below check a request at the fall of the
# link and one edge after it, the length of a bank memory test, and the
# lookup rate with single-agent snoop responses. Each must pass on the
# sources as given and fail, for its own reason, on a copy with the three
# RTL patches below reversed, which is release 1.4's RTL. LINKTESTS_SRC may
# name another part's patched sources.
LINKTESTS_SRC    ?= $(BUILD_DIR)/eco/src
LINKTESTS_DIR    := $(BUILD_DIR)/linktests
LINKTESTS_PATCH  := tests/linktests_bench.patch

# The 1 GHz part runs at its own clock
LINKTESTS_PERIOD := $(if $(filter 1g,$(GRADE)),1.0,1.176)

# In the reverse of the order in which eco-sources applies them
LINKTESTS_RTL_PATCHES := eco/link_fall_rtl.patch eco/late_slot_rtl.patch eco/bist_clear_rtl.patch

# Words of the failure that each run must show on release 1.4
LINKTESTS_REASON_link_fall_edge := sampled at the edge of the link fall is not answered
LINKTESTS_REASON_link_fall_next := sampled one edge after the link fall was dropped
LINKTESTS_REASON_bist_length    := cycles after the end of the start write, over
LINKTESTS_REASON_single_snoops  := lookups per cycle at .* under 0.900

# One run in each simulator: $(call linktests_run,ROOT,COPY,TEST). The
# two-state model of a copy is built by its first run, and the others
# find its sources unchanged and skip the build.
define linktests_run
	mkdir -p $(LINKTESTS_DIR)/runs/$(2)/$(3)
	$(call simulate,$(call gated_bench,$(1)) +test=$(3) +period_ns=$(LINKTESTS_PERIOD),iapetus_sf_tb,1,$(LINKTESTS_DIR)/runs/$(2)/$(3)/simulator.log); \
	  echo $$? > $(LINKTESTS_DIR)/runs/$(2)/$(3)/simulator.status
	$(call verilate,$(call gated_bench,$(1)),iapetus_sf_tb,$(LINKTESTS_DIR)/runs/$(2)/two_state,$(LINKTESTS_DIR)/runs/$(2)/$(3)/two_state.log \
	  +test=$(3) +period_ns=$(LINKTESTS_PERIOD)); \
	  echo $$? > $(LINKTESTS_DIR)/runs/$(2)/$(3)/two_state.status
endef

# A failure on release 1.4 counts only with the words of its own test
linktests_fail = $(call gated_fail,$(1)); \
                 grep -q '^BENCH FAIL.*$(LINKTESTS_REASON_$(2))' $(1).log \
                 || { echo "$(1): fails, but not with '$(LINKTESTS_REASON_$(2))'"; exit 1; }

linktests-check: $(LINKTESTS_PATCH)
	@missing=""; for file in $(LINKTESTS_RTL_PATCHES); do test -f $$file || missing="$$missing $$file"; done; \
	  test -z "$$missing" || { echo "linktests-check cannot run: release 1.4's RTL is made by reversing$$missing, which does not exist"; exit 1; }
	rm -rf $(LINKTESTS_DIR)/given $(LINKTESTS_DIR)/release_1.4 $(LINKTESTS_DIR)/runs
	mkdir -p $(LINKTESTS_DIR)/given
	cp -r $(LINKTESTS_SRC)/rtl $(LINKTESTS_SRC)/tb $(LINKTESTS_DIR)/given/
	patch -d $(LINKTESTS_DIR)/given -p1 --batch --forward < $(LINKTESTS_PATCH)
	cp -r $(LINKTESTS_DIR)/given $(LINKTESTS_DIR)/release_1.4
	for file in $(LINKTESTS_RTL_PATCHES); do \
	  patch -d $(LINKTESTS_DIR)/release_1.4 -p1 --batch --forward -R < $$file \
	    || { echo "$$file does not reverse on $(LINKTESTS_SRC), which must hold it"; exit 1; }; done
	$(call linktests_run,$(LINKTESTS_DIR)/given,given,link_fall_edge)
	$(call linktests_run,$(LINKTESTS_DIR)/given,given,link_fall_next)
	$(call linktests_run,$(LINKTESTS_DIR)/given,given,bist_length)
	$(call linktests_run,$(LINKTESTS_DIR)/given,given,single_snoops)
	$(call linktests_run,$(LINKTESTS_DIR)/release_1.4,release_1.4,link_fall_edge)
	$(call linktests_run,$(LINKTESTS_DIR)/release_1.4,release_1.4,link_fall_next)
	$(call linktests_run,$(LINKTESTS_DIR)/release_1.4,release_1.4,bist_length)
	$(call linktests_run,$(LINKTESTS_DIR)/release_1.4,release_1.4,single_snoops)
	@$(call gated_pass,$(LINKTESTS_DIR)/runs/given/link_fall_edge/simulator)
	@$(call gated_pass,$(LINKTESTS_DIR)/runs/given/link_fall_edge/two_state)
	@$(call gated_pass,$(LINKTESTS_DIR)/runs/given/link_fall_next/simulator)
	@$(call gated_pass,$(LINKTESTS_DIR)/runs/given/link_fall_next/two_state)
	@$(call gated_pass,$(LINKTESTS_DIR)/runs/given/bist_length/simulator)
	@$(call gated_pass,$(LINKTESTS_DIR)/runs/given/bist_length/two_state)
	@$(call gated_pass,$(LINKTESTS_DIR)/runs/given/single_snoops/simulator)
	@$(call gated_pass,$(LINKTESTS_DIR)/runs/given/single_snoops/two_state)
	@$(call linktests_fail,$(LINKTESTS_DIR)/runs/release_1.4/link_fall_edge/simulator,link_fall_edge)
	@$(call linktests_fail,$(LINKTESTS_DIR)/runs/release_1.4/link_fall_edge/two_state,link_fall_edge)
	@$(call linktests_fail,$(LINKTESTS_DIR)/runs/release_1.4/link_fall_next/simulator,link_fall_next)
	@$(call linktests_fail,$(LINKTESTS_DIR)/runs/release_1.4/link_fall_next/two_state,link_fall_next)
	@$(call linktests_fail,$(LINKTESTS_DIR)/runs/release_1.4/bist_length/simulator,bist_length)
	@$(call linktests_fail,$(LINKTESTS_DIR)/runs/release_1.4/bist_length/two_state,bist_length)
	@$(call linktests_fail,$(LINKTESTS_DIR)/runs/release_1.4/single_snoops/simulator,single_snoops)
	@$(call linktests_fail,$(LINKTESTS_DIR)/runs/release_1.4/single_snoops/two_state,single_snoops)
	@grep -h '^FIGURE' $(LINKTESTS_DIR)/runs/given/*/simulator.log | sed 's|^|$(LINKTESTS_DIR)/given: |'

# One target for each part, for ci-checks
ci-linktests:
	$(MAKE) linktests-check

ci-linktests-1g:
	$(MAKE) GRADE=1g linktests-check

ci-linktests-lp:
	$(MAKE) GRADE=lp linktests-check

ci-linktests-wide:
	$(MAKE) GRADE=wide linktests-check
