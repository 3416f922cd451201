# ----------------------------------------------------------------------
# Makefile  Build targets of the IAPETUS-SF snoop filter
# ----------------------------------------------------------------------

BUILD_DIR    := build

.DELETE_ON_ERROR:
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

COMMON_RTL := $(wildcard rtl/common/*.v)
MODEL_RTL  := $(wildcard rtl/models/*.v)

# A speed grade builds in a folder of its own, from its own settings
ifdef GRADE
include grade_$(GRADE)/grade.mk
endif

# Release 1.1's part takes the partition from the frozen RTL, which no
# patch in eco/ changes, and the top from the patched copy
BANK_RTL   ?= $(wildcard rtl/bank/*.v) $(COMMON_RTL)
TOP_RTL    ?= $(addprefix $(BUILD_DIR)/eco/src/,$(wildcard rtl/top/*.v)) $(BANK_RTL)

BANK_SDC   ?= constraints/sf_bank_func.sdc
TOP_SDC    ?= constraints/iapetus_sf_func.sdc

BANK_CLOCKS := clk
BANK_RESETS := rst_n
TOP_CLOCKS  := clk hclk
TOP_RESETS  := rst_n hresetn

# Slow-corner timing view of the hardened bank, read by the top's synthesis
BANK_LIB   ?= $(BUILD_DIR)/sf_bank/views/sf_bank_slow.lib

all: synth-bank synth-top

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage depends on the stamp of its inputs, which lists their hashes and
# is rewritten only when their content changes. A fresh checkout, or a
# touched file with the same content, then redoes nothing.
STAMP_DIR := $(BUILD_DIR)/stamps

# The new list is written under a name of the shell's own, so that two
# makes which compute the same stamp side by side never share a file.
$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.new$$$$; sha256sum $(filter-out FORCE,$^) > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $* changed"; fi

.PHONY: FORCE
FORCE:

# The top's settings of release 1.1's part, as the grades give theirs
GRADE_TOP_SETTINGS ?= grade_1g/iapetus_sf_pins.tcl grade_1g/place_spares.tcl eco/spares.tcl

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk

ifndef GRADE
$(addprefix $(ECO_SRC)/,$(wildcard rtl/top/*.v)): $(ECO_SRC)/rtl.sha256
endif

include scripts/own/own.mk
include tests/tests.mk
include tests/gated.mk
include tests/merges.mk
include tests/linktests.mk
include tests/regions.mk
include flow/handoff.mk

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

CLEAN_DIRS := $(SYNTH_DIR)

.PHONY: all synth-bank synth-top equiv-bank equiv-top test-units model clean

synth-bank: $(BANK_NETLIST)

synth-top: $(TOP_NETLIST)

equiv-bank: $(SYNTH_DIR)/sf_bank/equiv.pass

equiv-top: $(SYNTH_DIR)/iapetus_sf/equiv.pass

test-units: $(UNITS_DIR)/verilator.log $(UNITS_DIR)/simulator.log

model:
	$(MAKE) -C model

clean:
	rm -rf $(CLEAN_DIRS)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF     ?= signoff
CI_DIR      := $(BUILD_DIR)/signoff
CI_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-bank-place ci-early ci-early-bank ci-early-top ci-function ci-function-bank ci-function-top

# Each level runs in a target of its own, so that under make -k a failure
# at one level leaves the other reported
ci: ci-bank-place ci-early ci-checks

# Once the partition is placed and both levels are synthesized, the other
# checks build or read folders of their own and run side by side. The
# patched sources of each part are copied first, since two makes that
# copy one folder side by side delete each other's files.
.PHONY: ci-checks ci-merges ci-merges-lp ci-merges-wide ci-gated-lp ci-gated-wide
ci-checks:
	$(MAKE) eco-sources
	$(MAKE) GRADE=1g eco-sources
	$(MAKE) GRADE=lp eco-sources
	$(MAKE) GRADE=wide eco-sources
	$(MAKE) -j6 --output-sync=recurse ci-function-bank ci-function-top tests \
	  ci-early-1g ci-early-lp ci-early-wide ci-function-wide \
	  ci-merges ci-merges-lp ci-merges-wide ci-gated-lp ci-gated-wide \
	  ci-linktests ci-linktests-1g ci-linktests-lp ci-linktests-wide \
	  ci-regions ci-regions-1g ci-regions-lp ci-regions-wide

# Exact MERGES count and late reads of the gated macros, by part
ci-merges:
	$(MAKE) merges-check

ci-merges-lp:
	$(MAKE) GRADE=lp merges-check

ci-merges-wide:
	$(MAKE) GRADE=wide merges-check

ci-gated-lp:
	$(MAKE) GRADE=lp gated-macro-check

ci-gated-wide:
	$(MAKE) GRADE=wide gated-macro-check

# The 1 GHz grade's levels, placed and synthesized in its own folder
.PHONY: ci-early-1g
ci-early-1g:
	$(MAKE) GRADE=1g ci-early

ci-early: ci-early-bank ci-early-top

ci-function: ci-function-bank ci-function-top

# The bank's flow through global placement, held to the floorplan rules
# and proved equal to the RTL
ci-bank-place: place-bank check-floorplan-bank equiv-place-bank

# Configurations of the early checks: release 1.1's levels, or a speed
# grade's
EARLY_BANK ?= sf_bank
EARLY_TOP  ?= iapetus_sf

ci-early-bank: $(BANK_LAYOUT_DIR)/2_place.odb
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/$(EARLY_BANK).toml --early $(BANK_LAYOUT_DIR)/2_place.def --out $(CI_DIR)/ci_$(EARLY_BANK)_early

# The top goes in as synthesized, with the bank a black box that has no
# timing view yet
ci-early-top: $(TOP_EARLY_NETLIST)
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/$(EARLY_TOP).toml --early $(TOP_EARLY_NETLIST) --out $(CI_DIR)/ci_$(EARLY_TOP)_early

ci-function-bank:
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/sf_bank.toml --only $(CI_FUNCTION) --out $(CI_DIR)/ci_sf_bank

# The top's function is the frozen RTL and bench with the patches
ci-function-top: eco-sources
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/iapetus_sf.toml --only $(CI_FUNCTION) --out $(CI_DIR)/ci_iapetus_sf

# ----------------------------------------------------------------------
# Faults that the flow must catch
# ----------------------------------------------------------------------

# Outside CI. Each case plants one fault into the bank's placement stage,
# run from the good floorplan in a folder of its own, and passes when the
# stage stops with the message of the check that should catch it.
CASES_DIR  := $(BUILD_DIR)/cases
FLOW_CASES := unconstrained unmatched macro_moved supply_open

$(CASES_DIR)/unconstrained.fails: CASE_SDC     = tests/cases/bank_unconstrained.sdc
$(CASES_DIR)/unconstrained.fails: CASE_MESSAGE = the constraints leave paths untimed
$(CASES_DIR)/unmatched.fails:     CASE_SDC     = tests/cases/bank_unmatched.sdc
$(CASES_DIR)/unmatched.fails:     CASE_MESSAGE = names objects that the design lacks
$(CASES_DIR)/macro_moved.fails:   CASE_EDIT    = tests/cases/bank_macro_moved.tcl
$(CASES_DIR)/macro_moved.fails:   CASE_MESSAGE = overlaps precise\[0\]
$(CASES_DIR)/supply_open.fails:   CASE_EDIT    = tests/cases/bank_supply_open.tcl
$(CASES_DIR)/supply_open.fails:   CASE_MESSAGE = supply pins are not on a supply net

$(CASES_DIR)/unconstrained.fails: tests/cases/bank_unconstrained.sdc
$(CASES_DIR)/unmatched.fails:     tests/cases/bank_unmatched.sdc
$(CASES_DIR)/macro_moved.fails:   tests/cases/bank_macro_moved.tcl
$(CASES_DIR)/supply_open.fails:   tests/cases/bank_supply_open.tcl

$(CASES_DIR)/%.fails: $(BANK_LAYOUT_DIR)/1_floorplan.odb $(BANK_FLOW) $(BANK_FLOW_SDC) flow/common/place.tcl flow/common/check_place.tcl
	rm -rf $(CASES_DIR)/$* $@
	mkdir -p $(CASES_DIR)/$*
	cp $(BANK_LAYOUT_DIR)/1_floorplan.odb $(CASES_DIR)/$*/
	$(if $(CASE_EDIT),env BUILD_DIR=$(CASES_DIR)/$* $(call layout,$(CASE_EDIT),$(CASES_DIR)/$*/edit.log) > /dev/null)
	! env BLOCK=sf_bank BUILD_DIR=$(CASES_DIR)/$* NETLIST=$(BANK_NETLIST) $(if $(CASE_SDC),SDC_FILE=$(CASE_SDC)) \
	  $(call layout,flow/common/place.tcl,$(CASES_DIR)/$*/place.log) > $(CASES_DIR)/$*/place.out 2>&1
	grep -F '$(CASE_MESSAGE)' $(CASES_DIR)/$*/place.out
	touch $@

.PHONY: ci-flow-cases

ci-flow-cases: $(addprefix $(CASES_DIR)/,$(addsuffix .fails,$(FLOW_CASES))) equiv-fault-bank

# ----------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------

SIGNOFF_DIR := $(BUILD_DIR)/signoff

# --record writes the figures of the run into runs/signoff.csv, and
# --release holds both levels to the release bars
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-bank signoff-top doc-images

# Every level from its sources to GDS, then the sign-off command at each
# level, the partition first, and the project's own checks. The partition
# is release 1.0's layout, and the top is laid out from the patched
# sources. Both final DEFs must keep release 1.5's SHA-256.
signoff: signoff-bank signoff-top
	$(MAKE) own-checks
	sha256sum -c flow/release_1.5_defs.sha256

signoff-bank: layout-bank views-bank gds-bank check-floorplan-bank
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/sf_bank.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/sf_bank

signoff-top: signoff-bank layout-top gds-top check-clamps-top bumps-top
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/iapetus_sf.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/iapetus_sf

# ----------------------------------------------------------------------
# 1 GHz speed grade
# ----------------------------------------------------------------------

# Release 1.1's function laid out afresh at 1000 ps, in build/1g, with
# its own configurations (grade_1g/grade.mk)
.PHONY: signoff-1g handoff-1g abstract-1g

# Both final DEFs must keep release 1.5's SHA-256
signoff-1g:
	$(MAKE) GRADE=1g signoff-grade
	sha256sum -c grade_1g/release_1.5_defs.sha256

# Hand-off views, read-back and netlist runs of the grade, and its top's
# abstract held to release 1.1's outline and pins
handoff-1g:
	$(MAKE) GRADE=1g handoff netlist-sims
	$(MAKE) abstract-1g

# The 1 GHz top's pins are release 1.1's, taken from its floorplan
.PHONY: pin-table-1g
pin-table-1g: $(TOP_LAYOUT_DIR)/1_floorplan.odb
	$(PYTHON) scripts/pin_table.py $(TOP_LAYOUT_DIR)/1_floorplan.def grade_1g/iapetus_sf_pins.tcl

abstract-1g: $(TOP_VIEWS_DIR)/iapetus_sf.lef
	tclsh scripts/handoff/same_abstract.tcl $< build/1g/handoff/views/iapetus_sf.lef iapetus_sf \
	  > build/1g/handoff/same_abstract.log || { cat build/1g/handoff/same_abstract.log; exit 1; }
	cat build/1g/handoff/same_abstract.log

# ----------------------------------------------------------------------
# Recovered 850 MHz part
# ----------------------------------------------------------------------

# Release 1.1's function laid out afresh at 1176 ps, in build/lp, with its
# own configurations (grade_lp/grade.mk)
.PHONY: signoff-lp handoff-lp abstract-lp ci-early-lp breakdown-lp

# Both final DEFs must keep release 1.5's SHA-256
signoff-lp:
	$(MAKE) GRADE=lp signoff-grade
	sha256sum -c grade_lp/release_1.5_defs.sha256

# Hand-off views, read-back and netlist runs of the part, and its top's
# abstract held to release 1.1's outline and pins
handoff-lp:
	$(MAKE) GRADE=lp handoff netlist-sims
	$(MAKE) abstract-lp

abstract-lp: $(TOP_VIEWS_DIR)/iapetus_sf.lef
	tclsh scripts/handoff/same_abstract.tcl $< build/lp/handoff/views/iapetus_sf.lef iapetus_sf \
	  > build/lp/handoff/same_abstract.log || { cat build/lp/handoff/same_abstract.log; exit 1; }
	cat build/lp/handoff/same_abstract.log

ci-early-lp:
	$(MAKE) GRADE=lp ci-early

breakdown-lp:
	$(MAKE) GRADE=lp breakdown

# ----------------------------------------------------------------------
# 256x256 derivative
# ----------------------------------------------------------------------

# The recovered part with two 256x256 precise macros in each partition:
# a new partition in build/wide, signed off with the recovered part's
# routed top (grade_wide/grade.mk)
.PHONY: signoff-wide handoff-wide abstract-wide ci-early-wide ci-function-wide breakdown-wide pin-table-wide doc-images-wide

signoff-wide:
	$(MAKE) GRADE=wide signoff-grade

handoff-wide:
	$(MAKE) GRADE=wide handoff netlist-sims
	$(MAKE) abstract-wide

abstract-wide: $(TOP_VIEWS_DIR)/iapetus_sf.lef
	tclsh scripts/handoff/same_abstract.tcl $< build/wide/handoff/views/iapetus_sf.lef iapetus_sf \
	  > build/wide/handoff/same_abstract.log || { cat build/wide/handoff/same_abstract.log; exit 1; }
	cat build/wide/handoff/same_abstract.log

ci-early-wide:
	$(MAKE) GRADE=wide ci-early

# The derivative's RTL: the partition with its mutants and coverage, and
# the top's bench with the derivative's partitions
ci-function-wide:
	$(MAKE) GRADE=wide eco-sources
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/sf_bank_wide.toml --only $(CI_FUNCTION) --out build/wide/signoff/ci_sf_bank_wide
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/iapetus_sf_wide.toml --only lock,design,bench --out build/wide/signoff/ci_iapetus_sf_wide
	$(MAKE) GRADE=wide tests

breakdown-wide:
	$(MAKE) GRADE=wide breakdown

# Small copy of the derivative's final partition for the documents
doc-images-wide:
	$(MAKE) GRADE=wide pictures-bank
	mkdir -p doc/images
	convert build/wide/sf_bank/5_final.png -resize 480x doc/images/sf_bank_wide_final.png

# The derivative's partition pins are the recovered partition's, taken
# from its floorplan
pin-table-wide:
	$(MAKE) GRADE=lp place-bank
	$(PYTHON) scripts/pin_table.py build/lp/sf_bank/1_floorplan.def grade_wide/sf_bank_pins.tcl \
	  "Signal pins of the recovered partition" "the recovered part's partition floorplan" pin-table-wide

# ----------------------------------------------------------------------
# Breakdown of a part by class
# ----------------------------------------------------------------------

# Cells, area, workload power and slow-corner leakage of each level by
# class, and its hold buffers by where they sit. The workload power of
# every instance comes from a power run of the sign-off command on the
# final layout.
BREAKDOWN_DIR  := $(BUILD_DIR)/breakdown
BREAKDOWN_BANK ?= sf_bank
BREAKDOWN_TOP  ?= iapetus_sf
BREAKDOWN_TOP_SPEF ?= $(TOP_LAYOUT_DIR)/4_eco.spef

.PHONY: breakdown
breakdown: $(BREAKDOWN_DIR)/sf_bank.rpt $(BREAKDOWN_DIR)/iapetus_sf.rpt
	cat $^

$(BREAKDOWN_DIR)/sf_bank.rpt: $(BANK_LAYOUT_DIR)/5_final.odb scripts/breakdown.tcl
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/$(BREAKDOWN_BANK).toml --only power --out $(BREAKDOWN_DIR)/power_sf_bank
	rm -f $@.paths
	env BLOCK=sf_bank BUILD_DIR=$(BANK_LAYOUT_DIR) BREAKDOWN_ODB=$< BREAKDOWN_SPEF=$(BANK_LAYOUT_DIR)/4_eco.spef \
	  BREAKDOWN_POWER=$(BREAKDOWN_DIR)/power_sf_bank/power/instances.tsv BREAKDOWN_REPORT=$@ \
	  $(call layout,scripts/breakdown.tcl,$(BREAKDOWN_DIR)/sf_bank.log) > $(BREAKDOWN_DIR)/sf_bank.out

$(BREAKDOWN_DIR)/iapetus_sf.rpt: $(TOP_FINAL).odb $(BANK_LIBS) $(BANK_GDS) scripts/breakdown.tcl
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/$(BREAKDOWN_TOP).toml --only power --out $(BREAKDOWN_DIR)/power_iapetus_sf
	rm -f $@.paths
	env BLOCK=iapetus_sf BUILD_DIR=$(dir $(TOP_FINAL)) BANK_VIEWS_DIR=$(BANK_VIEWS_DIR) BREAKDOWN_ODB=$< BREAKDOWN_SPEF=$(BREAKDOWN_TOP_SPEF) \
	  BREAKDOWN_POWER=$(BREAKDOWN_DIR)/power_iapetus_sf/power/instances.tsv BREAKDOWN_REPORT=$@ \
	  $(call layout,scripts/breakdown.tcl,$(BREAKDOWN_DIR)/iapetus_sf.log) > $(BREAKDOWN_DIR)/iapetus_sf.out

# Small copies of the layout pictures for the documents, made from the
# pictures of the last layout of each level
doc-images: pictures-bank pictures-top
	mkdir -p doc/images
	convert $(BANK_LAYOUT_DIR)/5_final.png -resize 480x doc/images/sf_bank_final.png
	convert $(BANK_LAYOUT_DIR)/2_place.png -resize 480x doc/images/sf_bank_placed.png
	convert $(TOP_LAYOUT_DIR)/5_final.png -resize 480x doc/images/iapetus_sf_final.png
	convert $(TOP_LAYOUT_DIR)/2_place.png -resize 480x doc/images/iapetus_sf_placed.png
