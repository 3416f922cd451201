# ----------------------------------------------------------------------
# own.mk  Targets of the project's own checks
# ----------------------------------------------------------------------

# Included by the Makefile after tools.mk and flow.mk. Every check prints
# its FIGURE lines and ends with PASS or FAIL.

OWN_DIR := $(BUILD_DIR)/own

BANK_LAYOUT_DIR ?= $(BUILD_DIR)/sf_bank
TOP_LAYOUT_DIR  ?= $(BUILD_DIR)/iapetus_sf
BANK_LEF        ?= $(BANK_LAYOUT_DIR)/views/sf_bank.lef

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

OWN_BANK_FINAL ?= $(BANK_LAYOUT_DIR)/5_final.v
OWN_TOP_FINAL  ?= $(TOP_FINAL).v
OWN_BANK_DEF   ?= $(BANK_LAYOUT_DIR)/5_final.def
OWN_TOP_DEF    ?= $(TOP_FINAL).def

# The top netlist of the VDD_SF-off run: the synthesized one until the
# top is signed off, then the final one
OWN_TOP_SYNTH ?= $(TOP_NETLIST)
OWN_RAIL_TOP  ?= $(OWN_TOP_SYNTH)

# The bank RTL of the part, whose top module the rail model wraps
OWN_BANK_SOURCE ?= rtl/bank/sf_bank.v

# The top's constraints of each mode
own_sdc ?= constraints/iapetus_sf_$(1).sdc

# Targets of the specification
OWN_SLVT_PCT     := 28
OWN_IDLE_PCT     := 15
OWN_UTILIZATION  := 53
OWN_ASPECT       := 1.3

# Skew allowance between the levels, from the plan's boundary budget
OWN_SKEW_PS      ?= 40

# The testbench's files and its workload run, as design.json lists them
OWN_TB_FILES     := tb/sf_tb_pkg.sv tb/sf_mesh_stop.sv tb/sf_ahb_master.sv tb/sf_regulator.sv tb/iapetus_sf_tb.sv
OWN_LOAD_FROM_PS := 2000000

# Idle window of the idle bench, after start-up
OWN_IDLE_FROM_PS := 5000000

# ----------------------------------------------------------------------
# Models and netlist copies
# ----------------------------------------------------------------------

# The checks take the netlists and layouts as they are. Copies are made
# afresh on every run and name their sources in no prerequisite, so that
# a check never starts a synthesis or layout run.
.PHONY: own-always

# The kit's cell models without `celldefine, so that a run records the
# activity of every cell pin
OWN_KIT_MODELS   := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
OWN_CELL_MODELS  := $(addprefix $(OWN_DIR)/models/,$(notdir $(OWN_KIT_MODELS)))
OWN_MODELS       := $(OWN_CELL_MODELS) $(MODEL_RTL)

$(OWN_DIR)/models/%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed -e '/^\s*`celldefine/d' -e '/^\s*`endcelldefine/d' $< > $@

# Simulation copies name every cell by its RVT model; timing copies keep
# the flavours. Both leave out fill and tap cells.
$(OWN_DIR)/sim/sf_bank_final.v: scripts/own/netlist_copy.tcl own-always
	@mkdir -p $(@D)
	@tclsh scripts/own/netlist_copy.tcl -rvt $(OWN_BANK_FINAL) $@

$(OWN_DIR)/sim/iapetus_sf_final.v: scripts/own/netlist_copy.tcl own-always
	@mkdir -p $(@D)
	@tclsh scripts/own/netlist_copy.tcl -rvt $(OWN_TOP_FINAL) $@

$(OWN_DIR)/sim/sf_bank_synth.v: scripts/own/netlist_copy.tcl own-always
	@mkdir -p $(@D)
	@tclsh scripts/own/netlist_copy.tcl -rvt $(BANK_NETLIST) $@

$(OWN_DIR)/sim/iapetus_sf_synth.v: scripts/own/netlist_copy.tcl own-always
	@mkdir -p $(@D)
	@tclsh scripts/own/netlist_copy.tcl -rvt $(OWN_TOP_SYNTH) $@

$(OWN_DIR)/sim/iapetus_sf_rail.v: scripts/own/netlist_copy.tcl own-always
	@mkdir -p $(@D)
	@tclsh scripts/own/netlist_copy.tcl -rvt $(OWN_RAIL_TOP) $@

