# ----------------------------------------------------------------------
# tests.mk  Own tests that the sign-off bench cannot hold
# ----------------------------------------------------------------------

# Included by the Makefile after tools.mk and scripts/own/own.mk.

TESTS_DIR := $(BUILD_DIR)/tests

.PHONY: tests test-bist-fault test-bist-fault-case

# The derivative has its own memory-test benches, for its 19 macros
ifeq ($(GRADE),wide)
tests: test-bist-fault-wide test-bist-fault-wide-case test-units-wide test-units-wide-case
else
tests: test-bist-fault test-bist-fault-case
endif

# ----------------------------------------------------------------------
# Memory test against stuck cells
# ----------------------------------------------------------------------

# The bench sets one cell of a macro model from outside the design, which
# the sign-off bench may not do, so this test runs here.
BIST_FAULT_BENCH := tests/own/own_regulator.sv tests/own/own_mesh.sv tb/sf_ahb_master.sv tests/own/own_bist_fault_tb.sv
BIST_FAULT_DIR   := $(TESTS_DIR)/bist_fault

test-bist-fault: $(BIST_FAULT_DIR)/simulator.log

$(BIST_FAULT_DIR)/simulator.log: $(BIST_FAULT_BENCH) tests/own/own_top_env.svh $(TOP_RTL) $(MODEL_RTL)
	@mkdir -p $(@D)
	@$(call simulate,-Itests/own $(BIST_FAULT_BENCH) $(TOP_RTL) $(MODEL_RTL) $(CELL_MODELS),own_bist_fault_tb,1,$@.run); \
	  tclsh scripts/own/sim_verdict.tcl $@.run $$?
	@mv $@.run $@

# An engine that compares bit 0 alone must miss most stuck cells
BIST_FAULT_CASE := $(TESTS_DIR)/bist_fault_case
BIST_CASE_RTL   := $(filter-out rtl/common/sf_bist_march.v,$(TOP_RTL)) $(BIST_FAULT_CASE)/sf_bist_march.v

test-bist-fault-case: $(BIST_FAULT_BENCH) tests/own/own_top_env.svh $(TOP_RTL) $(MODEL_RTL)
	@mkdir -p $(BIST_FAULT_CASE)
	@sed 's/assign mismatch = expect_q ? ~&rdata : |rdata;/assign mismatch = expect_q ? ~rdata[0] : rdata[0];/' \
	  rtl/common/sf_bist_march.v > $(BIST_FAULT_CASE)/sf_bist_march.v
	@! cmp -s rtl/common/sf_bist_march.v $(BIST_FAULT_CASE)/sf_bist_march.v
	@$(call own_expect_fail,$(call simulate,-Itests/own $(BIST_FAULT_BENCH) $(BIST_CASE_RTL) $(MODEL_RTL) $(CELL_MODELS), \
	    own_bist_fault_tb,1,$(BIST_FAULT_CASE)/simulator.log); tclsh scripts/own/sim_verdict.tcl $(BIST_FAULT_CASE)/simulator.log $$?, \
	    $(BIST_FAULT_CASE)/verdict.out,BIST_FAIL 00000000)

# ----------------------------------------------------------------------
# Tracker mutants proved from reset
# ----------------------------------------------------------------------

# Sign-off's mutant 98 of the top holds the valid bit of entry 29 at 1 in
# the evicted-region match, and no port shows it. It is proved equal to the
# tracker's RTL. The same proof of mutant 100, which the bench kills (the
# region tag compare of entry 6 stuck at 0), must end in a difference, so
# that the proof is seen to fail. Both take the same invariant, so the two
# jobs differ in the mutated line alone.
TRACKER_FILE    := rtl/top/sf_tracker.v
TRACKER_PARTS   := rtl/common/sf_clock_gate.v rtl/common/sf_sram_tp_32x46.v
MUTANT_98_PASS  := $(TESTS_DIR)/mutant_98/proof.pass
MUTANT_100_FAIL := $(TESTS_DIR)/mutant_100/proof.fail

.PHONY: proof-mutants

proof-mutants: $(MUTANT_98_PASS) $(MUTANT_100_FAIL)

$(MUTANT_98_PASS) $(MUTANT_100_FAIL): MUTANT_UNIT  = sf_tracker
$(MUTANT_98_PASS) $(MUTANT_100_FAIL): MUTANT_FILE  = $(TRACKER_FILE)
$(MUTANT_98_PASS) $(MUTANT_100_FAIL): MUTANT_RTL   = $(TRACKER_PARTS)
$(MUTANT_98_PASS) $(MUTANT_100_FAIL): MUTANT_HINTS = tools/mutant_98.lec

