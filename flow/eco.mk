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