# The bank RTL under another name, inside the bank's rail model
$(OWN_DIR)/sim/own_bank_core.v: $(OWN_BANK_SOURCE) scripts/own/netlist_copy.tcl
	@mkdir -p $(@D)
	@tclsh scripts/own/netlist_copy.tcl $< $@ sf_bank own_bank_core

$(OWN_DIR)/sta/sf_bank.v: scripts/own/netlist_copy.tcl own-always
	@mkdir -p $(@D)
	@tclsh scripts/own/netlist_copy.tcl $(OWN_BANK_FINAL) $@

$(OWN_DIR)/sta/iapetus_sf.v: scripts/own/netlist_copy.tcl own-always
	@mkdir -p $(@D)
	@tclsh scripts/own/netlist_copy.tcl $(OWN_TOP_FINAL) $@

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Each level is extracted as sign-off extracts it: by OpenROAD, from the
# final DEF, with the kit's via resistance in ohms by cut layer, which the
# technology LEF leaves out. The router's own extractor spreads a long
# segment's coupling along the wire, and read a path of the recovered
# top on the denser grid about 40 ps slower than sign-off did.
OWN_CUT_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

own_extract = env EXTRACT_DEF=$(1) EXTRACT_LEFS='$(2)' EXTRACT_SPEF=$@ EXTRACT_CUTS='$(OWN_CUT_OHMS)' \
                EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
                openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl > $(basename $@).out 2>&1 \
                || { $(call own_lines,$(basename $@).out); exit 1; }

$(OWN_DIR)/spef/sf_bank.spef: flow/common/extract.tcl own-always
	@mkdir -p $(@D)
	@$(call own_extract,$(OWN_BANK_DEF),$(SYNTH_LEFS))

$(OWN_DIR)/spef/iapetus_sf.spef: flow/common/extract.tcl own-always
	@mkdir -p $(@D)
	@$(call own_extract,$(OWN_TOP_DEF),$(SYNTH_LEFS) $(BANK_LEF))

# ----------------------------------------------------------------------
# Functions
# ----------------------------------------------------------------------

# A script's own lines, without the tool's messages
own_lines = grep -Ev '^(\[|read |generated-by|Warning [0-9]+: )' $(1)

# $(call own_layout,SCRIPT,NAME,VARIABLES): a router script in OWN_DIR/NAME
own_layout = mkdir -p $(dir $(OWN_DIR)/$(2)); \
             env $(3) $(call layout,$(1),$(OWN_DIR)/$(2).log) > $(OWN_DIR)/$(2).out 2>&1; \
             status=$$?; $(call own_lines,$(OWN_DIR)/$(2).out); exit $$status

# $(call own_timing,SCRIPT,NAME,VARIABLES): a timer script in OWN_DIR/NAME
OWN_STA ?= sta

own_timing = mkdir -p $(dir $(OWN_DIR)/$(2)); \
             env $(3) $(OWN_STA) -exit -no_splash -threads $(TOOL_THREADS) $(1) > $(OWN_DIR)/$(2).out 2>&1; \
             status=$$?; $(call own_lines,$(OWN_DIR)/$(2).out); exit $$status

# $(call own_judge,LOG): a bench run's figures and verdict
own_judge = status=$$?; tclsh scripts/own/sim_verdict.tcl $(1) $$status

OWN_LEVELS = OWN_BANK_NETLIST=$(OWN_DIR)/sta/sf_bank.v OWN_TOP_NETLIST=$(OWN_DIR)/sta/iapetus_sf.v \
             OWN_BANK_SPEF=$(OWN_DIR)/spef/sf_bank.spef OWN_TOP_SPEF=$(OWN_DIR)/spef/iapetus_sf.spef
OWN_LEVEL_FILES = $(OWN_DIR)/sta/sf_bank.v $(OWN_DIR)/sta/iapetus_sf.v $(OWN_DIR)/spef/sf_bank.spef $(OWN_DIR)/spef/iapetus_sf.spef

