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

.PHONY: synth floorplan gplace place cts route eco finish images FORCE

synth:     $(STAGES)/synth/$(DESIGN).v
floorplan: $(STAGES)/floorplan/$(DESIGN).odb
gplace:    $(STAGES)/gplace/$(DESIGN).odb
place:     $(STAGES)/place/$(DESIGN).odb
cts:       $(STAGES)/cts/$(DESIGN).odb
route:     $(STAGES)/route/$(DESIGN).odb
eco:       $(STAGES)/eco/$(DESIGN).odb
finish:    $(STAGES)/final/$(DESIGN).gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when that hash changes. Stages depend on stamps, so a new
# date on an unchanged file redoes nothing.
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
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl scripts/pin_order.py)

$(STAGES)/floorplan/$(DESIGN).odb: $(STAGES)/floorplan/inputs.sha
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

$(STAGES)/gplace/inputs.sha: $(STAGES)/floorplan/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/gplace.tcl flow/scan.tcl)

$(STAGES)/gplace/$(DESIGN).odb: $(STAGES)/gplace/inputs.sha
	$(call run,gplace,$(OPENROAD) flow/gplace.tcl)

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

$(STAGES)/place/inputs.sha: $(STAGES)/gplace/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/place.tcl)

$(STAGES)/place/$(DESIGN).odb: $(STAGES)/place/inputs.sha
	$(call run,place,$(OPENROAD) flow/place.tcl)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(STAGES)/cts/inputs.sha: $(STAGES)/place/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/clock.tcl)

$(STAGES)/cts/$(DESIGN).odb: $(STAGES)/cts/inputs.sha
	$(call run,cts,$(OPENROAD) flow/clock.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(STAGES)/route/inputs.sha: $(STAGES)/cts/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/route.tcl)

$(STAGES)/route/$(DESIGN).odb: $(STAGES)/route/inputs.sha
	$(call run,route,$(OPENROAD) flow/route.tcl)

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

$(STAGES)/eco/inputs.sha: $(STAGES)/route/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/eco.tcl)

$(STAGES)/eco/$(DESIGN).odb: $(STAGES)/eco/inputs.sha
	$(call run,eco_extract,ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------

$(STAGES)/final/inputs.sha: $(STAGES)/eco/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(SDC_FILE) $(FLOW_COMMON) flow/finish.tcl)

$(STAGES)/final/$(DESIGN).gds: $(STAGES)/final/inputs.sha
	$(call run,finish,$(OPENROAD) flow/finish.tcl)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The viewer needs a display, which a virtual frame buffer stands in for
IMAGE_STAGE ?= place

images: $(STAGES)/$(IMAGE_STAGE)/$(DESIGN).odb
	IMAGE_STAGE=$(IMAGE_STAGE) xvfb-run -a openroad -gui -no_init flow/image.tcl \
	  > $(STAGES)/$(IMAGE_STAGE)/image.log 2>&1
