# ----------------------------------------------------------------------
# grade.mk  Settings and targets of the recovered 850 MHz part
# ----------------------------------------------------------------------

# Included by the Makefile ahead of everything else when GRADE is lp.
# The part builds release 1.1's sources (the frozen RTL and bench with the
# patches in eco/, the abort edge sweep of the bench, then its own RTL
# patch) at 1176 ps with the flow's scripts and its own settings, in
# build/lp.

BUILD_DIR := build/lp
GRADE_SRC := $(BUILD_DIR)/eco/src

export FLOW_GRADE := lp

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

ECO_PATCHES := $(sort $(wildcard eco/*.patch)) grade_1g/bench.patch $(sort $(wildcard grade_lp/*.patch))

BANK_RTL := $(addprefix $(GRADE_SRC)/,$(wildcard rtl/bank/*.v) $(COMMON_RTL))
TOP_RTL  := $(addprefix $(GRADE_SRC)/,$(wildcard rtl/top/*.v)) $(BANK_RTL)

$(BANK_RTL) $(addprefix $(GRADE_SRC)/,$(wildcard rtl/top/*.v)): $(GRADE_SRC)/rtl.sha256

# Flow settings of the part over each level's own
GRADE_BANK_SETTINGS := grade_lp/sf_bank.tcl
GRADE_TOP_SETTINGS  := grade_lp/iapetus_sf.tcl grade_1g/iapetus_sf_pins.tcl grade_1g/place_spares.tcl eco/spares.tcl \
                       tools/timer.tcl flow/common/extract.tcl

# ----------------------------------------------------------------------
# Final layouts and sign-off inputs
# ----------------------------------------------------------------------

TOP_FINAL       := $(BUILD_DIR)/iapetus_sf/5_final
TOP_FINAL_GDS   := $(BUILD_DIR)/iapetus_sf/iapetus_sf.gds
TOP_FINAL_SYNTH := $(BUILD_DIR)/synth/iapetus_sf/iapetus_sf.v

BREAKDOWN_BANK     := sf_bank_lp
BREAKDOWN_TOP      := iapetus_sf_lp
BREAKDOWN_TOP_SPEF := $(BUILD_DIR)/iapetus_sf/4_eco.spef

# ----------------------------------------------------------------------
# Sign-off of the part
# ----------------------------------------------------------------------

.PHONY: signoff-grade signoff-grade-bank signoff-grade-top

# Both levels from their sources to GDS, the sign-off command at each
# level, the partition first, then the project's own checks
signoff-grade: signoff-grade-bank signoff-grade-top
	$(MAKE) own-checks

signoff-grade-bank: layout-bank views-bank gds-bank check-floorplan-bank
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/sf_bank_lp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/sf_bank_lp

signoff-grade-top: signoff-grade-bank layout-top gds-top check-clamps-top bumps-top
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/iapetus_sf_lp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/iapetus_sf_lp

EARLY_BANK := sf_bank_lp
EARLY_TOP  := iapetus_sf_lp
