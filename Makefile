# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the forwarding switch
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN      := mattole_fwd
BUILD       := build
CONFIG      := signoff/$(DESIGN).toml
SIGNOFF_J   ?= 8
PLACED      := $(BUILD)/$(DESIGN)/place/$(DESIGN).odb
FINAL       := $(BUILD)/$(DESIGN)/final

export TMPDIR ?= /tmp

.PHONY: all test ci function reference reset-x cells-test table-inputs-test \
        early checks scan-shift signoff own-checks views clean

all: finish

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include flow/flow.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

function:
	signoff run $(CONFIG) -j $(SIGNOFF_J) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

reference:
	python3 model/fwd_model.py --self-test

reset-x:
	bash tests/reset_x/run.sh

cells-test: $(BUILD)/cells/dont_use.txt
	bash scripts/test_check_cells.sh

table-inputs-test:
	bash scripts/test_table_inputs.sh

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

early: place
	signoff run $(CONFIG) -j $(SIGNOFF_J) --early $(PLACED) --out $(BUILD)/signoff/early

checks: place
	FLOORPLAN_ODB=$(PLACED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CAPTURE_ODB=$(PLACED) openroad -exit -no_init -no_splash scripts/check_capture_regs.tcl
	python3 scripts/check_table_inputs.py $(BUILD)/$(DESIGN)/synth/$(DESIGN).v

scan-shift: place
	python3 scripts/scan_shift.py --netlist $(PLACED) --chains $(BUILD)/$(DESIGN)/place/scan_chains.txt --out $(BUILD)/scan_shift/place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test ci: function reference reset-x cells-test table-inputs-test early checks scan-shift

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

own-checks: finish reset-x
	python3 scripts/approved_cells.py check $(FINAL)/$(DESIGN).v --def $(FINAL)/$(DESIGN).def
	HOLD_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_hold_buffers.tcl
	FLOORPLAN_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CAPTURE_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_capture_regs.tcl
	python3 scripts/check_table_inputs.py $(BUILD)/$(DESIGN)/synth/$(DESIGN).v $(FINAL)/$(DESIGN).odb
	python3 scripts/scan_shift.py --netlist $(FINAL)/$(DESIGN).odb --chains $(BUILD)/$(DESIGN)/place/scan_chains.txt --out $(BUILD)/scan_shift/final

# Abstract, timing models per corner, parasitics, constraints per mode,
# netlists and GDS for the integrating level
VIEWS := $(BUILD)/$(DESIGN)/views

views: finish
	mkdir -p $(VIEWS)
	VIEW_CORNER=slow VIEW_MODE=func  $(OPENROAD) flow/views.tcl > $(VIEWS)/slow_func.log 2>&1
	VIEW_CORNER=fast VIEW_MODE=func  $(OPENROAD) flow/views.tcl > $(VIEWS)/fast_func.log 2>&1
	VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(VIEWS)/slow_shift.log 2>&1

signoff: finish views
	signoff run $(CONFIG) -j $(SIGNOFF_J) --out $(BUILD)/signoff/$(DESIGN)
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/signoff
