# ----------------------------------------------------------------------------
# flow.mk    Stage targets from synthesis to GDS
# ----------------------------------------------------------------------------

DESIGN       ?= mattole_fwd
BUILD        ?= build
STAGES       := $(BUILD)/$(DESIGN)

NUM_THREADS  ?= 8
EGRESS_DEPTH ?=
SDC_FILE     ?= constraints/$(DESIGN).func.sdc
export NUM_THREADS EGRESS_DEPTH SDC_FILE

OPENROAD     := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
YOSYS        := yosys -c
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth floorplan gplace place cts route eco hold margin final images FORCE

synth:     $(STAGES)/synth/$(DESIGN).v
floorplan: $(STAGES)/floorplan/$(DESIGN).odb
gplace:    $(STAGES)/gplace/$(DESIGN).odb
place:     $(STAGES)/place/$(DESIGN).odb
cts:       $(STAGES)/cts/$(DESIGN).odb
route:     $(STAGES)/route/$(DESIGN).odb
eco:       $(STAGES)/eco/$(DESIGN).odb
hold:      $(STAGES)/hold/$(DESIGN).odb
margin:    $(STAGES)/margin/$(DESIGN).odb
final:     $(STAGES)/final/$(DESIGN).gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when that hash changes. Stages depend on stamps, so a new
# date on an unchanged file redoes nothing. Placement, routing and repair
# depend on the thread count, so every OpenROAD stage stamps it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage logs to its own folder and, on failure, leaves no output behind
define run
	@echo "$(1): $(2)"
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; rm -f $@; exit 1; }
endef

FLOW_COMMON := flow/flow.mk flow/setup.tcl $(BUILD)/cells/dont_use.txt
THREADS     := NUM_THREADS=$(NUM_THREADS)

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

$(BUILD)/cells/inputs.sha: FORCE
	$(call stamp,scripts/approved_cells.py $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib)

$(BUILD)/cells/dont_use.txt: $(BUILD)/cells/inputs.sha
	python3 scripts/approved_cells.py derive --out $(@D) > $(@D)/derive.log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAGES)/synth/inputs.sha: $(FLOW_COMMON) FORCE
	$(call stamp,design.json $(RTL_FILES) $(FLOW_COMMON) flow/synth.tcl,EGRESS_DEPTH=$(EGRESS_DEPTH))

$(STAGES)/synth/$(DESIGN).v: $(STAGES)/synth/inputs.sha
	$(call run,synth,$(YOSYS) flow/synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------

$(STAGES)/floorplan/inputs.sha: $(STAGES)/synth/$(DESIGN).v $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl scripts/pin_order.py,$(THREADS))

$(STAGES)/floorplan/$(DESIGN).odb: $(STAGES)/floorplan/inputs.sha
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

$(STAGES)/gplace/inputs.sha: $(STAGES)/floorplan/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/gplace.tcl flow/scan.tcl,$(THREADS))

$(STAGES)/gplace/$(DESIGN).odb: $(STAGES)/gplace/inputs.sha
	$(call run,gplace,$(OPENROAD) flow/gplace.tcl)

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

$(STAGES)/place/inputs.sha: $(STAGES)/gplace/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/place.tcl,$(THREADS))

$(STAGES)/place/$(DESIGN).odb: $(STAGES)/place/inputs.sha
	$(call run,place,$(OPENROAD) flow/place.tcl)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(STAGES)/cts/inputs.sha: $(STAGES)/place/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/clock.tcl,$(THREADS))

$(STAGES)/cts/$(DESIGN).odb: $(STAGES)/cts/inputs.sha
	$(call run,cts,$(OPENROAD) flow/clock.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(STAGES)/route/inputs.sha: $(STAGES)/cts/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/route.tcl flow/diodes.tcl eco/spares.tcl,$(THREADS))

$(STAGES)/route/$(DESIGN).odb: $(STAGES)/route/inputs.sha
	$(call run,route,$(OPENROAD) flow/route.tcl)

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

$(STAGES)/eco/inputs.sha: $(STAGES)/route/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/eco.tcl flow/diodes.tcl,$(THREADS))

$(STAGES)/eco/$(DESIGN).odb: $(STAGES)/eco/inputs.sha
	$(call run,eco_extract,ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

# ----------------------------------------------------------------------------
# Hold margin at the fast corner
# ----------------------------------------------------------------------------

HOLD_TOOL := $(OPENROAD) flow/hold.tcl

$(STAGES)/hold/inputs.sha: $(STAGES)/eco/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(STAGES)/eco/$(DESIGN).sdc $(FLOW_COMMON) flow/hold.tcl flow/diodes.tcl flow/corners.tcl flow/corners.json,$(THREADS))

