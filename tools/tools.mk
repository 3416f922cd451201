# ----------------------------------------------------------------------
# tools.mk  How make calls synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
POPPY        ?= poppy
EQCHECK      ?= eqcheck
VERILATOR    ?= verilator
TOOL_THREADS ?= 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR    ?= $(BUILD_DIR)/synth

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS        ?= fakeram_256x128 fakeram7_256x34 fakeregfile_32x46 fakeregfile_64x64

# Slow corner. The RVT sequential library comes first, because it sets the
# units (ps, fF) and is the only one read for flops and clock gates.
# Macros come last: their libraries are in ns and typical only.
SLOW_LIBS := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SLOW_LIBS += $(foreach vt,RVT LVT SLVT,\
               $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SLOW_LIBS += $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SYNTH_LEFS += $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_LEFS += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Kit models of the clock gate, with the latch primitive that it uses
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS += $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# ----------------------------------------------------------------------
# Synthesis, one level at a time
# ----------------------------------------------------------------------

BANK_NETLIST := $(SYNTH_DIR)/sf_bank/sf_bank.v
TOP_NETLIST  := $(SYNTH_DIR)/iapetus_sf/iapetus_sf.v

# Each level's netlist, reference, stages and reports land in its own folder.
# Under --run-record the exit code tells how the run ended, so a constraint
# that fails to run also stops make.
define synthesize
	rm -rf $(@D)
	mkdir -p $(@D)
	@echo "synthesis of $(LEVEL_TOP) in $(@D)"
	@env PLATFORM_DIR='$(PLATFORM_DIR)' \
	    SYNTH_TOP='$(LEVEL_TOP)' \
	    SYNTH_FILES='$(LEVEL_FILES)' \
	    SYNTH_SDC='$(LEVEL_SDC)' \
	    SYNTH_OUT='$(@D)' \
	    SYNTH_LIBS='$(SLOW_LIBS) $(LEVEL_LIBS)' \
	    SYNTH_LEFS='$(SYNTH_LEFS)' \
	    SYNTH_BLACKBOXES='$(LEVEL_BOXES)' \
	    SYNTH_RESETS='$(LEVEL_RESETS)' \
	    SYNTH_THREADS='$(TOOL_THREADS)' \
	  $(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { grep -v 'SV-265' $(@D)/synth.log | tail -n 20; exit 1; }
	@cat $(@D)/vt_share.txt
endef

$(BANK_NETLIST): LEVEL_TOP    = sf_bank
$(BANK_NETLIST): LEVEL_FILES  = $(BANK_RTL)
$(BANK_NETLIST): LEVEL_SDC    = $(BANK_SDC)
$(BANK_NETLIST): LEVEL_RESETS = $(BANK_RESETS)
$(BANK_NETLIST): LEVEL_BOXES  =
$(BANK_NETLIST): LEVEL_LIBS   =
$(BANK_NETLIST): $(STAMP_DIR)/synth_sf_bank.sha256
	$(synthesize)

$(STAMP_DIR)/synth_sf_bank.sha256: $(BANK_RTL) $(BANK_SDC) constraints/sf_bank_boundary.sdc tools/synth.tcl

# The bank is a hardened partition: a black box here, timed by its own
# slow Liberty view, which the bank's layout must have written first
$(TOP_NETLIST): LEVEL_TOP    = iapetus_sf
$(TOP_NETLIST): LEVEL_FILES  = $(TOP_RTL)
$(TOP_NETLIST): LEVEL_SDC    = $(TOP_SDC)
$(TOP_NETLIST): LEVEL_RESETS = $(TOP_RESETS)
$(TOP_NETLIST): LEVEL_BOXES  = sf_bank
$(TOP_NETLIST): LEVEL_LIBS   = $(BANK_LIB)
$(TOP_NETLIST): $(STAMP_DIR)/synth_iapetus_sf.sha256
	$(synthesize)

$(STAMP_DIR)/synth_iapetus_sf.sha256: $(TOP_RTL) $(TOP_SDC) constraints/iapetus_sf_boundary.sdc $(BANK_LIB) tools/synth.tcl

# CI's early check of the top takes a netlist without the bank's view,
# so that it needs no bank layout
TOP_EARLY_NETLIST := $(SYNTH_DIR)/iapetus_sf_early/iapetus_sf.v

$(TOP_EARLY_NETLIST): LEVEL_TOP    = iapetus_sf
$(TOP_EARLY_NETLIST): LEVEL_FILES  = $(TOP_RTL)
$(TOP_EARLY_NETLIST): LEVEL_SDC    = $(TOP_SDC)
$(TOP_EARLY_NETLIST): LEVEL_RESETS = $(TOP_RESETS)
$(TOP_EARLY_NETLIST): LEVEL_BOXES  = sf_bank
$(TOP_EARLY_NETLIST): LEVEL_LIBS   =
$(TOP_EARLY_NETLIST): $(STAMP_DIR)/synth_iapetus_sf_early.sha256
	$(synthesize)

$(STAMP_DIR)/synth_iapetus_sf_early.sha256: $(TOP_RTL) $(TOP_SDC) constraints/iapetus_sf_boundary.sdc tools/synth.tcl

# ----------------------------------------------------------------------
# Equivalence of a netlist to the RTL
# ----------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real synthesis folder with each job's files one below.
# LEVEL_CANDIDATE is the synthesized netlist unless BANK_CANDIDATE or
# TOP_CANDIDATE names another (a layout's netlist, for example).
BANK_CANDIDATE ?= $(BANK_NETLIST)
TOP_CANDIDATE  ?= $(TOP_NETLIST)
EQUIV_WALL_S   ?= 3600

# The checker pairs registers with the help of a synthesis run's stages,
# those of LEVEL_HINTS (a folder under the synthesis folder) or else of
# the level's own synthesis.

# Copy of a netlist in which the ports of LEVEL_REMOVE_PORTS become wires
remove_ports = perl -0pe 's/^(module\s+\w+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*($(subst $(space),|,$(LEVEL_REMOVE_PORTS)))\s*$$} } split(m{,}, $$2)) . $$3/mse; \
                          s/^\s*output\s+(\[[^\]]*\]\s*)?($(subst $(space),|,$(LEVEL_REMOVE_PORTS)))\s*;/ wire $$1$$2;/mg'

define prove
	$(if $(LEVEL_REMOVE_PORTS),$(remove_ports),cat) $(LEVEL_CANDIDATE) > $(@D)/candidate.v
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(EQUIV_JOB)/reference.v', '$(EQUIV_JOB)/reference.v.boxes']" \
	  "  - ['$(EQUIV_JOB)/candidate.v', '$(EQUIV_JOB)/reference.v.boxes']" \
	  "verilog_design1_top: '$(LEVEL_TOP)'" \
	  "verilog_design2_top: '$(LEVEL_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(LEVEL_LIBS),'$(abspath $(lib))'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(LEVEL_CLOCKS),'$(clock)'))]" \
	  $(if $(word 2,$(LEVEL_CLOCKS)),"control_rule: off") \
	  $(if $(LEVEL_CONSTANTS),"constants: {$(LEVEL_CONSTANTS)}") \
	  "hints: ['$(or $(LEVEL_HINTS),$(LEVEL_TOP))/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: '$(EQUIV_JOB)/equiv.json'" \
	  "log_file: '$(EQUIV_JOB)/equiv.log'" \
	  > $(@D)/equiv.yaml
	rm -f $@
	@echo "equivalence of $(LEVEL_CANDIDATE) to the RTL of $(LEVEL_TOP)"
	@cd "$$(realpath $(SYNTH_DIR))" && $(EQCHECK) --config $(EQUIV_JOB)/equiv.yaml > $(EQUIV_JOB)/equiv.out 2>&1 \
	  || { tail -n 3 $(EQUIV_JOB)/equiv.out; exit 1; }
	@tail -n 1 $(@D)/equiv.out > $@
	@cat $@
endef

EQUIV_JOB = $(notdir $(@D))

$(SYNTH_DIR)/sf_bank/equiv.pass: LEVEL_TOP       = sf_bank
$(SYNTH_DIR)/sf_bank/equiv.pass: LEVEL_CANDIDATE = $(BANK_CANDIDATE)
$(SYNTH_DIR)/sf_bank/equiv.pass: LEVEL_CLOCKS    = $(BANK_CLOCKS)
$(SYNTH_DIR)/sf_bank/equiv.pass: LEVEL_LIBS      =
$(SYNTH_DIR)/sf_bank/equiv.pass: $(BANK_NETLIST) $(BANK_CANDIDATE)
	$(prove)

$(SYNTH_DIR)/iapetus_sf/equiv.pass: LEVEL_TOP       = iapetus_sf
$(SYNTH_DIR)/iapetus_sf/equiv.pass: LEVEL_CANDIDATE = $(TOP_CANDIDATE)
$(SYNTH_DIR)/iapetus_sf/equiv.pass: LEVEL_CLOCKS    = $(TOP_CLOCKS)
$(SYNTH_DIR)/iapetus_sf/equiv.pass: LEVEL_LIBS      = $(BANK_LIB)
$(SYNTH_DIR)/iapetus_sf/equiv.pass: $(TOP_NETLIST) $(TOP_CANDIDATE)
	$(prove)

# ----------------------------------------------------------------------
# Equivalence of the placed bank
# ----------------------------------------------------------------------

# The placed netlist holds scan flops and stitched chains, while the RTL
# ties scan_out low. The proof holds scan_en at 0 and leaves scan_out out
# of both sides: the reference is written without it, and the candidate
# is a copy in which it is a wire. PLACED_JOB and BANK_PLACED_NETLIST let
# a case prove another netlist in a folder of its own.
BANK_LAYOUT_DIR     ?= $(BUILD_DIR)/sf_bank
BANK_PLACED_NETLIST ?= $(BANK_LAYOUT_DIR)/2_place.v
PLACED_JOB          ?= sf_bank_place
PLACED_PASS         := $(SYNTH_DIR)/$(PLACED_JOB)/equiv.pass

$(PLACED_PASS): LEVEL_TOP          = sf_bank
$(PLACED_PASS): LEVEL_CANDIDATE    = $(BANK_PLACED_NETLIST)
$(PLACED_PASS): LEVEL_CLOCKS       = $(BANK_CLOCKS)
$(PLACED_PASS): LEVEL_LIBS         =
$(PLACED_PASS): LEVEL_CONSTANTS    = scan_en: 0
$(PLACED_PASS): LEVEL_REMOVE_PORTS = scan_out
$(PLACED_PASS): $(BANK_NETLIST) $(BANK_LAYOUT_DIR)/2_place.odb $(BANK_PLACED_NETLIST)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATESYN) ref --top $(LEVEL_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --ignore-assertions \
	  $(addprefix --remove-port ,$(LEVEL_REMOVE_PORTS)) --findings $(@D)/reference.findings \
	  -o $(@D)/reference.v $(BANK_RTL) > $(@D)/reference.log 2>&1 \
	  || { tail -n 5 $(@D)/reference.log; exit 1; }
	$(prove)

.PHONY: equiv-place-bank equiv-fault-bank

equiv-place-bank: $(PLACED_PASS)

# A copy of the placed netlist with one gate changed must fail the proof
# as not equivalent, the checker's exit 1, and not for want of an answer
BANK_FAULT_NETLIST := $(SYNTH_DIR)/sf_bank_fault.v

equiv-fault-bank: $(BANK_LAYOUT_DIR)/2_place.odb $(BANK_NETLIST)
	perl -pe '$$done ||= s/\bAND2x2_ASAP7_75t_(\w+) /OR2x2_ASAP7_75t_$$1 /' $(BANK_PLACED_NETLIST) > $(BANK_FAULT_NETLIST)
	! $(MAKE) --no-print-directory equiv-place-bank PLACED_JOB=sf_bank_fault BANK_PLACED_NETLIST=$(BANK_FAULT_NETLIST)
	grep -F 'NOT-EQUIVALENT (exit 1)' $(SYNTH_DIR)/sf_bank_fault/equiv.out

# ----------------------------------------------------------------------
# Mutants proved from reset
# ----------------------------------------------------------------------

# A mutant that no port can show is proved against the RTL of its unit.
# The claim is that outputs and macro pins agree in every cycle after two
# clocks of reset, for every input sequence, so registers are not paired.
# The mutated copy is taken as generic gates, before gate optimisation,
# and a first job proves these gates equal to the copy register by
# register. The hints give the invariant that the search does not find
# alone, and the checker proves it as well.
# A target sets MUTANT_UNIT, MUTANT_FILE (the edited source), MUTANT_RTL
# (the other sources), MUTANT_EDIT (a sed command that must change one
# line), MUTANT_HINTS and MUTANT_EXPECT (equal, or different with a trace).
# The job folder sits one below the checker's working folder.
MUTANT_WALL_S ?= 600

mutant_exit_equal     := 0
mutant_exit_different := 1

# Job file: $(call mutant_job,GOLDEN,MODE,FILE) with the keys of MODE
mutant_keys_strict = "mode: strict"
mutant_keys_reset  = "mode: reset" "reset: {rst_n: 0}" "reset_cycles: 2" \
                     "hints: ['$(EQUIV_JOB)/hints.lec']" "trace_vcd: '$(EQUIV_JOB)/difference.vcd'"

define mutant_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(EQUIV_JOB)/$(1)', '$(EQUIV_JOB)/$(1).boxes']" \
	  "  - ['$(EQUIV_JOB)/mutant.gates.v', '$(EQUIV_JOB)/$(1).boxes']" \
	  "verilog_design1_top: '$(MUTANT_UNIT)'" \
	  "verilog_design2_top: '$(MUTANT_UNIT)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(abspath $(lib))'))]" \
	  $(mutant_keys_$(2)) \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['clk']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(MUTANT_WALL_S)" \
	  "report_json: '$(EQUIV_JOB)/$(3).json'" \
	  "log_file: '$(EQUIV_JOB)/$(3).log'" \
	  > $(@D)/$(3).yaml
endef

# The references of the unit and of its mutated copy: $(call mutant_ref,SOURCE,FILE)
mutant_ref = $(GATESYN) ref --top $(MUTANT_UNIT) $(addprefix --lib ,$(SLOW_LIBS)) --ignore-assertions \
               --findings $(@D)/$(2).findings -o $(@D)/$(2) $(1) $(MUTANT_RTL) > $(@D)/$(2).log 2>&1 \
               || { tail -n 5 $(@D)/$(2).log; exit 1; }

define prove_mutant
	rm -rf $(@D)
	mkdir -p $(@D)
	sed '$(MUTANT_EDIT)' $(MUTANT_FILE) > $(@D)/$(notdir $(MUTANT_FILE))
	test "$$(diff $(MUTANT_FILE) $(@D)/$(notdir $(MUTANT_FILE)) | grep -c '^>')" = 1
	$(call mutant_ref,$(MUTANT_FILE),reference.v)
	$(call mutant_ref,$(@D)/$(notdir $(MUTANT_FILE)),mutant_reference.v)
	$(GATESYN) --top $(MUTANT_UNIT) $(addprefix --lib ,$(SLOW_LIBS)) --ignore-assertions --threads $(TOOL_THREADS) \
	  --dump blast=$(@D)/mutant.gates.v --stop-after blast $(@D)/$(notdir $(MUTANT_FILE)) $(MUTANT_RTL) > $(@D)/mutant.log 2>&1 \
	  || { tail -n 5 $(@D)/mutant.log; exit 1; }
	cp $(MUTANT_HINTS) $(@D)/hints.lec
	$(call mutant_job,mutant_reference.v,strict,gates)
	$(call mutant_job,reference.v,reset,equiv)
	@echo "gates of $(EQUIV_JOB) against its mutated RTL"
	@cd "$$(realpath $(@D)/..)" && $(EQCHECK) --config $(EQUIV_JOB)/gates.yaml > $(EQUIV_JOB)/gates.out 2>&1 \
	  || { tail -n 3 $(EQUIV_JOB)/gates.out; exit 1; }
	@tail -n 1 $(@D)/gates.out
	@echo "proof of $(EQUIV_JOB) against the RTL of $(MUTANT_UNIT), from reset"
	@cd "$$(realpath $(@D)/..)" && { $(EQCHECK) --config $(EQUIV_JOB)/equiv.yaml > $(EQUIV_JOB)/equiv.out 2>&1; echo $$? > $(EQUIV_JOB)/equiv.exit; }
	@tail -n 1 $(@D)/equiv.out
	@test "$$(cat $(@D)/equiv.exit)" = "$(mutant_exit_$(MUTANT_EXPECT))"
	@tail -n 1 $(@D)/equiv.out > $@
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# An OpenROAD Tcl script, run to its end: $(call layout,SCRIPT,LOG)
layout = $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(2) $(1)

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Four-state run of sources, models and a testbench:
# $(call simulate,FILES,TOP,SEED,LOG)
simulate = $(POPPY) sim --threads $(TOOL_THREADS) --timescale 1ns/1ps --seed $(3) --top $(2) $(1) > $(4) 2>&1

# Two-state run as sign-off builds it: $(call verilate,FILES,TOP,FOLDER,LOG)
verilate = $(VERILATOR) --binary --timing --build-jobs $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
             --timescale 1ns/1ps --top-module $(2) -Mdir $(3) $(1) > $(3).build.log 2>&1 && $(3)/V$(2) > $(4) 2>&1

# Unit testbench of the wrappers and the BIST engine, in both simulators
UNITS_DIR   := $(SYNTH_DIR)/units
UNITS_FILES := tests/units/sf_units_tb.sv $(COMMON_RTL) $(MODEL_RTL)

$(UNITS_DIR)/verilator.log: $(UNITS_FILES)
	mkdir -p $(UNITS_DIR)
	rm -rf $(UNITS_DIR)/verilator
	$(call verilate,$(UNITS_FILES) $(CELL_MODELS),sf_units_tb,$(UNITS_DIR)/verilator,$@.run) \
	  || { tail -n 20 $@.run; exit 1; }
	grep -qx 'UNITS PASS' $@.run
	mv $@.run $@

$(UNITS_DIR)/simulator.log: $(UNITS_FILES)
	mkdir -p $(UNITS_DIR)
	$(call simulate,$(UNITS_FILES) $(CELL_MODELS),sf_units_tb,1,$@.run) \
	  || { tail -n 20 $@.run; exit 1; }
	grep -qx 'UNITS PASS' $@.run
	mv $@.run $@

# ----------------------------------------------------------------------
# Project scripts (scripts/own)
# ----------------------------------------------------------------------

# Four-state run of a netlist with the kit's cell models, their timing
# left out. Flops start unknown, or at random values drawn from SEED.
# $(call simulate_gates,FILES,TOP,DEFINES,INCLUDES,SEED,LOG)
simulate_gates = $(POPPY) sim --threads $(TOOL_THREADS) --timescale 1ns/1ps --seed 1 -nospecify \
                   $(addprefix -D,$(3)) $(addprefix -I,$(4)) $(if $(5),-initreg random:$(5)) --top $(2) $(1) > $(6) 2>&1

# The same from random flop values, writing the activity (SAIF) of one
# instance from a time in ps to the end of the run.
# $(call simulate_activity,FILES,TOP,INCLUDES,SCOPE,FROM_PS,SAIF,LOG)
simulate_activity = $(POPPY) sim --threads $(TOOL_THREADS) --timescale 1ns/1ps --seed 1 -nospecify \
                      $(addprefix -I,$(3)) -initreg random:1 --activity $(6) --activity-scope $(4) \
                      --activity-from $(5) --top $(2) $(1) > $(7) 2>&1
