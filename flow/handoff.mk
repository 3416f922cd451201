# ----------------------------------------------------------------------
# handoff.mk  Hand-off views, their read-back and netlist runs
# ----------------------------------------------------------------------

HANDOFF_DIR      := $(BUILD_DIR)/handoff
HANDOFF_VIEWS    := $(HANDOFF_DIR)/views
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_READBACK := $(HANDOFF_DIR)/readback
HANDOFF_SIMS     := $(HANDOFF_DIR)/sims

HANDOFF_LEVELS   := sf_bank iapetus_sf
HANDOFF_CORNERS  := slow typical fast
BANK_MODES       := func shift
TOP_MODES        := func banks_off shift

STA ?= sta

# ----------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS), \
                   $(addprefix $(HANDOFF_VIEWS)/$(level),.odb .def .gds .lef .v _pg.v .spef .upf) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(level)_$(corner).lib))
HANDOFF_FILES += $(foreach mode,$(BANK_MODES),$(HANDOFF_VIEWS)/sf_bank_$(mode).sdc)
HANDOFF_FILES += $(foreach mode,$(TOP_MODES),$(HANDOFF_VIEWS)/iapetus_sf_$(mode).sdc)

# Final database of each level: the partition's finish stage, and the
# top's ECO stage
FINAL_sf_bank    := $(BANK_LAYOUT_DIR)/5_final
FINAL_iapetus_sf := $(TOP_FINAL)

.SECONDEXPANSION:

# Database, DEF and netlist as the last stage wrote them
$(HANDOFF_VIEWS)/%.odb: $$(FINAL_$$*).odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/%.def: $$(FINAL_$$*).odb
	@mkdir -p $(@D)
	cp $(FINAL_$*).def $@

$(HANDOFF_VIEWS)/%.v: $$(FINAL_$$*).odb
	@mkdir -p $(@D)
	cp $(FINAL_$*).v $@

$(HANDOFF_VIEWS)/%.upf: upf/%.upf
	@mkdir -p $(@D)
	cp $< $@

# The partition's abstract, timing views and GDS are the ones that the
# top was built on and that sign-off reads.
$(HANDOFF_VIEWS)/sf_bank.lef: $(BANK_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/sf_bank_%.lib: $(BANK_VIEWS_DIR)/sf_bank_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/sf_bank.gds: $(BANK_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The top's GDS has the partitions merged.
$(HANDOFF_VIEWS)/iapetus_sf.gds: $(TOP_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The top's abstract and timing views, one tool run each, written beside
# its layout as the partition's are
TOP_VIEWS_DIR := $(dir $(TOP_FINAL))views

top_view = env BLOCK=iapetus_sf BUILD_DIR=$(dir $(TOP_FINAL)) FINAL_STAGE=$(notdir $(TOP_FINAL)) \
             BANK_VIEWS_DIR=$(BANK_VIEWS_DIR) VIEW=$(1) VIEWS_DIR=$(TOP_VIEWS_DIR) \
             $(call layout,scripts/write_views.tcl,$(TOP_VIEWS_DIR)/$(1).log) > /dev/null \
             || { tail -n 5 $(TOP_VIEWS_DIR)/$(1).log; exit 1; }

$(TOP_VIEWS_DIR)/iapetus_sf.lef: $(TOP_FINAL).odb scripts/write_views.tcl
	@mkdir -p $(@D)
	$(call top_view,lef)

$(TOP_VIEWS_DIR)/iapetus_sf_%.lib: $(TOP_FINAL).odb $(BANK_LIBS) scripts/write_views.tcl $(TOP_FLOW_SDC)
	@mkdir -p $(@D)
	$(call top_view,$*)

$(HANDOFF_VIEWS)/iapetus_sf.lef: $(TOP_VIEWS_DIR)/iapetus_sf.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/iapetus_sf_%.lib: $(TOP_VIEWS_DIR)/iapetus_sf_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Parasitics and the netlist with supply pins, in one tool run a level
level_run = env BLOCK=$(1) BUILD_DIR=$(dir $(FINAL_$(1))) FINAL_STAGE=$(notdir $(FINAL_$(1))) BANK_VIEWS_DIR=$(BANK_VIEWS_DIR) $(3) \
                  $(call layout,$(2),$(HANDOFF_LOGS)/$(notdir $@).log) > /dev/null \
                  || { tail -n 5 $(HANDOFF_LOGS)/$(notdir $@).log; exit 1; }

$(HANDOFF_VIEWS)/%.spef $(HANDOFF_VIEWS)/%_pg.v &: $$(FINAL_$$*).odb scripts/handoff/spef_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call level_run,$*,scripts/handoff/spef_netlist.tcl,OUT_DIR=$(HANDOFF_VIEWS))

# Constraints of each mode, written by the timer from the committed SDC
# A speed grade's constraint files carry its suffix.
MODE_SDC_SUFFIX ?=

$(HANDOFF_VIEWS)/sf_bank_%.sdc: $(BANK_LAYOUT_DIR)/5_final.odb constraints/sf_bank_%$(MODE_SDC_SUFFIX).sdc scripts/handoff/mode_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call level_run,sf_bank,scripts/handoff/mode_sdc.tcl,SDC_FILE=constraints/sf_bank_$*$(MODE_SDC_SUFFIX).sdc OUT_FILE=$@)

$(HANDOFF_VIEWS)/iapetus_sf_%.sdc: $(TOP_FINAL).odb constraints/iapetus_sf_%$(MODE_SDC_SUFFIX).sdc scripts/handoff/mode_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call level_run,iapetus_sf,scripts/handoff/mode_sdc.tcl,SDC_FILE=constraints/iapetus_sf_$*$(MODE_SDC_SUFFIX).sdc OUT_FILE=$@)

