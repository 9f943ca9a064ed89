# REPAIR MARGINS
# Routed parasitics put 19 scan enable pins at 332 ps against the 320 ps slew limit, where the
# estimates that repair had read were under it, so repair aims 20% below the limit. Setup repair
# keeps 5 ps in hand for the same reason, since the routed feedthroughs lost about 1.5 ps.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 5

# DETAILED PLACEMENT
export POST_RESIZE_TCL = $(BANK_FLOW_DIR)/resize.tcl

# CLOCK TREE
# Timing is repaired in the hook after the tree, once the SDC has been read again against the
# built tree, so the flow's own repair at this step is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(BANK_FLOW_DIR)/clock_repair.tcl

# GLOBAL ROUTE
# The feedthroughs are 84 um nets with one buffer each. Without resistance-aware routing some of
# them ran on M2 along the north edge and missed their 55 ps by up to 15 ps, so critical nets are
# kept to the low-resistance layers.
export ENABLE_RESISTANCE_AWARE = 1

# DETAILED ROUTE
# The crossings still ran mostly on M4 in the band above the SRAMs, so their guides are replaced
# by straight M6 runs before each detailed route, the route repair's included.
export PRE_DETAIL_ROUTE_TCL = $(BANK_FLOW_DIR)/feedthrough_guides.tcl

# TYPICAL CORNER
# Only the views are written at this corner. The flow itself times slow and fast.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(TC_NLDM_LIB_FILES_T)) $(SRAM_LIB)

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(BANK_FLOW_DIR)/final.tcl
