CPE_BUILD := $(BUILD)/cpe
CPE_RESULTS := $(CPE_BUILD)/results/asap7/cpe/base
CPE_ABSTRACT := $(CPE_BUILD)/abstract

# DFFHQx4 has no scan twin, so it is barred here. The platform sets this list, and only the
# command line overrides it.
CPE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CPE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/cpe/config.mk \
  WORK_HOME=$(CURDIR)/$(CPE_BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(CPE_DONT_USE)"

.PHONY: top-synth top-abstract top-floorplan top-place top-spares top-repair top-cts top-grt top-detail-route top-route top-final

# SYNTHESIS
$(eval $(call stamp,cpe_synth,$(wildcard rtl/*.sv) models/fakeregfile_128x64.v constraints/cpe_func.sdc constraints/cpe_flow.sdc flow/cpe/config.mk flow/cpe/canonicalize.tcl))

top-synth: $(CPE_BUILD)/synth.v

$(CPE_BUILD)/synth.v: $(STAMPS)/cpe_synth.sha
	$(CPE_ORFS) do-yosys-canonicalize do-yosys
	cp $(CPE_RESULTS)/1_2_yosys.v $@

# PARTITION VIEWS
# The top reads the hand-off views of the partition (views.mk), the same LEF, GDS and timing
# models that integration receives, calibrated to the partition's flat timing. A corner takes one
# library here, so slow and typical take the maximum model and fast takes the minimum one,
# whose hold and early arrivals are the calibrated ones. Setup at FF and hold at SS across the
# partition's edge are left to flat timing. The views are copied so that a rebuild of the
# partition does not change the top under a running stage.
CPE_BANK_VIEWS ?= $(BUILD)/views/cpe_bank
CPE_BANK_VIEW_FILES := $(addprefix $(CPE_BANK_VIEWS)/,cpe_bank.lef cpe_bank_slow.lib cpe_bank_typical.lib cpe_bank_fast_min.lib)

ifdef CPE_BANK_DB
# EARLY ABSTRACT
# Before the partition is routed, a placed partition database can stand in. Its views are
# written here, slow and fast each in a session of its own, and carry no routed clock tree.
CPE_BANK_SDC ?= constraints/cpe_bank_func.sdc
CPE_BANK_LIBS = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cpe_bank/config.mk print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //'

$(eval $(call stamp,cpe_abstract,$(CPE_BANK_DB) $(CPE_BANK_SDC) flow/cpe/abstract.tcl))

top-abstract: $(CPE_ABSTRACT)/cpe_bank.lef

$(CPE_ABSTRACT)/cpe_bank.lef: $(CPE_BANK_DB) $(STAMPS)/cpe_abstract.sha
	mkdir -p $(CPE_ABSTRACT)
	ABSTRACT_CORNER=slow ABSTRACT_LIBS="$$($(call CPE_BANK_LIBS,SLOW))" \
	  PARTITION_DB=$(CPE_BANK_DB) PARTITION_SDC=$(CPE_BANK_SDC) ABSTRACT_DIR=$(CPE_ABSTRACT) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(CPE_ABSTRACT)/slow.log flow/cpe/abstract.tcl
	ABSTRACT_CORNER=fast ABSTRACT_LIBS="$$($(call CPE_BANK_LIBS,FAST))" \
	  PARTITION_DB=$(CPE_BANK_DB) PARTITION_SDC=$(CPE_BANK_SDC) ABSTRACT_DIR=$(CPE_ABSTRACT) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(CPE_ABSTRACT)/fast.log flow/cpe/abstract.tcl
else
$(eval $(call stamp,cpe_abstract,$(CPE_BANK_VIEW_FILES) $(CPE_BANK_VIEWS)/cpe_bank.gds))
$(STAMPS)/cpe_abstract.sha: $(CPE_BANK_VIEW_FILES)

top-abstract: $(CPE_ABSTRACT)/cpe_bank.lef

$(CPE_ABSTRACT)/cpe_bank.lef: $(CPE_BANK_VIEW_FILES) $(STAMPS)/cpe_abstract.sha
	mkdir -p $(CPE_ABSTRACT)
	cp $(addprefix $(CPE_BANK_VIEWS)/,cpe_bank.lef cpe_bank_slow.lib cpe_bank_typical.lib cpe_bank.gds) $(CPE_ABSTRACT)/
	cp $(CPE_BANK_VIEWS)/cpe_bank_fast_min.lib $(CPE_ABSTRACT)/cpe_bank_fast.lib
endif

# FLOORPLAN
$(eval $(call stamp,cpe_floorplan,flow/cpe/floorplan.tcl flow/cpe/pins.tcl flow/cpe/taps.tcl flow/cpe/pdn.tcl flow/common/scan_flops.tcl))

top-floorplan: $(CPE_BUILD)/floorplan.odb

$(CPE_BUILD)/floorplan.odb: $(CPE_BUILD)/synth.v $(CPE_ABSTRACT)/cpe_bank.lef $(STAMPS)/cpe_floorplan.sha
	$(CPE_ORFS) do-1_synth do-floorplan
	cp $(CPE_RESULTS)/2_floorplan.odb $@

# PLACEMENT
$(eval $(call stamp,cpe_place,flow/cpe/config.mk flow/cpe/scan.tcl flow/cpe/place.tcl))

top-place: $(CPE_BUILD)/placed.odb

$(CPE_BUILD)/placed.odb: $(CPE_BUILD)/floorplan.odb $(STAMPS)/cpe_place.sha
	$(CPE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(CPE_RESULTS)/3_3_place_gp.odb $@

# SPARE CELLS
# Placed on the global placement, fixed, and carried through every later stage.
$(eval $(call stamp,cpe_spares,flow/common/spares.tcl flow/cpe/spares.tcl))

top-spares: $(CPE_BUILD)/spared.odb

$(CPE_BUILD)/spared.odb: $(CPE_BUILD)/placed.odb $(STAMPS)/cpe_spares.sha
	SPARE_DB=$< SPARE_OUT=$@ SPARE_GROUPS=flow/cpe/spares.tcl \
	  openroad -no_init -no_splash -exit -threads 1 -log $(CPE_BUILD)/spares.log flow/common/spares.tcl

# PLACED TIMING
top-repair: $(CPE_BUILD)/repaired.odb

$(CPE_BUILD)/repaired.odb: $(CPE_BUILD)/placed.odb
	PLACE_DB=$< PLACE_SDC=constraints/cpe_func.sdc PLACE_OUT=$@ PLACE_LIBS=$(CPE_ABSTRACT)/cpe_bank_slow.lib \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(CPE_BUILD)/repair.log flow/common/place_repair.tcl

# CLOCK TREE
# Port buffers are sized and legalized first, then the trunk, the leaf trees, the balance
# against the partitions' insertion delay and the repair against the SDC with the tree in place.
$(eval $(call stamp,cpe_cts,flow/cpe/resize.tcl flow/cpe/clock_trunk.tcl flow/cpe/clock_balance.tcl constraints/cpe_flow.sdc))

top-cts: $(CPE_BUILD)/cts.odb

$(CPE_BUILD)/cts.odb: $(CPE_BUILD)/spared.odb $(STAMPS)/cpe_cts.sha
	cp $(CPE_BUILD)/spared.odb $(CPE_RESULTS)/3_3_place_gp.odb
	$(CPE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(CPE_RESULTS)/4_cts.odb $@

# GLOBAL ROUTE
$(eval $(call stamp,cpe_grt,flow/cpe/config.mk flow/cpe/grt_layers.tcl))

top-grt: $(CPE_BUILD)/grt.odb

$(CPE_BUILD)/grt.odb: $(CPE_BUILD)/cts.odb $(STAMPS)/cpe_grt.sha
	$(CPE_ORFS) do-5_1_grt
	cp $(CPE_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE
top-detail-route: $(CPE_BUILD)/detail_routed.odb

$(CPE_BUILD)/detail_routed.odb: $(CPE_BUILD)/grt.odb
	$(CPE_ORFS) do-5_2_route
	cp $(CPE_RESULTS)/5_2_route.odb $@

# ROUTE REPAIR, THRESHOLD SWAP AND FILLER CELLS
# Slew, setup and hold are repaired once more on extracted parasitics, and every signal net is
# routed again from its guides. The setup that the new wires lose is then won back by swapping
# cells on the failing paths to SLVT, which changes no wire. The repair starts from the detailed
# route's own database each time.
$(eval $(call stamp,cpe_route_repair,flow/common/route_repair.tcl flow/common/threshold_swap.tcl constraints/cpe_flow.sdc constraints/cpe_func.sdc flow/cpe/rules.mk))

# The incremental route after the repair took 1.5 to 3.4 ps of hold in three builds, so the
# repair holds 13 ps rather than the flow's 10.
CPE_ROUTE_HOLD_MARGIN := 13

# The platform's filler list follows ASAP7_USE_VT and leaves out SLVT, which repair now places,
# and filler placement then stops (DPL-0050). The partition's list holds all three.
CPE_FILL_CELLS := $(BANK_FILL_CELLS)

top-route: $(CPE_BUILD)/routed.odb

$(CPE_BUILD)/routed.odb: $(CPE_BUILD)/detail_routed.odb $(STAMPS)/cpe_route_repair.sha
	cp $(CPE_BUILD)/detail_routed.odb $(CPE_RESULTS)/5_2_route.odb
	$(CPE_ORFS) ROUTE_REPAIR_SDC=$(CURDIR)/constraints/cpe_flow.sdc HOLD_SLACK_MARGIN=$(CPE_ROUTE_HOLD_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair run
	$(CPE_ORFS) ROUTE_REPAIR_SDC=$(CURDIR)/constraints/cpe_flow.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/common/threshold_swap.tcl RUN_LOG_NAME_STEM=5_2_threshold_swap run
	$(CPE_ORFS) FILL_CELLS="$(CPE_FILL_CELLS)" do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(CPE_RESULTS)/5_route.odb $@

# FINAL DATABASE, SPEF AND GDS
# The GDS takes the partition's own GDS for all eight copies.
# The stamp reads the partition's GDS, which is copied with its LEF, so it waits for that copy
# and hashes the same files in every make, sub-makes included.
CPE_BANK_GDS ?= $(CPE_ABSTRACT)/cpe_bank.gds
$(eval $(call stamp,cpe_final,flow/cpe/final_rc.tcl flow/cpe/rename.tcl flow/common/gds_dates.py $(CPE_BANK_GDS)))
$(STAMPS)/cpe_final.sha: $(CPE_ABSTRACT)/cpe_bank.lef

top-final: $(CPE_BUILD)/final.odb

$(CPE_BUILD)/final.odb: $(CPE_BUILD)/routed.odb $(STAMPS)/cpe_final.sha
	$(CPE_ORFS) CPE_BANK_GDS=$(CURDIR)/$(CPE_BANK_GDS) FILL_CELLS="$(CPE_FILL_CELLS)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	python3 flow/common/gds_dates.py $(CPE_RESULTS)/6_final.gds
	RENAME_DB=$(CPE_RESULTS)/6_final.odb openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(CPE_BUILD)/rename.log flow/cpe/rename.tcl
	cp $(CPE_RESULTS)/6_final.odb $@
