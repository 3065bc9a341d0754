# ----------------------------------------------------------------------------
# eco2.mk    Setup-margin ECO on the release 1.1 database
# ----------------------------------------------------------------------------

ECO2         := $(STAGES)/eco2
ECO2_CHANGES := eco/setup_margin.changes
ECO2_SCRIPT  := ECO_CHANGES=$(ECO2_CHANGES) $(OPENROAD) eco/setup_margin.tcl

.PHONY: eco2 setup-search

eco2: $(ECO2)/$(DESIGN).gds

# ----------------------------------------------------------------------------
# Change list and routing
# ----------------------------------------------------------------------------

# The change list is written by the search step of eco/setup_margin.tcl and
# committed; this stage only applies it
$(ECO2)/inputs.sha: $(ECO1)/$(DESIGN).gds FORCE
	$(call stamp,$(ECO1)/$(DESIGN).odb $(ECO1)/$(DESIGN).sdc $(STAGES)/final/fill.json $(FLOW_COMMON) \
	  $(ECO2_CHANGES) eco/setup_margin.tcl eco/corners.json eco/corners.tcl eco/eco2.mk flow/gds.py,$(NUM_THREADS))

# Each corner is timed in a session of its own, before and after
$(ECO2)/$(DESIGN).unfilled.gds: $(ECO2)/inputs.sha
	$(call run,report_start_fast,ECO_STEP=report ECO_DATABASE=start ECO_CORNER=fast $(ECO2_SCRIPT))
	$(call run,report_start_slow,ECO_STEP=report ECO_DATABASE=start ECO_CORNER=slow $(ECO2_SCRIPT))
	$(call run,apply,ECO_STEP=apply $(ECO2_SCRIPT))
	$(call run,report_eco2_fast,ECO_STEP=report ECO_DATABASE=eco2 ECO_CORNER=fast $(ECO2_SCRIPT))
	$(call run,report_eco2_typ,ECO_STEP=report ECO_DATABASE=eco2 ECO_CORNER=typ $(ECO2_SCRIPT))
	$(call run,report_eco2_slow,ECO_STEP=report ECO_DATABASE=eco2 ECO_CORNER=slow $(ECO2_SCRIPT))

# ----------------------------------------------------------------------------
# Density fill
# ----------------------------------------------------------------------------

$(ECO2)/fill.sha: $(ECO2)/$(DESIGN).unfilled.gds FORCE
	$(call stamp,$< eco/fill.py)

$(ECO2)/$(DESIGN).gds: $(ECO2)/fill.sha
	$(call run,fill,klayout -b -r eco/fill.py -rd input=$(ECO2)/$(DESIGN).unfilled.gds -rd output=$@)

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# The search sizes drivers through the timer on the release 1.1 database,
# with the slow corner timed on the parasitics with both fills (the GDS fill
# and the flow's metal fill, neither of which sign-off extracts) and on the
# sign-off's with 10% more capacitance. It runs outside the build, after
# make signoff-1.1 and make fill-parasitics FILL_STAGE=eco1, and its list
# is committed.
SEARCH_DIR     := $(BUILD)/setup_search
SEARCH_SIGNOFF := $(BUILD)/signoff/$(DESIGN)_eco1/parasitics

setup-search:
	mkdir -p $(SEARCH_DIR)
	python3 scripts/wire_cap_margin.py --corner slow --factor 1.10 \
	  $(SEARCH_SIGNOFF)/slow_1p08V_125C.spef $(SEARCH_DIR)/slow_1p08V_125C.x1.10.spef
	SEARCH_DIR=$(SEARCH_DIR) SEARCH_MARGIN=0.1 \
	  SEARCH_SLOW_SPEFS="$(BUILD)/fill_parasitics/eco1/with_database_fill/slow_1p08V_125C.spef $(SEARCH_DIR)/slow_1p08V_125C.x1.10.spef" \
	  SEARCH_FAST_SPEF=$(SEARCH_SIGNOFF)/fast_1p32V_m40C.spef \
	  ECO_STEP=search NUM_THREADS=4 openroad -exit -no_init -no_splash -threads 4 eco/setup_margin.tcl > $(SEARCH_DIR)/search.log 2>&1
	cp $(SEARCH_DIR)/setup_margin.changes $(ECO2_CHANGES)
