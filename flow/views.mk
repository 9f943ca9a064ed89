# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, written from their final databases.
# The top's are written from the register port ECO's database, which is the one handed off.
# These rules do not build the databases, so the views can be written again without a layout
# run. make signoff builds the layouts first.
VIEWS := $(BUILD)/views
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_BANK := $(VIEWS)/cpe_bank
VIEWS_CPE := $(VIEWS)/cpe
VIEW_SESSION = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: views views-check pin-orders budgets

# LIBRARIES
# Each corner takes the platform's list as the level's own flow uses it.
view_libs = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk ABSTRACT_DIR=$(abspath $(CPE_ABSTRACT)) \
  print-$(2) | sed 's/^[A-Z_]*: //')

VIEW_LIBS_cpe_bank_slow = $(call view_libs,cpe_bank,SLOW_LIB_FILES)
VIEW_LIBS_cpe_bank_typical = $(call view_libs,cpe_bank,TYPICAL_LIB_FILES)
VIEW_LIBS_cpe_bank_fast = $(call view_libs,cpe_bank,FAST_LIB_FILES)

# The top's flow has no typical list. Like its slow and fast lists, it takes LVT and RVT with
# SLVT, and the partition's typical abstract.
VIEW_LIBS_cpe_slow = $(call view_libs,cpe,SLOW_LIB_FILES)
VIEW_LIBS_cpe_typical = $(call view_libs,cpe,TC_NLDM_LIB_FILES) \
  $(subst PLACEHOLDER,SL,$(call view_libs,cpe,TC_NLDM_LIB_FILES_T)) $(CPE_ABSTRACT)/cpe_bank_typical.lib
VIEW_LIBS_cpe_fast = $(call view_libs,cpe,FAST_LIB_FILES)

VIEW_ALL_LIBS_cpe_bank = $(sort $(VIEW_LIBS_cpe_bank_slow) $(VIEW_LIBS_cpe_bank_typical) $(VIEW_LIBS_cpe_bank_fast))
VIEW_ALL_LIBS_cpe = $(sort $(VIEW_LIBS_cpe_slow) $(VIEW_LIBS_cpe_typical) $(VIEW_LIBS_cpe_fast))

# SOURCES
# The top's SPEF from the flow predates the renaming of its final database, so both levels are
# extracted again here with the final report's resistances.
VIEW_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_DB_cpe_bank := $(BANK_BUILD)/final.odb
VIEW_GDS_cpe_bank := $(BANK_BUILD)/final.gds
VIEW_RC_cpe_bank := $(FLOW_HOME)/platforms/asap7/setRC.tcl
VIEW_DB_cpe := $(BUILD)/eco/final.odb
VIEW_GDS_cpe := $(CPE_BUILD)/results/asap7/cpe/eco/6_final.gds
VIEW_RC_cpe := $(FLOW_HOME)/platforms/asap7/setRC.tcl $(CURDIR)/flow/cpe/final_rc.tcl

# LAYOUT VIEWS
# GDS, LEF abstract, netlists and SPEF in one session a level.
define view_layout
VIEW_DESIGN=$(1) VIEW_DIR=$(VIEWS)/$(1) VIEW_DB=$(VIEW_DB_$(1)) \
	  VIEW_LIBS="$(VIEW_LIBS_$(1)_slow)" VIEW_RC="$(VIEW_RC_$(1))" VIEW_RCX_RULES=$(VIEW_RCX_RULES) \
	  $(VIEW_SESSION) -log $(VIEWS_LOGS)/$(1)_layout.log flow/views/layout.tcl
endef

$(eval $(call stamp,views_cpe_bank_layout,$(VIEW_DB_cpe_bank) $(VIEW_GDS_cpe_bank) flow/views/layout.tcl))
$(eval $(call stamp,views_cpe_layout,$(VIEW_DB_cpe) $(VIEW_GDS_cpe) flow/views/layout.tcl flow/cpe/final_rc.tcl))

$(STAMPS)/views_cpe_bank_layout.sha: $(BANK_BUILD)/final.gds