# A bad input must fail its check, for the reason given
# $(call own_expect_fail,COMMAND,OUTPUT,TEXT)
own_expect_fail = mkdir -p $(dir $(2)); ( $(1) ) > $(2) 2>&1 && { echo "$(2): the bad input passed"; exit 1; }; \
                  grep -q '$(3)' $(2) || { cat $(2); echo "$(2): failed, but not with: $(3)"; exit 1; }; \
                  echo "$(notdir $(2)): the bad input fails as it should ($(3))"

.PHONY: own-checks own-cases own-scan own-scan-bank own-scan-top own-reset own-reset-bank own-reset-top-rtl \
        own-reset-top-synth own-rail own-slvt own-power own-shape own-shape-bank own-shape-top own-boundary own-flat \
        own-flat-func own-flat-banks_off own-flat-shift

# Every check runs, whatever the others give, and the list of failures
# comes last.
OWN_CHECKS := own-scan-bank own-scan-top own-reset-bank own-reset-top-rtl own-reset-top-synth own-rail \
              own-slvt own-power own-shape-bank own-shape-top own-boundary own-flat-func own-flat-banks_off \
              own-flat-shift

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ----------------------------------------------------------------------
# 1. Scan shift through every chain
# ----------------------------------------------------------------------

own-scan: own-scan-bank own-scan-top

own-scan-bank: $(OWN_DIR)/sim/sf_bank_final.v $(OWN_MODELS)
	@mkdir -p $(OWN_DIR)/scan
	@$(call simulate_gates,tests/own/own_scan_tb.sv $< $(OWN_MODELS) +flops=$$(cat $<.flops),own_scan_tb,,,,$(OWN_DIR)/scan/sf_bank.log); \
	  $(call own_judge,$(OWN_DIR)/scan/sf_bank.log)

own-scan-top: $(OWN_DIR)/sim/iapetus_sf_final.v $(OWN_DIR)/sim/sf_bank_final.v $(OWN_MODELS)
	@mkdir -p $(OWN_DIR)/scan
	@$(call simulate_gates,tests/own/own_scan_tb.sv $(wordlist 1,2,$^) $(OWN_MODELS) \
	    +flops=$$(cat $<.flops) +bank_flops=$$(cat $(word 2,$^).flops),own_scan_tb,LEVEL_TOP,,,$(OWN_DIR)/scan/iapetus_sf.log); \
	  $(call own_judge,$(OWN_DIR)/scan/iapetus_sf.log)

# ----------------------------------------------------------------------
# 2. Control outputs known after reset, from unknown state
# ----------------------------------------------------------------------

OWN_TOP_BENCH := tests/own/own_regulator.sv tests/own/own_mesh.sv tb/sf_ahb_master.sv

own-reset: own-reset-bank own-reset-top-rtl own-reset-top-synth

own-reset-bank: $(OWN_DIR)/sim/sf_bank_synth.v $(OWN_MODELS)
	@mkdir -p $(OWN_DIR)/reset
	@$(call simulate_gates,tests/own/own_reset_bank_tb.sv $< $(OWN_MODELS),own_reset_bank_tb,,,,$(OWN_DIR)/reset/sf_bank_synth.log); \
	  $(call own_judge,$(OWN_DIR)/reset/sf_bank_synth.log)

own-reset-top-rtl: $(OWN_MODELS)
	@mkdir -p $(OWN_DIR)/reset
	@$(call simulate_gates,$(OWN_TOP_BENCH) tests/own/own_reset_top_tb.sv $(TOP_RTL) $(OWN_MODELS),own_reset_top_tb,,tests/own,,$(OWN_DIR)/reset/iapetus_sf_rtl.log); \
	  $(call own_judge,$(OWN_DIR)/reset/iapetus_sf_rtl.log)

own-reset-top-synth: $(OWN_DIR)/sim/iapetus_sf_synth.v $(OWN_DIR)/sim/sf_bank_synth.v $(OWN_MODELS)
	@mkdir -p $(OWN_DIR)/reset
	@$(call simulate_gates,$(OWN_TOP_BENCH) tests/own/own_reset_top_tb.sv $(wordlist 1,2,$^) $(OWN_MODELS),own_reset_top_tb,,tests/own,,$(OWN_DIR)/reset/iapetus_sf_synth.log); \
	  $(call own_judge,$(OWN_DIR)/reset/iapetus_sf_synth.log)

# ----------------------------------------------------------------------
# 3. The top with VDD_SF switched off
# ----------------------------------------------------------------------

