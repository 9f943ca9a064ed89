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
export CPE_FUNC_SDC = $(PROJECT_DIR)/constraints/cpe_func.sdc
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1119

# The serial-number compares of the issue tournament ripple through the stock FA and HA map,
# which left the issue stage 770 ps short after placement. With no adder map and ABC run once
# at the end, the compares map as parallel logic. LVT comes first, so flops are LVT.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT

# PARTITION VIEWS AND SLVT
# The mapper gets LVT and RVT only. The repair stages get SLVT as well, for threshold swaps on
# the paths that need them; scripts/check_top.tcl holds the share to the specification's 25%.
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/cpe_bank.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) \
                        $(ABSTRACT_DIR)/cpe_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) \
                        $(ABSTRACT_DIR)/cpe_bank_fast.lib
export CPE_BANK_SLOW_LIB = $(ABSTRACT_DIR)/cpe_bank_slow.lib
export CPE_BANK_FAST_LIB = $(ABSTRACT_DIR)/cpe_bank_fast.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_flops.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
# Routability-driven placement inflated the top logic by 150% for the bus wires that turn in
# from u_bank0, then reverted to an unspread iteration and left cells over the partitions that
# legalization could not place (DPL-0036). Congestion is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
# The placement optimizer moved a qh station register out of its fence (DPL-0008, DPL-0033).
export ENABLE_DPO = 0

# REPAIR MARGINS
# On the routed top, a 110-pin net that repair had left on one BUFx6f reached 400 ps against the
# 320 ps slew limit, so repair aims 20% below the limit.
export SLEW_MARGIN = 20
# No repeater span is longer than this (um): see flow/cpe/resize.tcl.
export CPE_MAX_WIRE_LENGTH = 100

# CLOCK TREE
# The trunk is built by script and CTS builds only the leaf trees. Timing is repaired after the
# SDC is read again with the tree in place, because the port budgets follow its mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CPE_FLOW_SDC = $(PROJECT_DIR)/constraints/cpe_flow.sdc
export HOLD_SLACK_MARGIN = 10
# Setup repair works on the worst tenth of the failing endpoints. With all of them, one pass
# over the 2,700 lane-buffer endpoints took over ten minutes for a few picoseconds.
export TNS_END_PERCENT = 10

# THRESHOLD SWAP
# After the route repair, the cells on paths within 9 ps of the period go to SLVT, except where
# their hold slack is under 10 ps: flat hold reads 4 to 6 ps worse than the top alone. With 5 ps
# the top on the slew-indexed views kept 5.6 ps of setup, and 9 ps gave 10.9 ps for 99 more cells.
export SWAP_SETUP_MARGIN = 9
export SWAP_HOLD_GUARD = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Long nets in the north channel are moved off M2, as the bus plan routes them on M4 and M6.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_GDS = $(CPE_BANK_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
