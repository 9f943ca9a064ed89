PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow/cpe
ABSTRACT_DIR ?= $(PROJECT_DIR)/build/cpe/abstract

export DESIGN_NAME = cpe
export DESIGN_NICKNAME = cpe
export PLATFORM = asap7

# SYNTHESIS
# cpe_bank is a black box here. The front end still checks its body, so the partition RTL and
# the SRAM model are read as well.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cpe_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/cpe_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/cpe*.sv))) \
                       $(PROJECT_DIR)/models/fakeregfile_128x64.v
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cpe_bank
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/canonicalize.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/cpe_func.sdc
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1119

# The serial-number compares of the issue tournament ripple through the stock FA and HA map,
# which left the issue stage 770 ps short after placement. With no adder map and ABC run once
# at the end, the compares map as parallel logic. LVT comes first, so flops are LVT.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT

# PARTITION VIEWS
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/cpe_bank.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/cpe_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/cpe_bank_fast.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
