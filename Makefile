FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
STAMPS := $(BUILD)/stamps
NUM_CORES ?= 8

.PHONY: all test ci function model signoff clean FORCE
all: ci

# CONTENT STAMPS
# A stamp changes only when the content of its inputs changes, so a fresh
# checkout with new file dates does not redo a stage whose inputs are the same.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

include flow/cpe_bank/rules.mk
include flow/cpe/rules.mk
include flow/views.mk
include flow/eco.mk

# FUNCTION
function:
	signoff run signoff/cpe.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/cpe-function
	signoff run signoff/cpe_bank.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/cpe_bank-function

# MODELS
model:
	bash murphi/run.sh

# SIGN-OFF
# Both levels from the checkout to GDS and their hand-off views, the register port ECO on the
# top, then the sign-off command at each level, flat timing and the own checks. It takes hours
# and runs outside CI.
signoff: top-final views eco
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh

test: ci
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
