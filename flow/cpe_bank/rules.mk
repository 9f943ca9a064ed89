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

.PHONY: bank-synth bank-floorplan bank-place bank-check bank-repair

# SYNTHESIS
$(eval $(call stamp,bank_synth,rtl/cpe_pkg.sv $(wildcard rtl/cpe_bank*.sv) rtl/cpe_sram_128x64.sv rtl/cpe_clock_gate.sv constraints/cpe_bank_func.sdc flow/cpe_bank/config.mk))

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
