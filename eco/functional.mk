# ----------------------------------------------------------------------
# functional.mk  Functional ECO of release 1.1 on the 1.0 top layout
# ----------------------------------------------------------------------

# The Makefile does not include this file: every part's top is laid
# out from the patched sources. The ECO runs at commit 9d492e4, where
# this is the second half of eco/eco.mk. It synthesizes the patched copy
# and patches the routed 1.0 top with the changed cones and spare cells.

ECO_DIR        := $(BUILD_DIR)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCHES    ?= $(sort $(wildcard eco/*.patch))
ECO_LAYOUT_DIR := $(ECO_DIR)/iapetus_sf
ECO_NETLIST    := $(SYNTH_DIR)/iapetus_sf_eco/iapetus_sf.v
ECO_TOP_RTL    := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_GDS        := $(ECO_LAYOUT_DIR)/iapetus_sf.gds

# Release 1.1's top is the ECO stage's database, written in its folder
TOP_FINAL       ?= $(ECO_LAYOUT_DIR)/6_eco
TOP_FINAL_GDS   ?= $(ECO_GDS)
TOP_FINAL_SYNTH ?= $(ECO_NETLIST)

# SHA-256 of release 1.0's final top DEF, from its sign-off runs
RELEASE_1_0_TOP_DEF_SHA256 ?= $(shell cat eco/release_1.0_top_def.sha256)

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

$(ECO_NETLIST): LEVEL_TOP    = iapetus_sf
$(ECO_NETLIST): LEVEL_FILES  = $(ECO_TOP_RTL)
$(ECO_NETLIST): LEVEL_SDC    = $(TOP_SDC)
$(ECO_NETLIST): LEVEL_RESETS = $(TOP_RESETS)
$(ECO_NETLIST): LEVEL_BOXES  = sf_bank
$(ECO_NETLIST): LEVEL_LIBS   = $(BANK_LIB)
$(ECO_NETLIST): $(STAMP_DIR)/synth_iapetus_sf_eco.sha256
	$(synthesize)

$(STAMP_DIR)/synth_iapetus_sf_eco.sha256: $(ECO_SRC)/rtl.sha256 $(TOP_SDC) constraints/iapetus_sf_boundary.sdc $(BANK_LIB) tools/synth.tcl

.PHONY: synth-eco
synth-eco: $(ECO_NETLIST)

# ----------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------

# The ECO starts from the 1.0 top that the frozen files rebuild, which
# must be release 1.0's layout to the byte
ECO_START := $(TOP_LAYOUT_DIR)/5_final.odb

$(ECO_DIR)/start.pass: $(ECO_START) eco/release_1.0_top_def.sha256
	@mkdir -p $(@D)
	@echo "$(RELEASE_1_0_TOP_DEF_SHA256)  $(TOP_LAYOUT_DIR)/5_final.def" | sha256sum --check --quiet \
	  || { echo "the rebuilt 1.0 top is not release 1.0's layout"; exit 1; }
	@echo "rebuilt 1.0 top: $(RELEASE_1_0_TOP_DEF_SHA256)" | tee $@

.PHONY: eco-start
eco-start: $(ECO_DIR)/start.pass

# ----------------------------------------------------------------------
# Patch and layout stage
# ----------------------------------------------------------------------

# Gates of the changed register cones, from both synthesized netlists
ECO_PATCH    := $(ECO_DIR)/patch.tcl
ECO_MODULES  := u_ctrl.u_regs
ECO_CELL_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)))

$(ECO_PATCH): $(TOP_NETLIST) $(ECO_NETLIST) eco/cone_patch.py
	@mkdir -p $(@D)
	python3 eco/cone_patch.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) --liberty $(ECO_CELL_LIBS) \
	  --modules $(ECO_MODULES) --tcl $@ --report $(ECO_DIR)/patch.rpt

# The start's check runs first, and the stamp follows its content
$(ECO_LAYOUT_DIR)/6_eco.odb: $(STAMP_DIR)/iapetus_sf_functional_eco.sha256 | $(ECO_DIR)/start.pass
	mkdir -p $(@D)
	env BLOCK=iapetus_sf BUILD_DIR=$(ECO_LAYOUT_DIR) START_DB=$(ECO_START) PATCH_TCL=$(ECO_PATCH) BANK_VIEWS_DIR=$(BANK_VIEWS_DIR) \
	  $(call layout,eco/functional.tcl,$(ECO_LAYOUT_DIR)/functional.log)

$(STAMP_DIR)/iapetus_sf_functional_eco.sha256: $(ECO_START) $(ECO_PATCH) $(TOP_INPUTS) eco/functional.tcl eco/spares.tcl

$(ECO_GDS): $(ECO_LAYOUT_DIR)/6_eco.odb $(BANK_GDS) scripts/stream_gds.py
	$(call stream,$(ECO_LAYOUT_DIR)/6_eco.def,iapetus_sf,$(BANK_LEF),$(BANK_GDS),$(ECO_LAYOUT_DIR)/stream.log)

$(ECO_LAYOUT_DIR)/%.png: $(ECO_LAYOUT_DIR)/%.odb flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(ECO_LAYOUT_DIR)/$*.def IMAGE=$@ BLOCK_LEFS=$(BANK_LEF) \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(ECO_LAYOUT_DIR)/picture_$*.log 2>&1

.PHONY: eco-patch layout-eco gds-eco
eco-patch: $(ECO_PATCH)
layout-eco: $(ECO_LAYOUT_DIR)/6_eco.odb
gds-eco: $(ECO_GDS)

# ----------------------------------------------------------------------
# Frozen table of the sign-off
# ----------------------------------------------------------------------

# The committed table must name exactly the cells that the ECO stage
# removed and the spare flops that it added
ECO_FROZEN := signoff/iapetus_sf_eco_frozen.toml

$(ECO_DIR)/frozen.toml: $(ECO_LAYOUT_DIR)/6_eco.odb eco/frozen_table.py
	python3 eco/frozen_table.py --changes $(ECO_LAYOUT_DIR)/reports/6_eco_changes.rpt \
	  --start $(TOP_LAYOUT_DIR)/5_final.def --out $@

$(ECO_DIR)/frozen.pass: $(ECO_DIR)/frozen.toml $(ECO_FROZEN)
	@cmp -s $^ || { diff $^ | head -n 10; echo "$(ECO_FROZEN) is not the ECO stage's; make eco-frozen-update writes it"; exit 1; }
	@echo "$(ECO_FROZEN) names the ECO stage's changes" | tee $@

.PHONY: eco-frozen eco-frozen-update
eco-frozen: $(ECO_DIR)/frozen.pass

eco-frozen-update: $(ECO_DIR)/frozen.toml
	cp $< $(ECO_FROZEN)

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The router's picture can't mark single cells, so the close-up of the
# patch is drawn from both DEFs
ECO_MAP_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(wildcard $(PLATFORM_DIR)/lef/fakeregfile_*.lef) $(BANK_LEF)

$(ECO_LAYOUT_DIR)/patch_area.png: $(ECO_LAYOUT_DIR)/6_eco.odb eco/patch_map.py
	python3 eco/patch_map.py --start $(TOP_LAYOUT_DIR)/5_final.def --final $(ECO_LAYOUT_DIR)/6_eco.def \
	  --lef $(ECO_MAP_LEFS) --out $(ECO_LAYOUT_DIR)/patch_area.svg
	convert $(ECO_LAYOUT_DIR)/patch_area.svg $@

.PHONY: pictures-eco
pictures-eco: $(ECO_LAYOUT_DIR)/6_eco.png $(ECO_LAYOUT_DIR)/patch_area.png
