# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the forwarding switch
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN      := mattole_fwd
BUILD       := build
RELEASE     := $(DESIGN)
CONFIG      := signoff/$(RELEASE).toml
SIGNOFF_J   ?= 8
SIGNOFF_FLAGS ?=
PLACED      := $(BUILD)/$(DESIGN)/gplace/$(DESIGN).odb
FINAL_STAGE := final
FINAL       := $(BUILD)/$(DESIGN)/$(FINAL_STAGE)
CHAINS      := $(BUILD)/$(DESIGN)/gplace/scan_chains.txt
REPORT      := $(BUILD)/signoff/$(RELEASE)/report.json
PARASITICS  := $(BUILD)/signoff/$(RELEASE)/parasitics

export TMPDIR ?= /tmp
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: all test ci function reference reset-x gating-test cells-test table-inputs-test \
        early checks scan-shift topmetal2-test mutant-proofs signoff \
        density own-checks wire-cap-margin fill-parasitics views clean reset-crossings-test \
        power-units clock-figures slow-power vectorless-drop release-figures \
        antenna-strict antenna-strict-test

all: final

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

# Gated banks on the RTL, then each planted fault caught by its case
gating-test:
	bash tests/gating/run.sh
	bash tests/gating/run.sh --faults

cells-test: $(BUILD)/cells/dont_use.txt
	bash scripts/test_check_cells.sh

table-inputs-test:
	bash scripts/test_table_inputs.sh

reset-crossings-test:
	bash scripts/test_reset_crossings.sh

topmetal2-test:
	bash scripts/test_topmetal2.sh

antenna-strict-test:
	bash scripts/test_antenna_strict.sh

# Formal proofs of the surviving mutants, outside CI
mutant-proofs:
	bash tests/mutants/run.sh

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

early: gplace
	signoff run $(CONFIG) -j $(SIGNOFF_J) --early $(PLACED) --out $(BUILD)/signoff/early

checks: gplace
	FLOORPLAN_GLOBAL=1 FLOORPLAN_ODB=$(PLACED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CAPTURE_ODB=$(PLACED) openroad -exit -no_init -no_splash scripts/check_capture_regs.tcl
	python3 scripts/check_table_inputs.py $(BUILD)/$(DESIGN)/synth/$(DESIGN).v
	$(call reset_crossings,$(BUILD)/$(DESIGN)/synth/$(DESIGN).v)

scan-shift: gplace
	python3 scripts/scan_shift.py --netlist $(PLACED) --chains $(BUILD)/$(DESIGN)/gplace/scan_chains.txt --out $(BUILD)/scan_shift/gplace

# The capture-register and scan checks, each on a copy with planted faults
check-tests: gplace
	bash scripts/test_capture_regs.sh
	SCAN_ODB=$(PLACED) bash scripts/test_scan_shift.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test ci: function reference reset-x gating-test cells-test table-inputs-test reset-crossings-test topmetal2-test \
        antenna-strict-test early checks scan-shift check-tests

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# Each reset against the registers that it leaves alone in the other clock
# domain
define reset_crossings
	python3 scripts/check_reset_crossings.py --reset rst_n --home clk --out $(BUILD)/checks/reset_crossings/rst_n $(1)
	python3 scripts/check_reset_crossings.py --reset presetn --home pclk --out $(BUILD)/checks/reset_crossings/presetn $(1)
endef

# On the final database, after its sign-off run, whose parasitics the clock
# figures are timed on
own-checks: synth final reset-x
	python3 scripts/approved_cells.py check $(FINAL)/$(DESIGN).v --def $(FINAL)/$(DESIGN).def
	HOLD_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_hold_buffers.tcl
	FLOORPLAN_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CAPTURE_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_capture_regs.tcl
	CLOCK_ODB=$(FINAL)/$(DESIGN).odb CLOCK_CORNER=slow CLOCK_SPEF=$(PARASITICS)/slow_1p08V_125C.spef openroad -exit -no_init -no_splash scripts/clock_tree.tcl
	CLOCK_ODB=$(FINAL)/$(DESIGN).odb CLOCK_CORNER=fast CLOCK_SPEF=$(PARASITICS)/fast_1p32V_m40C.spef openroad -exit -no_init -no_splash scripts/clock_tree.tcl
	python3 scripts/check_table_inputs.py $(BUILD)/$(DESIGN)/synth/$(DESIGN).v $(FINAL)/$(DESIGN).odb
	$(call reset_crossings,$(BUILD)/$(DESIGN)/synth/$(DESIGN).v $(FINAL)/$(DESIGN).odb)
	python3 scripts/scan_shift.py --netlist $(FINAL)/$(DESIGN).odb --chains $(CHAINS) --out $(BUILD)/scan_shift/final
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL)/$(DESIGN).gds
	SPARES_ODB=$(FINAL)/$(DESIGN).odb openroad -exit -no_init -no_splash scripts/check_spares.tcl
	SPARES_ODB=$(FINAL)/$(DESIGN).odb bash scripts/test_spares.sh

