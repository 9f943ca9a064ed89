BANK_BUILD := $(BUILD)/cpe_bank
BANK_RESULTS := $(BANK_BUILD)/results/asap7/cpe_bank/base

# DFFHQx4 has no scan twin, so it is barred here. The SDFH flops stay free so that repair can
# size the scan flops at the pins. The platform sets this list, and only the command line
# overrides it.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cpe_bank/config.mk \
  WORK_HOME=$(CURDIR)/$(BANK_BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(BANK_DONT_USE)"

.PHONY: bank-synth bank-floorplan bank-place bank-check bank-repair bank-spares bank-detail-place bank-cts \
  bank-grt bank-route bank-final

# SYNTHESIS
$(eval $(call stamp,bank_synth,rtl/cpe_pkg.sv $(wildcard rtl/cpe_bank*.sv) rtl/cpe_sram_128x64.sv rtl/cpe_clock_gate.sv constraints/cpe_bank_func.sdc constraints/cpe_bank_flow.sdc flow/cpe_bank/config.mk))

bank-synth: $(BANK_BUILD)/synth.odb

$(BANK_BUILD)/synth.odb: $(STAMPS)/bank_synth.sha
	$(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(BANK_RESULTS)/1_synth.odb $@

# FLOORPLAN
$(eval $(call stamp,bank_floorplan,flow/cpe_bank/floorplan.tcl flow/cpe_bank/pins.tcl flow/cpe_bank/macros.tcl flow/cpe_bank/pdn.tcl flow/cpe_bank/scan.tcl))

bank-floorplan: $(BANK_BUILD)/floorplan.odb

$(BANK_BUILD)/floorplan.odb: $(BANK_BUILD)/synth.odb $(STAMPS)/bank_floorplan.sha
	$(BANK_ORFS) do-floorplan
	cp $(BANK_RESULTS)/2_floorplan.odb $@

# GLOBAL PLACEMENT
$(eval $(call stamp,bank_place,flow/cpe_bank/place.tcl flow/cpe_bank/scan.tcl))

bank-place: $(BANK_BUILD)/placed.odb

$(BANK_BUILD)/placed.odb: $(BANK_BUILD)/floorplan.odb $(STAMPS)/bank_place.sha
	$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(BANK_RESULTS)/3_3_place_gp.odb $@

# FLOORPLAN AND SCAN TARGETS
bank-check: $(BANK_BUILD)/placed.odb
	CHECK_DB=$(BANK_BUILD)/placed.odb openroad -no_init -no_splash -exit -threads 4 \
	  -log $(BANK_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# PLACED TIMING
# Repair and legalization on the global placement, as the measured placed figure and the
# database that the top's abstract is written from.
bank-repair: $(BANK_BUILD)/repaired.odb

$(BANK_BUILD)/repaired.odb: $(BANK_BUILD)/placed.odb
	PLACE_DB=$< PLACE_SDC=constraints/cpe_bank_func.sdc PLACE_OUT=$@ \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(BANK_BUILD)/repair.log flow/common/place_repair.tcl

# SPARE CELLS
# Placed on the global placement, fixed, and carried through every later stage.
$(eval $(call stamp,bank_spares,flow/common/spares.tcl flow/cpe_bank/spares.tcl))

bank-spares: $(BANK_BUILD)/spared.odb

$(BANK_BUILD)/spared.odb: $(BANK_BUILD)/placed.odb $(STAMPS)/bank_spares.sha
	SPARE_DB=$< SPARE_OUT=$@ SPARE_GROUPS=flow/cpe_bank/spares.tcl \
	  openroad -no_init -no_splash -exit -threads 1 -log $(BANK_BUILD)/spares.log flow/common/spares.tcl

# DETAILED PLACEMENT
$(eval $(call stamp,bank_detail_place,flow/cpe_bank/resize.tcl flow/cpe_bank/layout.mk))

bank-detail-place: $(BANK_BUILD)/detail_placed.odb

$(BANK_BUILD)/detail_placed.odb: $(BANK_BUILD)/spared.odb $(STAMPS)/bank_detail_place.sha
	cp $(BANK_BUILD)/spared.odb $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(BANK_RESULTS)/3_place.odb $@

# CLOCK TREE
$(eval $(call stamp,bank_cts,flow/cpe_bank/clock.tcl flow/cpe_bank/clock_repair.tcl constraints/cpe_bank_func.sdc constraints/cpe_bank_flow.sdc))

bank-cts: $(BANK_BUILD)/clocked.odb

$(BANK_BUILD)/clocked.odb: $(BANK_BUILD)/detail_placed.odb $(STAMPS)/bank_cts.sha
	$(BANK_ORFS) do-cts
	cp $(BANK_RESULTS)/4_cts.odb $@

# GLOBAL ROUTE
# Antenna repair runs at the end of this step and again after detailed routing.
bank-grt: $(BANK_BUILD)/global_routed.odb

$(BANK_BUILD)/global_routed.odb: $(BANK_BUILD)/clocked.odb
	$(BANK_ORFS) do-5_1_grt
	cp $(BANK_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE
$(eval $(call stamp,bank_route,flow/cpe_bank/feedthrough_guides.tcl))

bank-route: $(BANK_BUILD)/routed.odb

$(BANK_BUILD)/routed.odb: $(BANK_BUILD)/global_routed.odb $(STAMPS)/bank_route.sha
	$(BANK_ORFS) do-5_2_route
	cp $(BANK_RESULTS)/5_2_route.odb $@

# ROUTE REPAIR, CROSSING ECO, FILL, FINAL REPORT AND GDS
# Slew, setup and hold are repaired once more on extracted parasitics, and every signal net is
# routed again from its guides. The crossings that are still within 2 ps of their budget are then
# routed again with the nets on their tracks (crossing_eco.tcl). The repair starts from the
# detailed route's own database each time.
$(eval $(call stamp,bank_final,flow/cpe_bank/final.tcl flow/common/gds_dates.py flow/common/route_repair.tcl flow/cpe_bank/crossing_eco.tcl flow/cpe_bank/feedthrough_guides.tcl constraints/cpe_bank_flow.sdc constraints/cpe_bank_func.sdc))

bank-final: $(BANK_BUILD)/final.gds

# The platform's filler list follows ASAP7_USE_VT, which leaves out SLVT, and the resizer
# places SLVT cells, so the list is given here for all three.
BANK_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

$(BANK_BUILD)/final.gds: $(BANK_BUILD)/routed.odb $(STAMPS)/bank_final.sha
	cp $(BANK_BUILD)/routed.odb $(BANK_RESULTS)/5_2_route.odb
	$(BANK_ORFS) ROUTE_REPAIR_SDC=$(CURDIR)/constraints/cpe_bank_flow.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair run
	$(BANK_ORFS) ROUTE_REPAIR_SDC=$(CURDIR)/constraints/cpe_bank_flow.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/cpe_bank/crossing_eco.tcl RUN_LOG_NAME_STEM=5_2_crossing_eco run
	$(BANK_ORFS) FILL_CELLS="$(BANK_FILL_CELLS)" do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(BANK_RESULTS)/6_final.odb $(BANK_BUILD)/final.odb
	cp $(BANK_RESULTS)/6_final.spef $(BANK_BUILD)/final.spef
	python3 flow/common/gds_dates.py $(BANK_RESULTS)/6_final.gds
	cp $(BANK_RESULTS)/6_final.gds $@
