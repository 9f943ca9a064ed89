PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW_DIR := $(PROJECT_DIR)/flow/cpe_bank

export DESIGN_NAME = cpe_bank
export DESIGN_NICKNAME = cpe_bank
export PLATFORM = asap7

# SRAM MACRO
# Only a typical view exists, so both corner lists carry it and the SDC derates it.
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export ADDITIONAL_LIBS = $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(SRAM_LIB)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT, and RVT holds the clock gate that the RTL
# instantiates. Mapped with SLVT as well, 28% of the cells were SLVT, over the 25% cap, so the
# mapper gets LVT and RVT only and SLVT is left to the resizer for the paths that need it.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cpe_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/cpe_bank*.sv)) \
                       $(PROJECT_DIR)/rtl/cpe_sram_128x64.sv \
                       $(PROJECT_DIR)/rtl/cpe_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = QUEUE_DEPTH 32
export BANK_FUNC_SDC = $(PROJECT_DIR)/constraints/cpe_bank_func.sdc
export BANK_SDC = $(PROJECT_DIR)/constraints/cpe_bank_flow.sdc
export SDC_FILE = $(BANK_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1119
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export BANK_FREE_UTILIZATION = 52
export BANK_DIE_HEIGHT = 96.12
export BANK_CORE_MARGIN = 1.08
export BANK_SRAM_CHANNEL = 5
export PRE_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = $(BANK_SRAM_CHANNEL)
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl

# The M6 supply straps are the block's supply pins. Signal pins on M6 and M5 keep clear of the
# straps on their layer.
export BANK_M5_STRAP_PITCH = 5.4
export BANK_M5_STRAP_OFFSET = 0.3
export BANK_M5_STRAP_WIDTH = 0.12
export BANK_M5_STRAP_SPACING = 0.072
export BANK_M6_STRAP_PITCH = 5.4
export BANK_M6_STRAP_OFFSET = 0.513
export BANK_M6_STRAP_WIDTH = 0.288
export BANK_M6_STRAP_SPACING = 0.096

# PLACEMENT
# A feedthrough is one port buffer at its input pin and the wire across the whole partition, and
# has 55 ps for it. The port buffers are SLVT and strong enough to drive that wire, where the
# default BUFx2 in LVT took 130 ps.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4f_ASAP7_75t_SL
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/place.tcl
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# REPORTS
export SKIP_REPORT_METRICS = 1

# The stages after global placement keep their settings apart, so that a change there does not
# send the partition through synthesis again.
include $(BANK_FLOW_DIR)/layout.mk