# Antenna rules on the final GDS, macros' own metal and gates included, with
# a diode or driver counted only through the layers that join it
# (scripts/antenna_strict.py), outside CI and sign-off: about half an hour
ANTENNA_DIR := $(abspath $(BUILD))/checks/antenna_strict/final
KIT_ANTENNA := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
# KLayout's threads; NUM_THREADS stays that of the build, which the stages stamp
ANTENNA_THREADS ?= 4

antenna-strict: final
	mkdir -p $(ANTENNA_DIR)
	python3 scripts/antenna_strict.py deck --kit $(KIT_ANTENNA) --out $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(FINAL)/$(DESIGN).gds -rd topcell=$(DESIGN) \
	  -rd report=$(ANTENNA_DIR)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/antenna.log 2>&1
	python3 scripts/antenna_strict.py summary --report $(ANTENNA_DIR)/antenna.lyrdb \
	  --log $(ANTENNA_DIR)/antenna.log --out $(ANTENNA_DIR)/summary.txt

# Extra wire capacitance on the sign-off parasitics, as the chip's fill
# will add it, outside CI and sign-off. Run after make signoff. Each corner
# is first timed unscaled and must give sign-off's own slacks.
WIRE_FACTORS ?= 1.02 1.05 1.10
WIRE_DIR     := $(BUILD)/wire_cap_margin/final
WIRE_THREADS := 4
WIRE_TIMER   := NUM_THREADS=$(WIRE_THREADS) openroad -exit -no_init -no_splash -threads $(WIRE_THREADS)
SPEF_slow    := slow_1p08V_125C
SPEF_typ     := typ_1p20V_25C
SPEF_fast    := fast_1p32V_m40C

# One corner at one factor. The scaled copy is removed once it is timed.
define wire_point
	python3 scripts/wire_cap_margin.py --corner $(1) --factor $(2) $(PARASITICS)/$(SPEF_$(1)).spef $(WIRE_DIR)/$(SPEF_$(1)).x$(2).spef
	WIRE_CORNER=$(1) WIRE_FACTOR=$(2) WIRE_SPEF=$(WIRE_DIR)/$(SPEF_$(1)).x$(2).spef \
	  WIRE_ODB=$(FINAL)/$(DESIGN).odb WIRE_REPORT=$(REPORT) \
	  $(WIRE_TIMER) scripts/wire_cap_margin.tcl > $(WIRE_DIR)/$(1).x$(2).log 2>&1 || { tail -5 $(WIRE_DIR)/$(1).x$(2).log; exit 1; }
	rm $(WIRE_DIR)/$(SPEF_$(1)).x$(2).spef
	grep -h '^RESULT' $(WIRE_DIR)/$(1).x$(2).log | tee -a $(WIRE_DIR)/results.txt

endef

wire-cap-margin:
	mkdir -p $(WIRE_DIR)
	rm -f $(WIRE_DIR)/results.txt
	$(foreach corner,slow typ fast,$(call wire_point,$(corner),1.00))
	$(foreach factor,$(WIRE_FACTORS),$(call wire_point,slow,$(factor))$(call wire_point,fast,$(factor)))

# Parasitics with the block's GDS fill, drawn into a copy of the database
# as ground special wires, outside CI and sign-off. Run after make signoff.
# The extraction without that fill must give sign-off's own SPEF.
FILL_STAGE   := $(FINAL_STAGE)
FILL_DIR     := $(BUILD)/fill_parasitics/$(FILL_STAGE)
FILL_SIGNOFF := $(PARASITICS)
FILL_LAYOUT  := $(FINAL)/$(DESIGN)
FILL_ALL     := $(FILL_DIR)/with_database_fill
FILL_METALS  := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_LAYERS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
FILL_PYTHON  := $(PYTHON_EXE) scripts/fill_parasitics.py
FILL_TOOL    := NUM_THREADS=$(WIRE_THREADS) FILL_STAGE=$(FILL_STAGE) FILL_REPORT=$(REPORT) \
                openroad -exit -no_init -no_splash -threads $(WIRE_THREADS) scripts/fill_parasitics.tcl