$(HANDOFF_VIEWS)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(@D) && sha256sum $(notdir $^) > $(@F)

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

# Each read-back prints its FIGURE lines and ends with PASS or FAIL. The
# partition's abstract, timing views and GDS, and the top's GDS, are read
# by sign-off (macros, corners, drc and lvs), which is not repeated here.

# A run passes only if the tool ends well and the script's last line is
# PASS. Timer runs: $(call readback_timing,SCRIPT,LOG,VARIABLES)
readback_timing = mkdir -p $(dir $(2)); \
                  env $(3) $(STA) -exit -no_splash -threads $(TOOL_THREADS) $(1) > $(2) 2>&1; \
                  status=$$?; grep -E '^(FIGURE|FAIL|PASS|cannot)' $(2); \
                  [ $$status -eq 0 ] && tail -n 1 $(2) | grep -qx PASS

# Router runs: $(call readback_layout,SCRIPT,LOG,VARIABLES)
readback_layout = mkdir -p $(dir $(2)); \
                  env $(3) $(call layout,$(1),$(2)) > /dev/null 2>&1; \
                  status=$$?; grep -E '^(FIGURE|FAIL|PASS|cannot)' $(2); \
                  [ $$status -eq 0 ] && tail -n 1 $(2) | grep -qx PASS

# Clocks of each level's timing view, name and period in ps
LIBERTY_CLOCKS_sf_bank    ?= clk 1176
LIBERTY_CLOCKS_iapetus_sf ?= clk 1176 hclk 2500

# Ports whose registers give the clock arrival at the boundary
PORT_GROUPS_sf_bank    := {boundary {acc_* bist_start res_* init_busy bist_busy bist_fail*}}
PORT_GROUPS_iapetus_sf := {mesh {req_* snp_* cmp_*}} {ahb {ahb_*}}

liberty_readback = LEVEL=$(1) LIBERTY=$(2) NETLIST=$(HANDOFF_VIEWS)/$(1).v WORK_DIR=$(HANDOFF_READBACK) \
                   CLOCKS='$(LIBERTY_CLOCKS_$(1))'

$(HANDOFF_READBACK)/iapetus_sf_%_lib.pass: $(HANDOFF_VIEWS)/iapetus_sf_%.lib $(HANDOFF_VIEWS)/iapetus_sf.v scripts/handoff/read_liberty.tcl
	@$(call readback_timing,scripts/handoff/read_liberty.tcl,$(@:.pass=.log),$(call liberty_readback,iapetus_sf,$<))
	@touch $@