# The banks are the bank RTL inside a model that goes unknown with its
# rail, and every flop of the top netlist is watched. Flops start from
# random values, so any unknown comes from the banks.
OWN_RAIL_BANK := tests/own/own_bank_rail.sv $(OWN_DIR)/sim/own_bank_core.v $(filter-out %rtl/bank/sf_bank.v,$(BANK_RTL))

$(OWN_DIR)/rail/registers.sv: $(OWN_DIR)/sim/iapetus_sf_rail.v scripts/own/register_probes.tcl
	@mkdir -p $(@D)
	@tclsh scripts/own/register_probes.tcl $< iapetus_sf own_rail_tb.dut $@

own-rail: $(OWN_DIR)/sim/iapetus_sf_rail.v $(OWN_DIR)/rail/registers.sv $(OWN_DIR)/sim/own_bank_core.v $(OWN_MODELS)
	@$(call simulate_gates,$(OWN_TOP_BENCH) tests/own/own_rail_tb.sv $(OWN_DIR)/rail/registers.sv $< $(OWN_RAIL_BANK) \
	    $(OWN_MODELS),own_rail_tb,,tests/own,1,$(OWN_DIR)/rail/iapetus_sf.log); \
	  $(call own_judge,$(OWN_DIR)/rail/iapetus_sf.log)

# ----------------------------------------------------------------------
# 4. SLVT share
# ----------------------------------------------------------------------

own-slvt:
	@tclsh scripts/own/slvt_share.tcl $(OWN_SLVT_PCT) sf_bank $(OWN_BANK_FINAL) 4 iapetus_sf $(OWN_TOP_FINAL) 1

# ----------------------------------------------------------------------
# 5. Idle power against full load
# ----------------------------------------------------------------------

# Full load is the testbench's workload on the final netlists, idle the
# idle bench, both at the part's clk period. The activity of every net is
# put on the cell pins.
OWN_PERIOD_NS = $(shell awk 'BEGIN { printf "%.3f", $(word 2,$(LIBERTY_CLOCKS_iapetus_sf)) / 1000 }')