# Each corner is timed in a session of its own, before and after the repair
$(STAGES)/hold/$(DESIGN).odb: $(STAGES)/hold/inputs.sha
	$(call run,report_start_fast,HOLD_STEP=report HOLD_DATABASE=start HOLD_CORNER=fast $(HOLD_TOOL))
	$(call run,report_start_typ,HOLD_STEP=report HOLD_DATABASE=start HOLD_CORNER=typ $(HOLD_TOOL))
	$(call run,report_start_slow,HOLD_STEP=report HOLD_DATABASE=start HOLD_CORNER=slow $(HOLD_TOOL))
	$(call run,repair,HOLD_STEP=repair $(HOLD_TOOL))
	$(call run,report_hold_fast,HOLD_STEP=report HOLD_DATABASE=hold HOLD_CORNER=fast $(HOLD_TOOL))
	$(call run,report_hold_typ,HOLD_STEP=report HOLD_DATABASE=hold HOLD_CORNER=typ $(HOLD_TOOL))
	$(call run,report_hold_slow,HOLD_STEP=report HOLD_DATABASE=hold HOLD_CORNER=slow $(HOLD_TOOL))

# ----------------------------------------------------------------------------
# Setup margin with the block's fill
# ----------------------------------------------------------------------------

MARGIN_TOOL   := $(OPENROAD) flow/margin.tcl
MARGIN_FILL   := $(STAGES)/margin/fill
MARGIN_METALS := Metal1 Metal2 Metal3 Metal4 Metal5
KIT_LAYERS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
DENSITY_FILL  := klayout -b -r flow/fill.py -rd threads=$(NUM_THREADS)

$(STAGES)/margin/inputs.sha: $(STAGES)/hold/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(STAGES)/hold/$(DESIGN).sdc $(STAGES)/hold/$(DESIGN).hold.fast.spef $(FLOW_COMMON) \
	  flow/margin.tcl flow/corners.tcl flow/corners.json flow/fill.py flow/gds.py \
	  scripts/fill_parasitics.tcl scripts/fill_parasitics.py,$(THREADS))

# Both fills are drawn into a copy of the hold database, as in the final
# stage, and the copy is extracted with them as ground shapes. Drivers are
# then sized on those parasitics, and the sizes are applied to the hold
# database itself.
$(STAGES)/margin/$(DESIGN).odb: $(STAGES)/margin/inputs.sha
	$(call run,fill_draw,MARGIN_STEP=fill $(MARGIN_TOOL))
	$(call run,fill_gds,$(DENSITY_FILL) -rd input=$(MARGIN_FILL)/$(DESIGN).unfilled.gds -rd output=$(MARGIN_FILL)/$(DESIGN).gds)
	$(call run,fill_shapes,$(PYTHON_EXE) scripts/fill_parasitics.py shapes \
	  --filled $(MARGIN_FILL)/$(DESIGN).gds --unfilled $(MARGIN_FILL)/$(DESIGN).unfilled.gds \
	  --layers $(KIT_LAYERS) --require $(MARGIN_METALS) --out $(MARGIN_FILL)/fill_shapes.txt)
	$(call run,fill_extract,FILL_STEP=extract FILL_ODB=$(MARGIN_FILL)/$(DESIGN).odb FILL_DIR=$(MARGIN_FILL) \
	  FILL_RUN=all_fill FILL_LAYERS="$(MARGIN_METALS)" FILL_DATABASE_FILL=ground FILL_CORNERS=$(MARGIN_FILL) \
	  $(OPENROAD) scripts/fill_parasitics.tcl)
	rm -f $(MARGIN_FILL)/extract/all_fill.spef
	$(call run,search,MARGIN_STEP=search $(MARGIN_TOOL))
	$(call run,apply,MARGIN_STEP=apply $(MARGIN_TOOL))
	$(call run,report_margin_fast,MARGIN_STEP=report MARGIN_CORNER=fast $(MARGIN_TOOL))
	$(call run,report_margin_typ,MARGIN_STEP=report MARGIN_CORNER=typ $(MARGIN_TOOL))
	$(call run,report_margin_slow,MARGIN_STEP=report MARGIN_CORNER=slow $(MARGIN_TOOL))

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------

$(STAGES)/final/inputs.sha: $(STAGES)/margin/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(STAGES)/margin/$(DESIGN).sdc $(FLOW_COMMON) flow/finish.tcl flow/diodes.tcl flow/gds.py flow/fill.py,$(THREADS))

# The density fill of Activ and Metal1 to Metal5 goes into the GDS alone,
# in the top cell, last
$(STAGES)/final/$(DESIGN).gds: $(STAGES)/final/inputs.sha
	$(call run,finish,$(OPENROAD) flow/finish.tcl)
	$(call run,fill,$(DENSITY_FILL) -rd input=$(@D)/$(DESIGN).unfilled.gds -rd output=$@)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The viewer needs a display, which a virtual frame buffer stands in for
IMAGE_STAGE ?= place

images: $(STAGES)/$(IMAGE_STAGE)/$(DESIGN).odb
	IMAGE_STAGE=$(IMAGE_STAGE) xvfb-run -a openroad -gui -no_init flow/image.tcl \
	  > $(STAGES)/$(IMAGE_STAGE)/image.log 2>&1
