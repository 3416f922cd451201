# ----------------------------------------------------------------------
# flow.mk  Layout stages, floorplan check and pictures
# ----------------------------------------------------------------------

OPENROAD ?= openroad

# A block's ECO file is an input of the ECO stage alone, so that an edit
# there redoes only the ECO and the finish.
BANK_LAYOUT_DIR := $(BUILD_DIR)/sf_bank
BANK_FLOW       := flow/common/setup.tcl flow/common/scan.tcl $(filter-out %/eco.tcl,$(wildcard flow/sf_bank/*.tcl)) $(GRADE_BANK_SETTINGS)
BANK_FLOW_SDC   ?= constraints/sf_bank_func.sdc constraints/sf_bank_boundary.sdc

# Each stage reads the one before from the stage's database
bank_stage = env BLOCK=sf_bank BUILD_DIR=$(BANK_LAYOUT_DIR) NETLIST=$(BANK_NETLIST) \
               $(call layout,flow/common/$(1).tcl,$(BANK_LAYOUT_DIR)/$(1).log)

# ----------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------

# Each stage is redone when the content of its inputs changes (see the
# content stamps in the Makefile)
$(BANK_LAYOUT_DIR)/1_floorplan.odb: $(STAMP_DIR)/sf_bank_floorplan.sha256
	mkdir -p $(@D)
	$(call bank_stage,floorplan)

$(BANK_LAYOUT_DIR)/2_place.odb: $(STAMP_DIR)/sf_bank_place.sha256
	$(call bank_stage,place)

$(BANK_LAYOUT_DIR)/3_cts.odb: $(STAMP_DIR)/sf_bank_cts.sha256
	$(call bank_stage,cts)

$(BANK_LAYOUT_DIR)/4_route.odb: $(STAMP_DIR)/sf_bank_route.sha256
	$(call bank_stage,route)

$(BANK_LAYOUT_DIR)/4_eco.odb: $(STAMP_DIR)/sf_bank_eco.sha256
	$(call bank_stage,eco)

$(BANK_LAYOUT_DIR)/5_final.odb: $(STAMP_DIR)/sf_bank_finish.sha256
	$(call bank_stage,finish)

$(STAMP_DIR)/sf_bank_floorplan.sha256: $(BANK_NETLIST) $(BANK_FLOW) $(BANK_FLOW_SDC) flow/common/floorplan.tcl
$(STAMP_DIR)/sf_bank_place.sha256:     $(BANK_LAYOUT_DIR)/1_floorplan.odb $(BANK_FLOW) $(BANK_FLOW_SDC) flow/common/place.tcl flow/common/check_place.tcl
$(STAMP_DIR)/sf_bank_cts.sha256:       $(BANK_LAYOUT_DIR)/2_place.odb $(BANK_FLOW) $(BANK_FLOW_SDC) flow/common/cts.tcl flow/common/sram_clock.tcl
$(STAMP_DIR)/sf_bank_route.sha256:     $(BANK_LAYOUT_DIR)/3_cts.odb $(BANK_FLOW) $(BANK_FLOW_SDC) flow/common/route.tcl
$(STAMP_DIR)/sf_bank_eco.sha256:       $(BANK_LAYOUT_DIR)/4_route.odb $(BANK_FLOW) $(BANK_FLOW_SDC) flow/common/eco.tcl flow/common/vt_recovery.tcl flow/sf_bank/eco.tcl
$(STAMP_DIR)/sf_bank_finish.sha256:    $(BANK_LAYOUT_DIR)/4_eco.odb $(BANK_FLOW) $(BANK_FLOW_SDC) flow/common/finish.tcl

# The DEF of the placement, held to the floorplan and scan rules
$(BANK_LAYOUT_DIR)/floorplan.pass: $(BANK_LAYOUT_DIR)/2_place.odb scripts/check_floorplan.tcl
	env BLOCK=sf_bank DEF=$(BANK_LAYOUT_DIR)/2_place.def \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(BANK_LAYOUT_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|read|FLOORPLAN)' $(BANK_LAYOUT_DIR)/check_floorplan.log; exit 1; }
	grep -E '^(FAIL|read|FLOORPLAN)' $(BANK_LAYOUT_DIR)/check_floorplan.log
	touch $@

# Pictures come from the DEF, since openroad can't read the router's database
$(BANK_LAYOUT_DIR)/%.png: $(BANK_LAYOUT_DIR)/%.odb flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(BANK_LAYOUT_DIR)/$*.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BANK_LAYOUT_DIR)/picture_$*.log 2>&1

.PHONY: place-bank layout-bank check-floorplan-bank pictures-bank

place-bank: $(BANK_LAYOUT_DIR)/2_place.odb

layout-bank: $(BANK_LAYOUT_DIR)/5_final.odb

check-floorplan-bank: $(BANK_LAYOUT_DIR)/floorplan.pass

pictures-bank: $(BANK_LAYOUT_DIR)/2_place.png $(BANK_LAYOUT_DIR)/5_final.png

# ----------------------------------------------------------------------
# Bank hand-off views
# ----------------------------------------------------------------------

BANK_VIEWS_DIR := $(BANK_LAYOUT_DIR)/views
BANK_CORNERS   := slow typical fast
BANK_LEF       := $(BANK_VIEWS_DIR)/sf_bank.lef
BANK_LIBS      := $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS_DIR)/sf_bank_$(corner).lib)
BANK_GDS       := $(BANK_VIEWS_DIR)/sf_bank.gds

# One session for each view, so that no view takes another corner's delays
bank_view = env BLOCK=sf_bank BUILD_DIR=$(BANK_LAYOUT_DIR) VIEW=$(1) VIEWS_DIR=$(BANK_VIEWS_DIR) \
              $(call layout,scripts/write_views.tcl,$(BANK_VIEWS_DIR)/$(1).log)

$(BANK_LEF): $(BANK_LAYOUT_DIR)/5_final.odb scripts/write_views.tcl
	mkdir -p $(@D)
	$(call bank_view,lef)

$(BANK_VIEWS_DIR)/sf_bank_%.lib: $(BANK_LAYOUT_DIR)/5_final.odb scripts/write_views.tcl $(BANK_FLOW_SDC)
	mkdir -p $(@D)
	$(call bank_view,$*)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

PYTHON      ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit has no layout of the fakeram and fakeregfile macros. They stay
# empty cells, which sign-off takes as black boxes.
BLACK_BOXES := fake.*

# $(call stream,DEF,TOP,EXTRA_LEFS,EXTRA_GDS,LOG)
stream = $(PYTHON) scripts/stream_gds.py --def $(1) --top $(2) --tech $(KLAYOUT_LYT) \
           $(foreach lef,$(SYNTH_LEFS) $(3),--lef $(lef)) \
           $(foreach gds,$(CELL_GDS) $(4),--gds $(gds)) \
           --allow-empty '$(BLACK_BOXES)' --out $@ > $(5) 2>&1 || { tail -n 5 $(5); exit 1; }

$(BANK_GDS): $(BANK_LAYOUT_DIR)/5_final.odb scripts/stream_gds.py
	mkdir -p $(@D)
	$(call stream,$(BANK_LAYOUT_DIR)/5_final.def,sf_bank,,,$(BANK_VIEWS_DIR)/stream.log)

.PHONY: views-bank gds-bank

views-bank: $(BANK_LEF) $(BANK_LIBS)

gds-bank: $(BANK_GDS)

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

TOP_LAYOUT_DIR := $(BUILD_DIR)/iapetus_sf
TOP_FLOW       := flow/common/setup.tcl flow/common/scan.tcl $(filter-out %/eco.tcl,$(wildcard flow/iapetus_sf/*.tcl)) $(GRADE_TOP_SETTINGS)
TOP_FLOW_SDC   ?= constraints/iapetus_sf_func.sdc constraints/iapetus_sf_boundary.sdc
TOP_GDS        := $(TOP_LAYOUT_DIR)/iapetus_sf.gds

# The top's final stage, which sign-off, the own checks and the hand-off read
TOP_FINAL       ?= $(TOP_LAYOUT_DIR)/5_final
TOP_FINAL_GDS   ?= $(TOP_GDS)
TOP_FINAL_SYNTH ?= $(TOP_NETLIST)

# Every stage of the top reads the partition's abstract and timing views
TOP_INPUTS     := $(TOP_FLOW) $(TOP_FLOW_SDC) $(BANK_LEF) $(BANK_LIBS)

top_stage = env BLOCK=iapetus_sf BUILD_DIR=$(TOP_LAYOUT_DIR) NETLIST=$(TOP_NETLIST) BANK_VIEWS_DIR=$(BANK_VIEWS_DIR) \
              $(call layout,flow/common/$(1).tcl,$(TOP_LAYOUT_DIR)/$(1).log)

$(TOP_LAYOUT_DIR)/1_floorplan.odb: $(STAMP_DIR)/iapetus_sf_floorplan.sha256
	mkdir -p $(@D)
	$(call top_stage,floorplan)

$(TOP_LAYOUT_DIR)/2_place.odb: $(STAMP_DIR)/iapetus_sf_place.sha256
	$(call top_stage,place)

$(TOP_LAYOUT_DIR)/3_cts.odb: $(STAMP_DIR)/iapetus_sf_cts.sha256
	$(call top_stage,cts)

$(TOP_LAYOUT_DIR)/4_route.odb: $(STAMP_DIR)/iapetus_sf_route.sha256
	$(call top_stage,route)

$(TOP_LAYOUT_DIR)/4_eco.odb: $(STAMP_DIR)/iapetus_sf_eco.sha256
	$(call top_stage,eco)

$(TOP_LAYOUT_DIR)/5_final.odb: $(STAMP_DIR)/iapetus_sf_finish.sha256
	$(call top_stage,finish)

$(STAMP_DIR)/iapetus_sf_floorplan.sha256: $(TOP_NETLIST) $(TOP_INPUTS) flow/common/floorplan.tcl
$(STAMP_DIR)/iapetus_sf_place.sha256:     $(TOP_LAYOUT_DIR)/1_floorplan.odb $(TOP_INPUTS) flow/common/place.tcl flow/common/check_place.tcl
$(STAMP_DIR)/iapetus_sf_cts.sha256:       $(TOP_LAYOUT_DIR)/2_place.odb $(TOP_INPUTS) flow/common/cts.tcl flow/common/sram_clock.tcl
$(STAMP_DIR)/iapetus_sf_route.sha256:     $(TOP_LAYOUT_DIR)/3_cts.odb $(TOP_INPUTS) flow/common/route.tcl
$(STAMP_DIR)/iapetus_sf_eco.sha256:       $(TOP_LAYOUT_DIR)/4_route.odb $(TOP_INPUTS) flow/common/eco.tcl flow/common/vt_recovery.tcl flow/iapetus_sf/eco.tcl
$(STAMP_DIR)/iapetus_sf_finish.sha256:    $(TOP_LAYOUT_DIR)/4_eco.odb $(TOP_INPUTS) flow/common/finish.tcl

# The partitions go in as instances of their own GDS.
$(TOP_GDS): $(TOP_LAYOUT_DIR)/5_final.odb $(BANK_GDS) scripts/stream_gds.py
	$(call stream,$(TOP_LAYOUT_DIR)/5_final.def,iapetus_sf,$(BANK_LEF),$(BANK_GDS),$(TOP_LAYOUT_DIR)/stream.log)

# Every partition output drives its clamp alone, next to the pin
$(TOP_LAYOUT_DIR)/clamps.pass: $(TOP_LAYOUT_DIR)/2_place.odb scripts/check_clamps.tcl
	env DEF=$(TOP_LAYOUT_DIR)/2_place.def BANK_LEF=$(BANK_LEF) \
	  $(OPENROAD) -exit -no_splash scripts/check_clamps.tcl > $(TOP_LAYOUT_DIR)/check_clamps.log 2>&1 \
	  || { grep -E '^(FAIL|read|CLAMPS)' $(TOP_LAYOUT_DIR)/check_clamps.log; exit 1; }
	grep -E '^(read|CLAMPS)' $(TOP_LAYOUT_DIR)/check_clamps.log
	touch $@

# Supply feed points of the bumps, as lines for the sign-off configuration
TOP_BUMPS ?= signoff/iapetus_sf_bumps.toml

$(TOP_BUMPS): $(TOP_LAYOUT_DIR)/1_floorplan.odb scripts/bumps.tcl
	env DEF=$(TOP_LAYOUT_DIR)/1_floorplan.def BANK_LEF=$(BANK_LEF) OUT=$@ \
	  $(OPENROAD) -exit -no_splash scripts/bumps.tcl > $(TOP_LAYOUT_DIR)/bumps.log 2>&1 \
	  || { tail -n 5 $(TOP_LAYOUT_DIR)/bumps.log; exit 1; }

$(TOP_LAYOUT_DIR)/%.png: $(TOP_LAYOUT_DIR)/%.odb flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(TOP_LAYOUT_DIR)/$*.def IMAGE=$@ BLOCK_LEFS=$(BANK_LEF) \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(TOP_LAYOUT_DIR)/picture_$*.log 2>&1

.PHONY: place-top layout-top gds-top check-clamps-top bumps-top pictures-top

place-top: $(TOP_LAYOUT_DIR)/2_place.odb

layout-top: $(TOP_LAYOUT_DIR)/5_final.odb

gds-top: $(TOP_GDS)

check-clamps-top: $(TOP_LAYOUT_DIR)/clamps.pass

bumps-top: $(TOP_BUMPS)

pictures-top: $(TOP_LAYOUT_DIR)/2_place.png $(TOP_LAYOUT_DIR)/5_final.png
