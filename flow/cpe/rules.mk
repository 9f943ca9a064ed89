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

.PHONY: top-synth top-abstract top-floorplan top-place top-repair

# SYNTHESIS
$(eval $(call stamp,cpe_synth,$(wildcard rtl/*.sv) models/fakeregfile_128x64.v constraints/cpe_func.sdc flow/cpe/config.mk flow/cpe/canonicalize.tcl))

top-synth: $(CPE_BUILD)/synth.v

$(CPE_BUILD)/synth.v: $(STAMPS)/cpe_synth.sha
	$(CPE_ORFS) do-yosys-canonicalize do-yosys
	cp $(CPE_RESULTS)/1_2_yosys.v $@

# PARTITION ABSTRACT
# Each Liberty corner is written in a session of its own, because with both corners loaded the
# fast view takes the slow clock-to-output delays. The libraries are the partition flow's own.
CPE_BANK_DB ?= $(BUILD)/cpe_bank/repaired.odb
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

# FLOORPLAN
$(eval $(call stamp,cpe_floorplan,flow/cpe/floorplan.tcl flow/cpe/pins.tcl flow/cpe/taps.tcl flow/cpe/pdn.tcl))

top-floorplan: $(CPE_BUILD)/floorplan.odb

$(CPE_BUILD)/floorplan.odb: $(CPE_BUILD)/synth.v $(CPE_ABSTRACT)/cpe_bank.lef $(STAMPS)/cpe_floorplan.sha
	$(CPE_ORFS) do-1_synth do-floorplan
	cp $(CPE_RESULTS)/2_floorplan.odb $@

# PLACEMENT
top-place: $(CPE_BUILD)/placed.odb

$(CPE_BUILD)/placed.odb: $(CPE_BUILD)/floorplan.odb flow/cpe/config.mk
	$(CPE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(CPE_RESULTS)/3_3_place_gp.odb $@

# PLACED TIMING
top-repair: $(CPE_BUILD)/repaired.odb

$(CPE_BUILD)/repaired.odb: $(CPE_BUILD)/placed.odb
	PLACE_DB=$< PLACE_SDC=constraints/cpe_func.sdc PLACE_OUT=$@ PLACE_LIBS=$(CPE_ABSTRACT)/cpe_bank_slow.lib \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(CPE_BUILD)/repair.log flow/common/place_repair.tcl