# The final netlist under the SPEF, with the functional constraints
spef_readback = LEVEL=$(1) CORNER=$(2) NETLIST=$(HANDOFF_VIEWS)/$(1).v SPEF=$(HANDOFF_VIEWS)/$(1).spef \
                SDC=$(HANDOFF_VIEWS)/$(1)_func.sdc PORT_GROUPS='$(PORT_GROUPS_$(1))' MACROS='$(MACROS)' BLOCK_LIBS='$(3)'

SPEF_INPUTS = $(addprefix $(HANDOFF_VIEWS)/$(1),.v .spef _func.sdc) scripts/handoff/read_spef.tcl

$(HANDOFF_READBACK)/sf_bank_%_spef.pass: $(call SPEF_INPUTS,sf_bank)
	@$(call readback_timing,scripts/handoff/read_spef.tcl,$(@:.pass=.log),$(call spef_readback,sf_bank,$*,))
	@touch $@

$(HANDOFF_READBACK)/iapetus_sf_%_spef.pass: $(call SPEF_INPUTS,iapetus_sf) $(HANDOFF_VIEWS)/sf_bank_%.lib
	@$(call readback_timing,scripts/handoff/read_spef.tcl,$(@:.pass=.log),$(call spef_readback,iapetus_sf,$*,$(HANDOFF_VIEWS)/sf_bank_$*.lib))
	@touch $@

# The top's abstract, against its own ports and outline. Nothing may
# cross the top, whose grid takes M8 and M9.
TOP_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9

$(HANDOFF_READBACK)/iapetus_sf_lef.pass: $(HANDOFF_VIEWS)/iapetus_sf.lef $(HANDOFF_VIEWS)/iapetus_sf_pg.v $(HANDOFF_VIEWS)/iapetus_sf.def \
                                         scripts/handoff/read_lef.tcl
	@$(call readback_layout,scripts/handoff/read_lef.tcl,$(@:.pass=.log),LEVEL=iapetus_sf LEF=$< \
	    NETLIST=$(HANDOFF_VIEWS)/iapetus_sf_pg.v DEF=$(HANDOFF_VIEWS)/iapetus_sf.def BLOCKED_LAYERS='$(TOP_LAYERS)')
	@touch $@

# ----------------------------------------------------------------------
# Equivalence of the final netlists to the RTL
# ----------------------------------------------------------------------

# Both proofs hold scan_en at 0 and leave the stitched scan outputs out.
# The partition's proof runs as the placed one does, on the hand-off netlist.
# The top's reference is the reference of the synthesis of its final RTL
# (release 1.1's patched copy) with scan_out made a wire, where the RTL
# ties the top's own chains low. The checker needs
# its jobs in the synthesis folder, so the verdicts are copied here.
$(HANDOFF_READBACK)/sf_bank_netlist.pass: $(HANDOFF_VIEWS)/sf_bank.v $(BANK_NETLIST)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-place-bank PLACED_JOB=handoff_sf_bank BANK_PLACED_NETLIST=$< \
	    LEVEL_LIBS='$(TOP_FLOP_LIBS)'
	cp $(SYNTH_DIR)/handoff_sf_bank/equiv.pass $@

HANDOFF_TOP_PROOF := $(SYNTH_DIR)/handoff_iapetus_sf/equiv.pass

# Repair swaps flops to other flavours, whose sequential libraries
# synthesis does not read. The partition's proof takes them too.
TOP_FLOP_LIBS := $(foreach vt,LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(HANDOFF_TOP_PROOF): LEVEL_TOP          = iapetus_sf
$(HANDOFF_TOP_PROOF): LEVEL_CANDIDATE    = $(HANDOFF_VIEWS)/iapetus_sf.v
$(HANDOFF_TOP_PROOF): LEVEL_CLOCKS       = $(TOP_CLOCKS)
$(HANDOFF_TOP_PROOF): LEVEL_LIBS         = $(TOP_FLOP_LIBS) $(BANK_LIB)
$(HANDOFF_TOP_PROOF): LEVEL_CONSTANTS    = scan_en: 0
$(HANDOFF_TOP_PROOF): LEVEL_REMOVE_PORTS = scan_out
$(HANDOFF_TOP_PROOF): LEVEL_HINTS        = $(notdir $(patsubst %/,%,$(dir $(TOP_FINAL_SYNTH))))
$(HANDOFF_TOP_PROOF): $(HANDOFF_VIEWS)/iapetus_sf.v $(TOP_FINAL_SYNTH)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(remove_ports) $(dir $(TOP_FINAL_SYNTH))reference.v | perl -ne 'print unless /^\s*wire\b/ && $$seen{s/^\s+//r}++' > $(@D)/reference.v
	cp $(dir $(TOP_FINAL_SYNTH))reference.v.boxes $(@D)/
	$(prove)

$(HANDOFF_READBACK)/iapetus_sf_netlist.pass: $(HANDOFF_TOP_PROOF)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK)/iapetus_sf_$(corner)_lib.pass)
HANDOFF_CHECKS += $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK)/$(level)_$(corner)_spef.pass))
HANDOFF_CHECKS += $(HANDOFF_READBACK)/iapetus_sf_lef.pass
HANDOFF_CHECKS += $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_READBACK)/$(level)_netlist.pass)