$(VIEWS_BANK)/cpe_bank.lef: $(STAMPS)/views_cpe_bank_layout.sha
	mkdir -p $(VIEWS_BANK) $(VIEWS_LOGS)
	cp $(VIEW_GDS_cpe_bank) $(VIEWS_BANK)/cpe_bank.gds
	$(call view_layout,cpe_bank)

$(STAMPS)/views_cpe_layout.sha: $(BUILD)/eco/final.odb

$(VIEWS_CPE)/cpe.lef: $(STAMPS)/views_cpe_layout.sha
	mkdir -p $(VIEWS_CPE) $(VIEWS_LOGS)
	cp $(VIEW_GDS_cpe) $(VIEWS_CPE)/cpe.gds
	$(call view_layout,cpe)

# TIMING MODELS
# Each corner is written in a session of its own, because with several corners loaded every
# model takes the slow clock-to-output delays. The top's model is written from its routed
# database with the partition's abstracts in place of the partitions. The written model is then
# shifted at each port to the derated flat timing, as a maximum and a minimum library, and the
# top's flat timing reads the partition's views.
VIEWS_RAW := $(VIEWS_LOGS)/raw

define view_timing
mkdir -p $(VIEWS_RAW)/$(1)
VIEW_DESIGN=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(VIEWS_RAW)/$(1) VIEW_WORK=$(VIEWS_LOGS) \
	  VIEW_DB=$(VIEW_DB_$(1)) VIEW_SPEF=$(VIEWS)/$(1)/$(1)_$(2).spef VIEW_SDC=constraints/$(1)_func.sdc \
	  VIEW_LIBS="$(VIEW_LIBS_$(1)_$(2))" \
	  $(VIEW_SESSION) -log $(VIEWS_LOGS)/$(1)_$(2).log flow/views/timing.tcl
VIEW_DESIGN=$(1) VIEW_CORNER=$(2) VIEW_RAW=$(VIEWS_RAW)/$(1) VIEW_DIR=$(VIEWS)/$(1) VIEW_WORK=$(VIEWS_LOGS) \
	  VIEW_VIEWS=$(VIEWS) sta -no_init -exit flow/views/calibrate.tcl > $(VIEWS_LOGS)/$(1)_$(2)_calibrate.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/$(1)_$(2)_calibrate.log; exit 1; }
grep "^CALIBRATE" $(VIEWS_LOGS)/$(1)_$(2)_calibrate.log
endef

VIEW_MODELS = $(foreach corner,slow typical fast,$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner)_min.lib)

$(eval $(call stamp,views_cpe_bank_timing,$(VIEW_DB_cpe_bank) $(VIEWS_BANK)/cpe_bank_slow.spef constraints/cpe_bank_func.sdc flow/views/timing.tcl flow/views/calibrate.tcl scripts/check_views.tcl $$(VIEW_ALL_LIBS_cpe_bank)))
$(eval $(call stamp,views_cpe_timing,$(VIEW_DB_cpe) $(VIEWS_CPE)/cpe_slow.spef $(VIEWS_BANK)/cpe_bank_slow.spef constraints/cpe_func.sdc flow/views/timing.tcl flow/views/calibrate.tcl scripts/check_views.tcl $$(VIEW_ALL_LIBS_cpe)))
$(STAMPS)/views_cpe_bank_timing.sha: $(VIEWS_BANK)/cpe_bank.lef
$(STAMPS)/views_cpe_timing.sha: $(VIEWS_CPE)/cpe.lef $(VIEWS_BANK)/cpe_bank.lef

# Each corner is a target of its own, so that views-models can run the corners side by side.
define view_corner
$(VIEWS)/$(1)/$(1)_$(2).lib $(VIEWS)/$(1)/$(1)_$(2)_min.lib &: $(STAMPS)/views_$(1)_timing.sha
	$$(call view_timing,$(1),$(2))
endef
$(foreach level,cpe_bank cpe,$(foreach corner,slow typical fast,$(eval $(call view_corner,$(level),$(corner)))))

# The top's flat sessions take minutes each, so its three corners run at once.
.PHONY: views-models
views-models: $(call VIEW_MODELS,cpe_bank)
	$(MAKE) --no-print-directory -j3 $(call VIEW_MODELS,cpe)

