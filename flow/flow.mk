# ----------------------------------------------------------------------
# flow.mk  Layout stages, floorplan check and pictures
# ----------------------------------------------------------------------

OPENROAD ?= openroad

BANK_LAYOUT_DIR := $(BUILD_DIR)/sf_bank
BANK_FLOW       := flow/common/setup.tcl flow/common/scan.tcl $(wildcard flow/sf_bank/*.tcl)
BANK_FLOW_SDC   := constraints/sf_bank_func.sdc constraints/sf_bank_boundary.sdc

# Each stage reads the one before from the stage's database
bank_stage = env BLOCK=sf_bank BUILD_DIR=$(BANK_LAYOUT_DIR) NETLIST=$(BANK_NETLIST) \
               $(call layout,flow/common/$(1).tcl,$(BANK_LAYOUT_DIR)/$(1).log)

# ----------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------

$(BANK_LAYOUT_DIR)/1_floorplan.odb: $(BANK_NETLIST) $(BANK_FLOW) $(BANK_FLOW_SDC) flow/common/floorplan.tcl
	mkdir -p $(@D)
	$(call bank_stage,floorplan)

$(BANK_LAYOUT_DIR)/2_place.odb: $(BANK_LAYOUT_DIR)/1_floorplan.odb flow/common/place.tcl
	$(call bank_stage,place)

$(BANK_LAYOUT_DIR)/3_cts.odb: $(BANK_LAYOUT_DIR)/2_place.odb flow/common/cts.tcl flow/common/sram_clock.tcl
	$(call bank_stage,cts)

$(BANK_LAYOUT_DIR)/4_route.odb: $(BANK_LAYOUT_DIR)/3_cts.odb flow/common/route.tcl
	$(call bank_stage,route)

$(BANK_LAYOUT_DIR)/5_final.odb: $(BANK_LAYOUT_DIR)/4_route.odb flow/common/finish.tcl
	$(call bank_stage,finish)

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
