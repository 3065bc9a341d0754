# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the forwarding switch
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN      := mattole_fwd
BUILD       := build
CONFIG      := signoff/$(DESIGN).toml
SIGNOFF_J   ?= 8
SIGNOFF_FLAGS ?=
PLACED      := $(BUILD)/$(DESIGN)/gplace/$(DESIGN).odb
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

early: gplace
	signoff run $(CONFIG) -j $(SIGNOFF_J) --early $(PLACED) --out $(BUILD)/signoff/early

checks: gplace
	FLOORPLAN_GLOBAL=1 FLOORPLAN_ODB=$(PLACED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CAPTURE_ODB=$(PLACED) openroad -exit -no_init -no_splash scripts/check_capture_regs.tcl
	python3 scripts/check_table_inputs.py $(BUILD)/$(DESIGN)/synth/$(DESIGN).v

scan-shift: gplace
	python3 scripts/scan_shift.py --netlist $(PLACED) --chains $(BUILD)/$(DESIGN)/gplace/scan_chains.txt --out $(BUILD)/scan_shift/gplace

# The capture-register and scan checks, each on a copy with planted faults
check-tests: gplace
	bash scripts/test_capture_regs.sh
	SCAN_ODB=$(PLACED) bash scripts/test_scan_shift.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test ci: function reference reset-x cells-test table-inputs-test early checks scan-shift check-tests

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

own-checks: finish reset-x
	python3 scripts/approved_cells.py check $(FINAL)/$(DESIGN).v --def $(FINAL)/$(DESIGN).def
	HOLD_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_hold_buffers.tcl
	FLOORPLAN_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CAPTURE_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_capture_regs.tcl
	CLOCK_ODB=$(FINAL)/$(DESIGN).odb CLOCK_CORNER=slow openroad -exit -no_init -no_splash scripts/clock_tree.tcl
	CLOCK_ODB=$(FINAL)/$(DESIGN).odb CLOCK_CORNER=fast openroad -exit -no_init -no_splash scripts/clock_tree.tcl
	python3 scripts/check_table_inputs.py $(BUILD)/$(DESIGN)/synth/$(DESIGN).v $(FINAL)/$(DESIGN).odb
	python3 scripts/scan_shift.py --netlist $(FINAL)/$(DESIGN).odb --chains $(BUILD)/$(DESIGN)/gplace/scan_chains.txt --out $(BUILD)/scan_shift/final

# Layout, netlists and parasitics, then one timing model a corner, each in a
# session with only its own corner loaded, then the constraints of each mode
VIEWS := $(BUILD)/$(DESIGN)/views

views: finish
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	python3 scripts/pin_order.py --out $(VIEWS)/$(DESIGN).pin_order.txt
	VIEW_STEP=layout $(OPENROAD) flow/views.tcl > $(VIEWS)/layout.log 2>&1
	VIEW_STEP=model VIEW_MODE=func  VIEW_CORNERS=slow        $(OPENROAD) flow/views.tcl > $(VIEWS)/model_slow.log 2>&1
	VIEW_STEP=model VIEW_MODE=func  VIEW_CORNERS=fast        $(OPENROAD) flow/views.tcl > $(VIEWS)/model_fast.log 2>&1
	VIEW_STEP=sdc   VIEW_MODE=func  VIEW_CORNERS="slow fast" $(OPENROAD) flow/views.tcl > $(VIEWS)/sdc_func.log 2>&1
	VIEW_STEP=sdc   VIEW_MODE=shift VIEW_CORNERS="slow fast" $(OPENROAD) flow/views.tcl > $(VIEWS)/sdc_shift.log 2>&1

signoff: finish views
	signoff run $(CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/signoff