.PHONY: handoff handoff-views handoff-readback readback-liberty readback-spef readback-lef readback-netlist \
        handoff-cases netlist-sims

handoff: handoff-views handoff-readback

handoff-views: $(HANDOFF_VIEWS)/SHA256SUMS

handoff-readback: $(HANDOFF_CHECKS)
	@echo "hand-off views read back: $(words $^) checks passed"

readback-liberty: $(filter %_lib.pass,$(HANDOFF_CHECKS))

readback-spef: $(filter %_spef.pass,$(HANDOFF_CHECKS))

readback-lef: $(filter %_lef.pass,$(HANDOFF_CHECKS))

readback-netlist: $(filter %_netlist.pass,$(HANDOFF_CHECKS))

# ----------------------------------------------------------------------
# Netlist runs
# ----------------------------------------------------------------------

# The project's own scan, reset and rail runs, each in a make of its own
# on the hand-off netlists. The reset runs are pointed at the final
# netlists through the synthesis netlist names, and -o keeps that make
# from ever treating those files as synthesis targets. The rail run
# keeps the partitions as their RTL inside the rail model.
NETLIST_SIMS := scan-bank scan-top reset-bank reset-top rail

SIM_TARGET_scan-bank     := own-scan-bank
SIM_TARGET_scan-top      := own-scan-top
SIM_TARGET_reset-bank    := own-reset-bank
SIM_TARGET_reset-top     := own-reset-top-synth
SIM_TARGET_rail          := own-rail

SIM_FINAL_BANK := $(HANDOFF_VIEWS)/sf_bank.v
SIM_FINAL_TOP  := $(HANDOFF_VIEWS)/iapetus_sf.v

SIM_NETLISTS_scan-bank   = $(SIM_FINAL_BANK)
SIM_NETLISTS_scan-top    = $(SIM_FINAL_TOP) $(SIM_FINAL_BANK)
SIM_NETLISTS_reset-bank  = $(SIM_FINAL_BANK)
SIM_NETLISTS_reset-top   = $(SIM_FINAL_TOP) $(SIM_FINAL_BANK)
SIM_NETLISTS_rail        = $(SIM_FINAL_TOP), partitions as RTL in the rail model

netlist_sim_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(SIM_FINAL_BANK) -o $(SIM_FINAL_TOP) \
                     OWN_DIR=$(HANDOFF_SIMS) OWN_BANK_FINAL=$(SIM_FINAL_BANK) OWN_TOP_FINAL=$(SIM_FINAL_TOP) \
                     BANK_NETLIST=$(SIM_FINAL_BANK) TOP_NETLIST=$(SIM_FINAL_TOP) OWN_TOP_SYNTH=$(SIM_FINAL_TOP) OWN_RAIL_TOP=$(SIM_FINAL_TOP)

# $(call netlist_sim,RUN): one run, its summary, and its name in the
# list of failures
netlist_sim = start=$$(date +%s); \
              $(netlist_sim_make) $(SIM_TARGET_$(1)) > $(HANDOFF_SIMS)/$(1).out 2>&1; status=$$?; \
              { echo "run       $(1) ($(SIM_TARGET_$(1)))"; \
                echo "netlists  $(SIM_NETLISTS_$(1))"; \
                echo "seconds   $$(( $$(date +%s) - start ))"; \
                grep -Ev '^make' $(HANDOFF_SIMS)/$(1).out; } > $(HANDOFF_SIMS)/$(1).summary; \
              cat $(HANDOFF_SIMS)/$(1).summary; echo; \
              [ $$status -eq 0 ] || echo $(1) >> $(HANDOFF_SIMS)/failed

