# REGISTER PORT ECO
# The register port's repair for a core reset alone is made on the top's final database. The
# RTL and testbench stay at their frozen content, so the base layout still rebuilds from them.
# The ECO's changes to both are patches, applied here to a copy.
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-source eco-synth eco

# PATCHED SOURCES
# The copy's design file names the patched files from the project's root, which is where the
# sign-off command runs.
$(eval $(call stamp,eco_source,$(ECO_PATCHES) designs/cpe.json $(wildcard rtl/*.sv tb/*.sv model/*.sv models/*.v)))

eco-source: $(ECO_BUILD)/cpe.json

$(ECO_BUILD)/cpe.json: $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model models designs $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SOURCE) < $$patch || exit 1; done
	jq --arg root $(ECO_SOURCE)/ \
	  '.files |= map($$root + .) | .bench.files |= map($$root + .) | .model = $$root + .model' \
	  $(ECO_SOURCE)/designs/cpe.json > $@

# NETLIST OF THE PATCHED RTL
# Synthesized with the top's own settings, as the reference of the equivalence check.
ECO_RESULTS := $(CPE_BUILD)/results/asap7/cpe/eco
ECO_VERILOG = $(CURDIR)/$(ECO_SOURCE)/rtl/cpe_pkg.sv \
  $(filter-out %/cpe_pkg.sv,$(sort $(wildcard $(CURDIR)/$(ECO_SOURCE)/rtl/cpe*.sv))) \
  $(CURDIR)/models/fakeregfile_128x64.v
$(eval $(call stamp,eco_synth,$(ECO_PATCHES) $(wildcard rtl/*.sv) constraints/cpe_func.sdc flow/cpe/config.mk flow/cpe/canonicalize.tcl))

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_BUILD)/cpe.json $(STAMPS)/eco_synth.sha
	$(CPE_ORFS) FLOW_VARIANT=eco VERILOG_FILES="$(ECO_VERILOG)" do-yosys-canonicalize do-yosys

# LAYOUT
# The script edits a copy of the release's final database and routes the changed nets. The
# flow's last steps then write the report, the final database and the GDS, as for the release.
$(eval $(call stamp,eco_layout,flow/eco/register_port.tcl flow/cpe/final_rc.tcl flow/cpe/rename.tcl flow/common/gds_dates.py))

eco: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.odb: $(CPE_BUILD)/final.odb $(ECO_RESULTS)/1_2_yosys.v $(STAMPS)/eco_layout.sha
	mkdir -p $(ECO_RESULTS) $(CPE_BUILD)/logs/asap7/cpe/eco
	ECO_IN=$(CPE_BUILD)/final.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(CPE_BUILD)/logs/asap7/cpe/eco/6_0_register_port.log flow/eco/register_port.tcl
	cp $(CPE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(CPE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(CPE_ORFS) FLOW_VARIANT=eco CPE_BANK_GDS=$(CURDIR)/$(CPE_BANK_GDS) FILL_CELLS="$(CPE_FILL_CELLS)" \
	  do-6_final.sdc do-6_report do-gds
	python3 flow/common/gds_dates.py $(ECO_RESULTS)/6_final.gds
	RENAME_DB=$(ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(ECO_BUILD)/rename.log flow/cpe/rename.tcl
	cp $(ECO_RESULTS)/6_final.odb $@