$(OWN_DIR)/power/load.saif: $(OWN_DIR)/sim/iapetus_sf_final.v $(OWN_DIR)/sim/sf_bank_final.v $(OWN_MODELS) $(OWN_TB_FILES)
	@mkdir -p $(@D)
	@$(call simulate_activity,$(OWN_TB_FILES) $(wordlist 1,2,$^) $(OWN_MODELS) +test=workload +period_ns=$(OWN_PERIOD_NS),iapetus_sf_tb,tb,iapetus_sf_tb.dut,$(OWN_LOAD_FROM_PS),$@,$(@D)/load.log) \
	  || { tail -n 3 $(@D)/load.log; echo "cannot run: the workload failed on the final netlists"; echo FAIL; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/load.log || { tail -n 3 $(@D)/load.log; echo "cannot run: the workload failed on the final netlists"; echo FAIL; exit 1; }

$(OWN_DIR)/power/idle.saif: $(OWN_DIR)/sim/iapetus_sf_final.v $(OWN_DIR)/sim/sf_bank_final.v $(OWN_MODELS) tests/own/own_idle_tb.sv
	@mkdir -p $(@D)
	@$(call simulate_activity,$(OWN_TOP_BENCH) tests/own/own_idle_tb.sv $(wordlist 1,2,$^) $(OWN_MODELS) +idle_from_ns=$$(($(OWN_IDLE_FROM_PS) / 1000)) \
	    +period_ns=$(OWN_PERIOD_NS),own_idle_tb,tests/own,own_idle_tb.dut,$(OWN_IDLE_FROM_PS),$@,$(@D)/idle.log); \
	  $(call own_judge,$(@D)/idle.log)

$(OWN_DIR)/power/%_pins.saif: $(OWN_DIR)/power/%.saif $(OWN_DIR)/sta/iapetus_sf.v $(OWN_DIR)/sta/sf_bank.v scripts/own/saif_pins.tcl
	@tclsh scripts/own/saif_pins.tcl $< $(if $(filter load,$*),iapetus_sf_tb/dut,own_idle_tb/dut) $(wordlist 2,3,$^) $@

own-power: $(OWN_DIR)/power/load_pins.saif $(OWN_DIR)/power/idle_pins.saif $(OWN_LEVEL_FILES)
	@$(call own_layout,scripts/own/idle_power.tcl,power/power,$(OWN_LEVELS) OWN_SDC=$(call own_sdc,func) OWN_LIMIT_PCT=$(OWN_IDLE_PCT) \
	    OWN_LOAD_SAIF=$< OWN_LOAD_SCOPE=iapetus_sf_tb/dut OWN_IDLE_SAIF=$(word 2,$^) OWN_IDLE_SCOPE=own_idle_tb/dut)

# Bad inputs: the idle run with one switching pin of a top cell unknown
# for 1 ps, and the SDC of the other clk period
$(OWN_DIR)/cases/power_hidden.saif: $(OWN_DIR)/power/idle_pins.saif
	@mkdir -p $(@D)
	@awk '/^\(INSTANCE / { cell = ($$2 !~ /^(own_idle_tb|dut|u_bank[0-9]+)$$/) } \
	      cell && !done && /\(TX 0\) \(TC [1-9]/ { sub(/\(TX 0\)/, "(TX 1)"); done = 1 } \
	      { print } END { exit !done }' $< > $@

OWN_OTHER_SDC = $(filter-out $(call own_sdc,func),constraints/iapetus_sf_func.sdc constraints/iapetus_sf_func_1g.sdc)

# ----------------------------------------------------------------------
# 6. Partition shape, and clocks at the boundary
# ----------------------------------------------------------------------

own-shape: own-shape-bank own-shape-top

own-shape-bank:
	@$(call own_layout,scripts/own/partition_shape.tcl,shape/sf_bank,OWN_LEVEL=sf_bank OWN_DEF=$(OWN_BANK_DEF) \
	    OWN_LEFS='$(SYNTH_LEFS)' OWN_UTILIZATION=$(OWN_UTILIZATION) OWN_ASPECT=$(OWN_ASPECT))

own-shape-top:
	@$(call own_layout,scripts/own/partition_shape.tcl,shape/iapetus_sf,OWN_LEVEL=iapetus_sf OWN_DEF=$(OWN_TOP_DEF) \
	    OWN_LEFS='$(SYNTH_LEFS) $(BANK_LEF)' OWN_PARTITIONS=sf_bank)

own-boundary: $(OWN_LEVEL_FILES)
	@$(call own_layout,scripts/own/boundary_clock.tcl,boundary/func,$(OWN_LEVELS) OWN_SDC=$(call own_sdc,func) OWN_SKEW_PS=$(OWN_SKEW_PS))

# ----------------------------------------------------------------------
# 7. Flat timing across both levels, in every mode
# ----------------------------------------------------------------------

own-flat: own-flat-func own-flat-banks_off own-flat-shift

own-flat-func own-flat-banks_off own-flat-shift: own-flat-%: $(OWN_LEVEL_FILES)
	@$(call own_timing,scripts/own/flat_timing.tcl,flat/$*,$(OWN_LEVELS) OWN_MODE=$* OWN_SDC=$(call own_sdc,$*))

# ----------------------------------------------------------------------
# Bad inputs, each of which its check must fail
# ----------------------------------------------------------------------

OWN_CASES := $(OWN_DIR)/cases

own-cases: $(OWN_CELL_MODELS) $(OWN_LEVEL_FILES) $(OWN_DIR)/sim/own_bank_core.v $(OWN_DIR)/power/idle_pins.saif \
           $(OWN_DIR)/cases/power_hidden.saif
	@mkdir -p $(OWN_CASES)
	@tclsh scripts/own/netlist_copy.tcl -rvt tests/cases/scan_inverted_link.v $(OWN_CASES)/scan_inverted_link.v
	@$(call own_expect_fail,$(call simulate_gates,tests/own/own_scan_tb.sv $(OWN_CASES)/scan_inverted_link.v $(OWN_CELL_MODELS) \
	    +flops=$$(cat $(OWN_CASES)/scan_inverted_link.v.flops),own_scan_tb,,,,$(OWN_CASES)/scan.log); \
	    $(call own_judge,$(OWN_CASES)/scan.log),$(OWN_CASES)/scan.out,a stage other than a QN output inverts)
	@$(call own_expect_fail,$(call simulate_gates,tests/own/own_reset_bank_tb.sv tests/cases/reset_unheld_busy.v $(OWN_CELL_MODELS), \
	    own_reset_bank_tb,,,,$(OWN_CASES)/reset.log); $(call own_judge,$(OWN_CASES)/reset.log),$(OWN_CASES)/reset.out,unknown control output)
	@$(call own_expect_fail,$(call simulate_gates,$(OWN_TOP_BENCH) tests/own/own_rail_tb.sv $(filter-out rtl/top/sf_iso_clamp.v,$(wildcard rtl/top/*.v)) \
	    tests/cases/rail_open_clamp.v $(OWN_RAIL_BANK) $(OWN_MODELS),own_rail_tb,RTL_TOP,tests/own,,$(OWN_CASES)/rail.log); \
	    $(call own_judge,$(OWN_CASES)/rail.log),$(OWN_CASES)/rail.out,unknown on)
	@$(call own_expect_fail,tclsh scripts/own/slvt_share.tcl $(OWN_SLVT_PCT) slvt_heavy tests/cases/slvt_heavy.v 1,$(OWN_CASES)/slvt.out,FIGURE slvt_pct 60.00)
	@$(call own_expect_fail,$(call own_layout,scripts/own/idle_power.tcl,cases/power,$(OWN_LEVELS) OWN_SDC=$(call own_sdc,func) \
	    OWN_LIMIT_PCT=$(OWN_IDLE_PCT) OWN_LOAD_SAIF=tests/cases/power_unmatched.saif OWN_LOAD_SCOPE=own_idle_tb/dut \
	    OWN_IDLE_SAIF=tests/cases/power_unmatched.saif OWN_IDLE_SCOPE=own_idle_tb/dut),$(OWN_CASES)/power_check.out,annotates only)
	@$(call own_expect_fail,$(call own_layout,scripts/own/idle_power.tcl,cases/power_hidden,$(OWN_LEVELS) OWN_SDC=$(call own_sdc,func) \
	    OWN_LIMIT_PCT=$(OWN_IDLE_PCT) OWN_LOAD_SAIF=$(OWN_DIR)/power/idle_pins.saif OWN_LOAD_SCOPE=own_idle_tb/dut \
	    OWN_IDLE_SAIF=$(OWN_CASES)/power_hidden.saif OWN_IDLE_SCOPE=own_idle_tb/dut),$(OWN_CASES)/power_hidden_check.out,may hide switching)
	@$(call own_expect_fail,$(call own_layout,scripts/own/idle_power.tcl,cases/power_period,$(OWN_LEVELS) OWN_SDC=$(OWN_OTHER_SDC) \
	    OWN_LIMIT_PCT=$(OWN_IDLE_PCT) OWN_LOAD_SAIF=$(OWN_DIR)/power/idle_pins.saif OWN_LOAD_SCOPE=own_idle_tb/dut \
	    OWN_IDLE_SAIF=$(OWN_DIR)/power/idle_pins.saif OWN_IDLE_SCOPE=own_idle_tb/dut),$(OWN_CASES)/power_period_check.out,clocks clk at)
	@$(call own_expect_fail,$(call own_layout,scripts/own/partition_shape.tcl,cases/shape,OWN_LEVEL=sf_bank \
	    OWN_DEF=tests/cases/shape_narrow.def OWN_LEFS='$(SYNTH_LEFS)' OWN_UTILIZATION=$(OWN_UTILIZATION) OWN_ASPECT=$(OWN_ASPECT)), \
	    $(OWN_CASES)/shape_check.out,aspect 4.000 above)
	@$(call own_expect_fail,$(call own_layout,scripts/own/boundary_clock.tcl,cases/boundary,$(OWN_LEVELS) \
	    OWN_SDC=tests/cases/boundary_slow_gate.sdc OWN_SKEW_PS=$(OWN_SKEW_PS)),$(OWN_CASES)/boundary_check.out,skew across the boundary above)
	@$(call own_expect_fail,$(call own_timing,scripts/own/flat_timing.tcl,cases/flat,$(OWN_LEVELS) OWN_MODE=tight \
	    OWN_SDC=tests/cases/flat_tight.sdc),$(OWN_CASES)/flat_check.out,FIGURE flat_setup_slack_tight_slow_ps -)