netlist-sims: $(SIM_FINAL_BANK) $(SIM_FINAL_TOP)
	@mkdir -p $(HANDOFF_SIMS)
	@rm -f $(HANDOFF_SIMS)/failed
	@$(foreach run,$(NETLIST_SIMS),$(call netlist_sim,$(run));)
	@if [ -s $(HANDOFF_SIMS)/failed ]; then echo "netlist runs failed:" $$(cat $(HANDOFF_SIMS)/failed); exit 1; fi
	@echo "netlist runs passed"

# ----------------------------------------------------------------------
# Bad inputs, each of which its check must fail
# ----------------------------------------------------------------------

# A truncated model and SPEF, an abstract without one pin, the
# partition's netlist with one gate changed, and the netlist runs on a
# partition whose second chain holds an inverter

HANDOFF_CASES := $(HANDOFF_DIR)/cases

handoff-cases: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_CASES)
	@head -c 400000 $(HANDOFF_VIEWS)/iapetus_sf_typical.lib > $(HANDOFF_CASES)/iapetus_sf_typical.lib
	@$(call own_expect_fail,$(call readback_timing,scripts/handoff/read_liberty.tcl,$(HANDOFF_CASES)/liberty.log, \
	    $(call liberty_readback,iapetus_sf,$(HANDOFF_CASES)/iapetus_sf_typical.lib) WORK_DIR=$(HANDOFF_CASES)),$(HANDOFF_CASES)/liberty.out,FAIL cannot read)
	@head -n 100000 $(HANDOFF_VIEWS)/sf_bank.spef > $(HANDOFF_CASES)/sf_bank.spef
	@$(call own_expect_fail,$(call readback_timing,scripts/handoff/read_spef.tcl,$(HANDOFF_CASES)/spef.log, \
	    $(call spef_readback,sf_bank,slow,) SPEF=$(HANDOFF_CASES)/sf_bank.spef),$(HANDOFF_CASES)/spef.out,FAIL cannot read)
	@perl -0pe 's/^  PIN req_valid\n.*?^  END req_valid\n//ms' $(HANDOFF_VIEWS)/iapetus_sf.lef > $(HANDOFF_CASES)/iapetus_sf.lef
	@$(call own_expect_fail,$(call readback_layout,scripts/handoff/read_lef.tcl,$(HANDOFF_CASES)/lef.log,LEVEL=iapetus_sf \
	    LEF=$(HANDOFF_CASES)/iapetus_sf.lef NETLIST=$(HANDOFF_VIEWS)/iapetus_sf_pg.v DEF=$(HANDOFF_VIEWS)/iapetus_sf.def \
	    BLOCKED_LAYERS='$(TOP_LAYERS)'),$(HANDOFF_CASES)/lef.out,FAIL 1 ports have no pin)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-fault-bank BANK_PLACED_NETLIST=$(HANDOFF_VIEWS)/sf_bank.v \
	    > $(HANDOFF_CASES)/netlist.out 2>&1 || { tail -n 5 $(HANDOFF_CASES)/netlist.out; exit 1; }
	@echo "netlist.out: the bad input fails as it should (a gate changed in the partition's netlist)"
	@$(call own_expect_fail,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) netlist-sims \
	    HANDOFF_SIMS=$(HANDOFF_CASES)/sims SIM_FINAL_BANK=tests/cases/scan_inverted_link.v,$(HANDOFF_CASES)/sims.out,netlist runs failed: scan-bank)
	@sed 's/^\( *RECT *\)\([0-9.]*\)/\1 0.5\2/' $(HANDOFF_VIEWS)/iapetus_sf.lef > $(HANDOFF_CASES)/iapetus_sf_moved.lef
	@$(call own_expect_fail,tclsh scripts/handoff/same_abstract.tcl $(HANDOFF_VIEWS)/iapetus_sf.lef $(HANDOFF_CASES)/iapetus_sf_moved.lef iapetus_sf, \
	    $(HANDOFF_CASES)/abstract.out,FIGURE abstract_pins_changed [1-9])