# One openroad session, with its log kept
define fill_session
	$(2) $(FILL_TOOL) > $(FILL_DIR)/$(1).log 2>&1 || { tail -5 $(FILL_DIR)/$(1).log; exit 1; }

endef

# Outputs are replaced in place, so that the corner SPEFs stay readable
# during a run. The results file is written last.
fill-parasitics:
	rm -f $(FILL_DIR)/results.txt
	mkdir -p $(FILL_DIR)/extract
	$(FILL_PYTHON) shapes --filled $(FILL_LAYOUT).gds --unfilled $(FILL_LAYOUT).unfilled.gds \
	  --layers $(FILL_LAYERS) --require $(FILL_METALS) --out $(FILL_DIR)/fill_shapes.txt
	$(call fill_session,extract_unfilled,FILL_STEP=extract FILL_RUN=unfilled)
	$(FILL_PYTHON) calibrate --signoff $(FILL_SIGNOFF)/$(SPEF_slow).spef --unfilled $(FILL_DIR)/extract/unfilled.spef
	$(call fill_session,extract_fill,FILL_STEP=extract FILL_RUN=fill FILL_LAYERS="$(FILL_METALS)" FILL_CORNERS=$(FILL_DIR))
	$(call fill_session,extract_all_fill,FILL_STEP=extract FILL_RUN=all_fill FILL_LAYERS="$(FILL_METALS)" FILL_DATABASE_FILL=ground FILL_CORNERS=$(FILL_ALL))
	$(call fill_session,extract_database_fill_removed,FILL_STEP=extract FILL_RUN=database_fill_removed FILL_DATABASE_FILL=remove)
	$(call fill_session,extract_database_fill_grounded,FILL_STEP=extract FILL_RUN=database_fill_grounded FILL_DATABASE_FILL=ground)
	$(foreach layer,$(FILL_METALS),$(call fill_session,extract_$(layer),FILL_STEP=extract FILL_RUN=$(layer) FILL_LAYERS=$(layer)))
	$(foreach corner,slow fast,$(call fill_session,time_$(corner)_signoff,FILL_STEP=time FILL_CORNER=$(corner) FILL_LABEL=signoff FILL_CALIBRATE=1 FILL_SPEF=$(FILL_SIGNOFF)/$(SPEF_$(corner)).spef))
	$(foreach corner,slow fast,$(call fill_session,time_$(corner)_fill,FILL_STEP=time FILL_CORNER=$(corner) FILL_LABEL=fill FILL_SPEF=$(FILL_DIR)/$(SPEF_$(corner)).spef FILL_WATCH=$(FILL_DIR)/time_$(corner)_signoff.log))
	$(foreach corner,slow fast,$(call fill_session,time_$(corner)_all_fill,FILL_STEP=time FILL_CORNER=$(corner) FILL_LABEL=all_fill FILL_SPEF=$(FILL_ALL)/$(SPEF_$(corner)).spef FILL_WATCH=$(FILL_DIR)/time_$(corner)_signoff.log))
	$(FILL_PYTHON) report --signoff $(FILL_SIGNOFF)/$(SPEF_slow).spef --unfilled $(FILL_DIR)/extract/unfilled.spef \
	  --fill $(FILL_DIR)/$(SPEF_slow).spef --all-fill $(FILL_ALL)/$(SPEF_slow).spef --shapes $(FILL_DIR)/fill_shapes.txt \
	  --database-fill-removed $(FILL_DIR)/extract/database_fill_removed.spef \
	  --database-fill-grounded $(FILL_DIR)/extract/database_fill_grounded.spef \
	  $(foreach layer,$(FILL_METALS),--layer $(layer) $(FILL_DIR)/extract/$(layer).spef) \
	  $(foreach corner,slow fast,$(foreach run,signoff fill all_fill,--timing $(corner) $(run) $(FILL_DIR)/time_$(corner)_$(run).log)) \
	  --out $(FILL_DIR)/results.txt
	rm -f $(FILL_DIR)/extract/*.spef
	$(FILL_PYTHON) check --results $(FILL_DIR)/results.txt --min 0

# ----------------------------------------------------------------------------
# Figures of the release run record, outside CI and sign-off
# ----------------------------------------------------------------------------

# Each runs after make signoff and reads its outputs

# Sign-off power by unit and cell kind
UNITS_DIR := $(BUILD)/power_units/final

power-units:
	mkdir -p $(UNITS_DIR)
	python3 scripts/power_units.py --power $(BUILD)/signoff/$(RELEASE)/power/instances.tsv \
	  --netlist $(FINAL)/$(DESIGN).v --out $(UNITS_DIR)/units.txt

# Gated and ungated insertion delay, gate copies, port registers and the
# clock-gating checks, one corner a session on sign-off's parasitics
CLOCK_DIR := $(BUILD)/clock_figures/final

define clock_point
	FIGURES_ODB=$(FINAL)/$(DESIGN).odb FIGURES_CORNER=$(1) FIGURES_SPEF=$(PARASITICS)/$(SPEF_$(1)).spef \
	  FIGURES_REPORT=$(REPORT) $(WIRE_TIMER) scripts/clock_figures.tcl > $(CLOCK_DIR)/$(1).log 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/$(1).log; exit 1; }
	grep -h '^RESULT' $(CLOCK_DIR)/$(1).log

endef

clock-figures:
	mkdir -p $(CLOCK_DIR)
	$(foreach corner,slow typ fast,$(call clock_point,$(corner)))

# Workload power and static drop at the slow corner, fed as in sign-off
slow-power:
	signoff run signoff/$(DESIGN)_slow_power.toml -j $(SIGNOFF_J) --only power,ir \
	  --out $(BUILD)/signoff/$(DESIGN)_slow_power

# Static drop at the slow corner with a vectorless activity at the inputs,
# the case that a chip's static analysis commonly takes
DROP_DIR      := $(BUILD)/vectorless_drop/final
DROP_ACTIVITY ?= 0.2

vectorless-drop:
	mkdir -p $(DROP_DIR)
	DROP_ODB=$(FINAL)/$(DESIGN).odb DROP_CORNER=slow DROP_ACTIVITY=$(DROP_ACTIVITY) \
	  DROP_SPEF=$(PARASITICS)/$(SPEF_slow).spef DROP_DIR=$(DROP_DIR) \
	  $(WIRE_TIMER) scripts/vectorless_drop.tcl > $(DROP_DIR)/slow.log 2>&1 \
	  || { tail -5 $(DROP_DIR)/slow.log; exit 1; }
	grep -h '^RESULT' $(DROP_DIR)/slow.log

# Worst endpoints, size and instance count of the sign-off
release-figures:
	python3 scripts/release_figures.py --report $(REPORT) --timing $(BUILD)/signoff/$(RELEASE)/timing \
	  --netlist $(FINAL)/$(DESIGN).v

# Layout, netlists and parasitics, then one timing model a corner, each in a
# session with only its own corner loaded, then the constraints of each mode
VIEWS := $(BUILD)/$(DESIGN)/views
VIEW  := VIEW_STAGE=$(FINAL_STAGE) $(OPENROAD) flow/views.tcl

views: final
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	python3 scripts/pin_order.py --out $(VIEWS)/$(DESIGN).pin_order.txt
	VIEW_STEP=layout $(VIEW) > $(VIEWS)/layout.log 2>&1
	VIEW_STEP=model VIEW_MODE=func  VIEW_CORNERS=slow        $(VIEW) > $(VIEWS)/model_slow.log 2>&1
	VIEW_STEP=model VIEW_MODE=func  VIEW_CORNERS=fast        $(VIEW) > $(VIEWS)/model_fast.log 2>&1
	VIEW_STEP=sdc   VIEW_MODE=func  VIEW_CORNERS="slow fast" $(VIEW) > $(VIEWS)/sdc_func.log 2>&1
	VIEW_STEP=sdc   VIEW_MODE=shift VIEW_CORNERS="slow fast" $(VIEW) > $(VIEWS)/sdc_shift.log 2>&1

# The flow's final database, the views and the sign-off, then the kit's
# density rules on the same GDS in a configuration of their own, the own
# checks, and slow setup with the block's fill drawn into the extraction.
# The whole RTL's synthesis is the reference netlist of the equivalence
# check and of the table-input check.
signoff: synth final views
	signoff run $(CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(RELEASE)
	$(MAKE) density
	$(MAKE) own-checks
	$(MAKE) fill-parasitics

density: final
	signoff run signoff/$(DESIGN)_density.toml -j $(SIGNOFF_J) --only drc --out $(BUILD)/signoff/$(DESIGN)_density

clean:
	rm -rf $(BUILD)/$(DESIGN) $(BUILD)/signoff
