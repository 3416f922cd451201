# ----------------------------------------------------------------------
# grade.mk  Settings and targets of the 256x256 derivative
# ----------------------------------------------------------------------

# Included by the Makefile ahead of everything else when GRADE is wide.
# The part builds the recovered part's sources with its own RTL patch on
# top (two 256x256 precise macros in each partition), lays out a new
# partition in build/wide, and signs off the recovered part's routed
# top, rebuilt byte for byte in build/wide/lp, with the new partition's
# views.

BUILD_DIR := build/wide
GRADE_SRC := $(BUILD_DIR)/eco/src

export FLOW_GRADE := wide

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------

ECO_PATCHES := $(sort $(wildcard eco/*.patch)) grade_1g/bench.patch $(sort $(wildcard grade_lp/*.patch)) \
               $(sort $(wildcard grade_wide/*.patch))

WIDE_FILES := rtl/common/sf_sram_sp_256x256.v
WIDE_MODEL := rtl/models/fakeram7_256x256.v

BANK_RTL  := $(addprefix $(GRADE_SRC)/,$(wildcard rtl/bank/*.v) $(COMMON_RTL) $(WIDE_FILES))
TOP_RTL   := $(addprefix $(GRADE_SRC)/,$(wildcard rtl/top/*.v)) $(BANK_RTL)
MODEL_RTL := $(addprefix $(GRADE_SRC)/,$(MODEL_RTL) $(WIDE_MODEL))

$(BANK_RTL) $(MODEL_RTL) $(addprefix $(GRADE_SRC)/,$(wildcard rtl/top/*.v)): $(GRADE_SRC)/rtl.sha256

MACROS := fakeram7_256x256 fakeram_256x128 fakeram7_256x34 fakeregfile_32x46 fakeregfile_64x64

# Flow settings of the part over each level's own
GRADE_BANK_SETTINGS := grade_lp/sf_bank.tcl grade_wide/sf_bank.tcl grade_wide/sf_bank_pins.tcl \
                       constraints/sf_bank_func_wide.sdc tools/timer.tcl flow/common/extract.tcl

# ----------------------------------------------------------------------
# The recovered part's top
# ----------------------------------------------------------------------

# The recovered part's partition and top are rebuilt from their own
# settings in a folder of their own, so that the part can run beside
# make signoff-lp. The top's final DEF must keep release 1.5's SHA-256.
LP_DIR       := $(BUILD_DIR)/lp
LP_TOP_DIR   := $(LP_DIR)/iapetus_sf
WIDE_TOP_DIR := $(BUILD_DIR)/top

TOP_FINAL       := $(WIDE_TOP_DIR)/5_final
TOP_FINAL_GDS   := $(WIDE_TOP_DIR)/iapetus_sf.gds
TOP_FINAL_SYNTH := $(BUILD_DIR)/synth/iapetus_sf_lp/iapetus_sf.v

.PHONY: lp-top
lp-top:
	$(MAKE) GRADE=lp BUILD_DIR=$(LP_DIR) layout-top gds-top check-clamps-top
	sed 's#build/lp/#$(LP_DIR)/#' grade_lp/release_1.5_defs.sha256 | sha256sum -c

# Copies of the top's final stage, its parasitics and its synthesis
$(WIDE_TOP_DIR)/5_final.odb: lp-top
	mkdir -p $(@D)
	for file in 5_final.odb 5_final.def 5_final.v 4_eco.spef 4_eco.def 2_place.def 1_floorplan.def; do \
	  cmp -s $(LP_TOP_DIR)/$$file $(@D)/$$file || cp $(LP_TOP_DIR)/$$file $(@D)/$$file; done

$(BUILD_DIR)/synth/iapetus_sf_lp/iapetus_sf.v: lp-top
	mkdir -p $(@D)
	cmp -s $(LP_DIR)/synth/iapetus_sf/iapetus_sf.v $@ || { rm -rf $(@D); cp -r $(LP_DIR)/synth/iapetus_sf $(@D); }

$(WIDE_TOP_DIR)/5_final.def $(WIDE_TOP_DIR)/5_final.v $(WIDE_TOP_DIR)/4_eco.spef: $(WIDE_TOP_DIR)/5_final.odb

# The partitions go in as instances of the derivative's GDS. The flow's
# variables are not yet set here, so the partition's views are named.
$(TOP_FINAL_GDS): $(WIDE_TOP_DIR)/5_final.odb $(BUILD_DIR)/sf_bank/views/sf_bank.gds $(BUILD_DIR)/sf_bank/views/sf_bank.lef \
                  scripts/stream_gds.py
	$(call stream,$(WIDE_TOP_DIR)/5_final.def,iapetus_sf,$(BANK_LEF),$(BANK_GDS),$(WIDE_TOP_DIR)/stream.log)

BREAKDOWN_BANK     := sf_bank_wide
BREAKDOWN_TOP      := iapetus_sf_wide
BREAKDOWN_TOP_SPEF := $(WIDE_TOP_DIR)/4_eco.spef

# ----------------------------------------------------------------------
# Sign-off of the part
# ----------------------------------------------------------------------

.PHONY: signoff-grade signoff-grade-bank signoff-grade-top

# Both levels to GDS, the sign-off command at each level, the partition
# first, then the project's own checks
signoff-grade: signoff-grade-bank signoff-grade-top
	$(MAKE) own-checks

signoff-grade-bank: layout-bank views-bank gds-bank check-floorplan-bank
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/sf_bank_wide.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/sf_bank_wide

signoff-grade-top: signoff-grade-bank $(TOP_FINAL_GDS) $(BUILD_DIR)/synth/iapetus_sf_lp/iapetus_sf.v
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/iapetus_sf_wide.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/iapetus_sf_wide

EARLY_BANK := sf_bank_wide
EARLY_TOP  := iapetus_sf_wide

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

# The top's synthesized netlist is the recovered part's, and the rail
# model wraps the derivative's bank
OWN_TOP_SYNTH   := $(TOP_FINAL_SYNTH)
OWN_BANK_SOURCE := $(GRADE_SRC)/rtl/bank/sf_bank.v