# MODE CONSTRAINTS
define view_constraints
VIEW_DESIGN=$(1) VIEW_MODE=$(2) VIEW_DIR=$(VIEWS)/$(1) VIEW_WORK=$(VIEWS_LOGS) VIEW_DB=$(VIEW_DB_$(1)) \
	  VIEW_SPEF=$(VIEWS)/$(1)/$(1)_slow.spef VIEW_SDC=constraints/$(1)_$(2).sdc VIEW_LIBS="$(VIEW_LIBS_$(1)_slow)" \
	  $(VIEW_SESSION) -log $(VIEWS_LOGS)/$(1)_$(2).log flow/views/constraints.tcl
endef

$(eval $(call stamp,views_cpe_bank_constraints,$(VIEW_DB_cpe_bank) $(VIEWS_BANK)/cpe_bank_slow.spef constraints/cpe_bank_func.sdc constraints/cpe_bank_shift.sdc flow/views/constraints.tcl scripts/clock_gate_library.tcl $$(VIEW_LIBS_cpe_bank_slow)))
$(eval $(call stamp,views_cpe_constraints,$(VIEW_DB_cpe) $(VIEWS_CPE)/cpe_slow.spef constraints/cpe_func.sdc constraints/cpe_shift.sdc flow/views/constraints.tcl scripts/clock_gate_library.tcl $$(VIEW_LIBS_cpe_slow)))
$(STAMPS)/views_cpe_bank_constraints.sha: $(VIEWS_BANK)/cpe_bank.lef
$(STAMPS)/views_cpe_constraints.sha: $(VIEWS_CPE)/cpe.lef

$(VIEWS_BANK)/cpe_bank_func.sdc $(VIEWS_BANK)/cpe_bank_shift.sdc &: $(STAMPS)/views_cpe_bank_constraints.sha
	$(call view_constraints,cpe_bank,func)
	$(call view_constraints,cpe_bank,shift)

$(VIEWS_CPE)/cpe_func.sdc $(VIEWS_CPE)/cpe_shift.sdc &: $(STAMPS)/views_cpe_constraints.sha
	$(call view_constraints,cpe,func)
	$(call view_constraints,cpe,shift)

views: $(foreach level,cpe_bank cpe,$(addprefix $(VIEWS)/$(level)/$(level),.lef _func.sdc _shift.sdc)) views-models

# ABSTRACTS AGAINST FLAT TIMING
# A flat session of the top takes 3.6 GB, so six run at once.
views-check: views
	CHECK_DESIGN=cpe_bank CHECK_VIEWS=$(VIEWS) CHECK_WORK=$(BUILD)/ownchecks/views/cpe_bank CHECK_JOBS=6 \
	  sta -no_init -exit scripts/check_views.tcl
	CHECK_DESIGN=cpe CHECK_VIEWS=$(VIEWS) CHECK_WORK=$(BUILD)/ownchecks/views/cpe CHECK_JOBS=6 \
	  sta -no_init -exit scripts/check_views.tcl

# PIN ORDERS
$(eval $(call stamp,pins_cpe_bank,$(VIEW_DB_cpe_bank) scripts/pin_order.tcl))
$(eval $(call stamp,pins_cpe,$(VIEW_DB_cpe) scripts/pin_order.tcl))

doc/pins_cpe_bank.rst: $(STAMPS)/pins_cpe_bank.sha
	PIN_DB=$(VIEW_DB_cpe_bank) PIN_DOC=$@ openroad -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl

$(STAMPS)/pins_cpe.sha: $(BUILD)/eco/final.odb

doc/pins_cpe.rst: $(STAMPS)/pins_cpe.sha
	PIN_DB=$(VIEW_DB_cpe) PIN_DOC=$@ openroad -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl

pin-orders: doc/pins_cpe_bank.rst doc/pins_cpe.rst

# PORT BUDGETS
# Read from the sign-off command's outputs of both levels, the top's from the register port
# ECO's run, so make signoff comes first.
budgets:
	BUDGET_COMMIT=$$(git rev-parse --short HEAD) BUDGET_TOP=cpe_eco-full sta -no_init -exit scripts/port_budgets.tcl