$(MUTANT_98_PASS):  MUTANT_EDIT   = s/evict_load_any & valid_q\[k\] &/evict_load_any \& (valid_q[k] | (k == 29)) \&/
$(MUTANT_98_PASS):  MUTANT_EXPECT = equal
$(MUTANT_100_FAIL): MUTANT_EDIT   = s/(line\[38\*k + 14 +: 24\] == result_evict_tag)/((line[38*k + 14 +: 24] == result_evict_tag) \& (k != 6))/
$(MUTANT_100_FAIL): MUTANT_EXPECT = different

$(MUTANT_98_PASS) $(MUTANT_100_FAIL): $(TRACKER_FILE) $(TRACKER_PARTS) tools/mutant_98.lec tools/tools.mk
	$(prove_mutant)

# ----------------------------------------------------------------------
# Memory test of the 256x256 part against stuck cells
# ----------------------------------------------------------------------

# Made with GRADE=wide, whose TOP_RTL and MODEL_RTL are the part's patched
# sources. Each 256x256 macro must set both status bits of its way pairs.
.PHONY: test-bist-fault-wide test-bist-fault-wide-case test-units-wide test-units-wide-case

BIST_WIDE_BENCH := tests/own/own_regulator.sv tests/own/own_mesh.sv tb/sf_ahb_master.sv tests/own/own_bist_fault_wide_tb.sv
BIST_WIDE_DIR   := $(TESTS_DIR)/bist_fault_wide
BIST_WIDE_CASE  := $(TESTS_DIR)/bist_fault_wide_case
WIDE_ONLY        = $(if $(filter wide,$(GRADE)),,$(error $@ needs GRADE=wide))

test-bist-fault-wide: $(BIST_WIDE_DIR)/simulator.log

$(BIST_WIDE_DIR)/simulator.log: $(BIST_WIDE_BENCH) tests/own/own_top_env.svh $(TOP_RTL) $(MODEL_RTL)
	$(WIDE_ONLY)
	@mkdir -p $(@D)
	@$(call simulate,-Itests/own $(BIST_WIDE_BENCH) $(TOP_RTL) $(MODEL_RTL) $(CELL_MODELS),own_bist_fault_wide_tb,1,$@.run); \
	  tclsh scripts/own/sim_verdict.tcl $@.run $$?
	@mv $@.run $@

# Two bad inputs, each of which must fail: an engine that compares only the
# low 128 bits of a word misses a stuck cell in the upper half of a 256x256
# word, and a bank that leaves out status bits 1 and 3 reports one way pair
# of each precise macro only.
BIST_WIDE_MARCH    := $(filter %/rtl/common/sf_bist_march.v,$(TOP_RTL))
BIST_WIDE_BIST     := $(filter %/rtl/bank/sf_bank_bist.v,$(TOP_RTL))
BIST_LOW_HALF      := $(BIST_WIDE_CASE)/low_half/sf_bist_march.v
BIST_UNMIRRORED    := $(BIST_WIDE_CASE)/unmirrored/sf_bank_bist.v
BIST_LOW_HALF_EDIT := s/assign mismatch = expect_q ? ~&rdata : |rdata;/assign mismatch = expect_q ? ~\&rdata[(DATA_WIDTH > 128 ? 128 : DATA_WIDTH) - 1:0] : |rdata[(DATA_WIDTH > 128 ? 128 : DATA_WIDTH) - 1:0];/

