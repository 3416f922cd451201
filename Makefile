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
BANK_RTL   ?= $(wildcard rtl/bank/*.v) $(COMMON_RTL)
TOP_RTL    ?= $(wildcard rtl/top/*.v) $(BANK_RTL)

BANK_SDC   ?= constraints/sf_bank_func.sdc
TOP_SDC    ?= constraints/iapetus_sf_func.sdc

BANK_CLOCKS := clk
BANK_RESETS := rst_n
TOP_CLOCKS  := clk hclk
TOP_RESETS  := rst_n hresetn

# Slow-corner timing view of the hardened bank, read by the top's synthesis
BANK_LIB   ?= $(BUILD_DIR)/bank/views/sf_bank_slow.lib

all: synth-bank synth-top

include tools/tools.mk
include flow/flow.mk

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
