# ----------------------------------------------------------------------
# tests.mk  Own tests that the sign-off bench cannot hold
# ----------------------------------------------------------------------

# Included by the Makefile after tools.mk and scripts/own/own.mk.

TESTS_DIR := $(BUILD_DIR)/tests

.PHONY: tests test-bist-fault test-bist-fault-case

tests: test-bist-fault test-bist-fault-case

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
