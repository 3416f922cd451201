# ----------------------------------------------------------------------
# gated.mk  Late reads of clock-gated macros, both simulators
# ----------------------------------------------------------------------

# Included by the Makefile after tools.mk.

.PHONY: gated-macro-check

# The models in tests/models spoil the read data one clock cycle after an
# access, which the macro clock gates otherwise hide (DR-41). A copy of
# the sources whose B3 decision takes the precise read data from the
# macros one edge late must fail one bench run in both simulators, and
# the sources as given must pass it. GATED_SRC may name another part's
# patched sources, GATED_DIR then a folder of its own.
GATED_SRC      ?= $(BUILD_DIR)/eco/src
GATED_DIR      ?= $(BUILD_DIR)/gated
GATED_FILE     ?= rtl/bank/sf_bank_lookup.v
GATED_EDIT     ?= s/\.precise_data  (b2_precise),/.precise_data  (mem_read_precise),/
GATED_PLUSARGS ?= +test=latency +period_ns=1.176
GATED_MODELS   ?= tests/models/fakeram_256x128_gated.v tests/models/fakeram7_256x34_gated.v \
                  tests/models/fakeram7_256x256_gated.v

# Top-level bench of the sources under a folder, with the new models
gated_bench = -I$(1)/tb $(addprefix $(1)/tb/,sf_tb_pkg.sv sf_mesh_stop.sv sf_ahb_master.sv sf_regulator.sv iapetus_sf_tb.sv) \
              $(1)/rtl/common/*.v $(1)/rtl/bank/*.v $(1)/rtl/top/*.v \
              $(1)/rtl/models/fakeregfile_32x46.v $(1)/rtl/models/fakeregfile_64x64.v $(GATED_MODELS) $(CELL_MODELS)

# Verdicts: $(call gated_pass,RUN) and $(call gated_fail,RUN) read RUN.log
# and RUN.status. A failure counts only with the bench's own verdict, so
# that a run which did not build or start is never taken as caught.
gated_pass = if test "$$(cat $(1).status)" = 0 && grep -qx 'BENCH PASS' $(1).log && ! grep -q '^BENCH FAIL' $(1).log; \
             then echo "$(1): BENCH PASS"; \
             else tail -n 5 $(1).log 2>/dev/null; echo "$(1): should pass and did not"; exit 1; fi

gated_fail = if test -f $(1).log && grep -q '^BENCH FAIL' $(1).log && ! grep -qx 'BENCH PASS' $(1).log; \
             then grep -m 3 -E '^(ERROR|BENCH FAIL)' $(1).log | sed 's|^|$(1): |'; \
             else tail -n 5 $(1).log 2>/dev/null; echo "$(1): should fail with a bench verdict and did not"; exit 1; fi

# One bench run in each simulator: $(call gated_run,ROOT,NAME)
# The two-state build takes no plusargs, so they follow the log's name
# and reach the program's command line.
define gated_run
	rm -rf $(GATED_DIR)/$(2)
	mkdir -p $(GATED_DIR)/$(2)
	$(call simulate,$(call gated_bench,$(1)) $(GATED_PLUSARGS),iapetus_sf_tb,1,$(GATED_DIR)/$(2)/simulator.log); \
	  echo $$? > $(GATED_DIR)/$(2)/simulator.status
	$(call verilate,$(call gated_bench,$(1)),iapetus_sf_tb,$(GATED_DIR)/$(2)/two_state,$(GATED_DIR)/$(2)/two_state.log $(GATED_PLUSARGS)); \
	  echo $$? > $(GATED_DIR)/$(2)/two_state.status
endef

gated-macro-check:
	rm -rf $(GATED_DIR)/mutant
	mkdir -p $(GATED_DIR)/mutant
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(GATED_DIR)/mutant/
	sed -i '$(GATED_EDIT)' $(GATED_DIR)/mutant/$(GATED_FILE)
	test "$$(diff $(GATED_SRC)/$(GATED_FILE) $(GATED_DIR)/mutant/$(GATED_FILE) | grep -c '^>')" = 1
	$(call gated_run,$(GATED_DIR)/mutant,late)
	$(call gated_run,$(GATED_SRC),given)
	@$(call gated_fail,$(GATED_DIR)/late/simulator)
	@$(call gated_fail,$(GATED_DIR)/late/two_state)
	@$(call gated_pass,$(GATED_DIR)/given/simulator)
	@$(call gated_pass,$(GATED_DIR)/given/two_state)