test-bist-fault-wide-case: $(BIST_WIDE_BENCH) tests/own/own_top_env.svh $(TOP_RTL) $(MODEL_RTL)
	$(WIDE_ONLY)
	@mkdir -p $(dir $(BIST_LOW_HALF)) $(dir $(BIST_UNMIRRORED))
	@sed '$(BIST_LOW_HALF_EDIT)' \
	  $(BIST_WIDE_MARCH) > $(BIST_LOW_HALF)
	@! cmp -s $(BIST_WIDE_MARCH) $(BIST_LOW_HALF)
	@$(call own_expect_fail,$(call simulate,-Itests/own $(BIST_WIDE_BENCH) $(filter-out $(BIST_WIDE_MARCH),$(TOP_RTL)) \
	    $(BIST_LOW_HALF) $(MODEL_RTL) $(CELL_MODELS),own_bist_fault_wide_tb,1,$(dir $(BIST_LOW_HALF))simulator.log); \
	    tclsh scripts/own/sim_verdict.tcl $(dir $(BIST_LOW_HALF))simulator.log $$?, \
	    $(dir $(BIST_LOW_HALF))verdict.out,BIST_FAIL 00000000$(comma) expected 00000018)
	@sed "s/{2{engine_fail\[1\]}}, {2{engine_fail\[0\]}}/1'b0, engine_fail[1], 1'b0, engine_fail[0]/" \
	  $(BIST_WIDE_BIST) > $(BIST_UNMIRRORED)
	@! cmp -s $(BIST_WIDE_BIST) $(BIST_UNMIRRORED)
	@$(call own_expect_fail,$(call simulate,-Itests/own $(BIST_WIDE_BENCH) $(filter-out $(BIST_WIDE_BIST),$(TOP_RTL)) \
	    $(BIST_UNMIRRORED) $(MODEL_RTL) $(CELL_MODELS),own_bist_fault_wide_tb,1,$(dir $(BIST_UNMIRRORED))simulator.log); \
	    tclsh scripts/own/sim_verdict.tcl $(dir $(BIST_UNMIRRORED))simulator.log $$?, \
	    $(dir $(BIST_UNMIRRORED))verdict.out,BIST_FAIL 00000008$(comma) expected 00000018)

# ----------------------------------------------------------------------
# 256x256 wrapper and its March engine
# ----------------------------------------------------------------------

# Unit testbench of the part's wrapper, in both simulators. Its bad input
# is the same low-half engine as above, which must miss the stuck cells in
# the upper half of the word.
UNITS_WIDE_DIR   := $(TESTS_DIR)/units_wide
UNITS_WIDE_RTL   := $(filter %/rtl/common/sf_bist_march.v %/rtl/common/sf_clock_gate.v %/rtl/common/sf_sram_sp_256x256.v,$(BANK_RTL)) \
                    $(filter %/rtl/models/fakeram7_256x256.v,$(MODEL_RTL))
UNITS_WIDE_FILES := tests/units/sf_units_wide_tb.sv $(UNITS_WIDE_RTL)

test-units-wide: $(UNITS_WIDE_DIR)/verilator.log $(UNITS_WIDE_DIR)/simulator.log

$(UNITS_WIDE_DIR)/verilator.log: $(UNITS_WIDE_FILES)
	$(WIDE_ONLY)
	@mkdir -p $(@D)
	@rm -rf $(@D)/verilator
	@$(call verilate,$(UNITS_WIDE_FILES) $(CELL_MODELS),sf_units_wide_tb,$(@D)/verilator,$@.run) \
	  || { tail -n 20 $@.run; exit 1; }
	@grep -qx 'UNITS PASS' $@.run || { tail -n 20 $@.run; exit 1; }
	@mv $@.run $@
	@echo "$@: UNITS PASS"

$(UNITS_WIDE_DIR)/simulator.log: $(UNITS_WIDE_FILES)
	$(WIDE_ONLY)
	@mkdir -p $(@D)
	@$(call simulate,$(UNITS_WIDE_FILES) $(CELL_MODELS),sf_units_wide_tb,1,$@.run) \
	  || { tail -n 20 $@.run; exit 1; }
	@grep -qx 'UNITS PASS' $@.run || { tail -n 20 $@.run; exit 1; }
	@mv $@.run $@
	@echo "$@: UNITS PASS"

UNITS_WIDE_CASE := $(TESTS_DIR)/units_wide_case

test-units-wide-case: $(UNITS_WIDE_FILES)
	$(WIDE_ONLY)
	@mkdir -p $(UNITS_WIDE_CASE)
	@sed '$(BIST_LOW_HALF_EDIT)' \
	  $(BIST_WIDE_MARCH) > $(UNITS_WIDE_CASE)/sf_bist_march.v
	@! cmp -s $(BIST_WIDE_MARCH) $(UNITS_WIDE_CASE)/sf_bist_march.v
	@$(call own_expect_fail,$(call simulate,$(filter-out $(BIST_WIDE_MARCH),$(UNITS_WIDE_FILES)) $(UNITS_WIDE_CASE)/sf_bist_march.v \
	    $(CELL_MODELS),sf_units_wide_tb,1,$(UNITS_WIDE_CASE)/simulator.log) && grep -qx 'UNITS PASS' $(UNITS_WIDE_CASE)/simulator.log; \
	    status=$$?; cat $(UNITS_WIDE_CASE)/simulator.log; exit $$status, \
	    $(UNITS_WIDE_CASE)/verdict.out,BIST missed the stuck cell at word 78 bit 128 stuck at 0)
