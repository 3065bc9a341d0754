# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the forwarding switch
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN      := mattole_fwd
BUILD       := build
CONFIG      := signoff/$(DESIGN).toml
SIGNOFF_J   ?= 8

export TMPDIR ?= /tmp

.PHONY: all test ci bench mutants early checks model signoff views clean

all: place

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_J) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

reference:
	python3 model/fwd_model.py --self-test

reset-x:
	bash tests/reset_x/run.sh

cells-test:
	bash scripts/test_check_cells.sh

# ----------------------------------------------------------------------------
# Continuous integration: function, flow to placement, early sign-off
# ----------------------------------------------------------------------------

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_J) --early $(BUILD)/$(DESIGN)/place/$(DESIGN).odb --out $(BUILD)/signoff/early

checks: place
	openroad -exit -no_init scripts/check_floorplan.tcl

test ci: mutants reference reset-x cells-test early checks

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

signoff: finish
	signoff run $(CONFIG) -j $(SIGNOFF_J) --out $(BUILD)/signoff/$(DESIGN)

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/signoff
