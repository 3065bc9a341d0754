# ----------------------------------------------------------------------------
# eco.mk    Release 2.1: time-out ECO on the release 2.0 database
# ----------------------------------------------------------------------------

RELEASE_2_0  := cf158c9566b2d9febdb118ee6e554483d1818b1d
START_TREE   := $(BUILD)/release_2_0/src
START_BUILD  := $(BUILD)/release_2_0/build
START        := $(START_BUILD)/$(DESIGN)/final
PATCH        := $(STAGES)/timeout_patch
APPLY        := $(STAGES)/timeout_apply
ECO_HOLD     := $(STAGES)/timeout_hold
ECO_FINAL    := $(STAGES)/timeout_final
PATCH_FILES  := rtl/fwd_pkg.sv rtl/fwd_timeout.sv eco/timeout_patch.sv

# Area-recovering map without buffers: the patch is small and off the
# critical paths, and its fanout is buffered on the routed database
PATCH_ABC    := +strash;ifraig;scorr;dc2;dretime;strash;dch -f;map -a;topo

.PHONY: start start-check start-sums patch timeout-changes timeout-apply timeout-hold timeout-final

start:         $(START)/$(DESIGN).gds
patch:         $(PATCH)/timeout_patch.json
timeout-apply: $(APPLY)/$(DESIGN).odb
timeout-hold:  $(ECO_HOLD)/$(DESIGN).odb
timeout-final: $(ECO_FINAL)/$(DESIGN).gds

# ----------------------------------------------------------------------------
# Release 2.0 database, rebuilt from its own commit
# ----------------------------------------------------------------------------

# The commit's tree builds into a folder of its own inside this build, with
# its own content stamps, so that a second call redoes nothing
$(START_TREE)/design.json:
	rm -rf $(START_TREE)
	mkdir -p $(START_TREE) $(START_BUILD)
	git archive $(RELEASE_2_0) | tar -x -C $(START_TREE)
	ln -sfn ../build $(START_TREE)/build

# Release 2.0 was built on 8 threads, and a stage's output follows its
# thread count, so the start is always built on 8 whatever this build uses
START_THREADS := 8

$(START)/$(DESIGN).gds: $(START_TREE)/design.json FORCE
	$(MAKE) -C $(START_TREE) final NUM_THREADS=$(START_THREADS)

# The rebuilt DEF and netlist against the sums that eco/release_2_0.sha256
# keeps; start-sums writes that file from a build of the commit
start-check: start
	cd $(START) && sha256sum -c $(CURDIR)/eco/release_2_0.sha256

start-sums: start
	cd $(START) && sha256sum $(DESIGN).def $(DESIGN).v > $(CURDIR)/eco/release_2_0.sha256

# ----------------------------------------------------------------------------
# Patch netlist and change list
# ----------------------------------------------------------------------------

$(PATCH)/inputs.sha: $(FLOW_COMMON) FORCE
	$(call stamp,$(PATCH_FILES) $(FLOW_COMMON) flow/synth.tcl,$(PATCH_ABC))

$(PATCH)/timeout_patch.json: $(PATCH)/inputs.sha
	$(call run,synth,SYNTH_TOP=timeout_patch SYNTH_OUT=$(@D) SYNTH_FILES='$(PATCH_FILES)' \
	  SYNTH_ABC='$(PATCH_ABC)' $(YOSYS) flow/synth.tcl)

# The committed change list is the generator's output on the rebuilt start;
# this target writes it again, and the apply stage checks that it still is
timeout-changes: start-check $(PATCH)/timeout_patch.json
	openroad -python -exit -no_splash -threads $(NUM_THREADS) eco/timeout_changes.py \
	  $(START)/$(DESIGN).odb $(PATCH)/timeout_patch.json eco/timeout.changes

# ----------------------------------------------------------------------------
# Apply, hold repair, fill and GDS
# ----------------------------------------------------------------------------

$(APPLY)/inputs.sha: $(START)/$(DESIGN).gds $(PATCH)/timeout_patch.json $(FLOW_COMMON) FORCE
	$(call stamp,$(START)/$(DESIGN).odb $(START)/$(DESIGN).sdc $(PATCH)/timeout_patch.json \
	  eco/timeout_changes.py eco/timeout.changes eco/timeout_apply.tcl eco/spares.tcl $(FLOW_COMMON),$(THREADS))

$(APPLY)/$(DESIGN).odb: $(APPLY)/inputs.sha
	@mkdir -p $(@D)
	$(call run,changes,openroad -python -exit -no_splash -threads $(NUM_THREADS) eco/timeout_changes.py \
	  $(START)/$(DESIGN).odb $(PATCH)/timeout_patch.json $(@D)/timeout.changes)
	@cmp -s $(@D)/timeout.changes eco/timeout.changes || \
	  { echo "eco/timeout.changes is not the generator's output: make timeout-changes"; exit 1; }
	$(call run,apply,ECO_START=$(START)/$(DESIGN).odb ECO_CHANGES=eco/timeout.changes \
	  $(OPENROAD) eco/timeout_apply.tcl)

ECO_HOLD_TOOL := HOLD_FROM=timeout_apply HOLD_TO=timeout_hold $(OPENROAD) flow/hold.tcl

$(ECO_HOLD)/inputs.sha: $(APPLY)/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(APPLY)/$(DESIGN).sdc $(FLOW_COMMON) flow/hold.tcl flow/corners.tcl flow/corners.json,$(THREADS))

$(ECO_HOLD)/$(DESIGN).odb: $(ECO_HOLD)/inputs.sha
	$(call run,report_start_fast,HOLD_STEP=report HOLD_DATABASE=start HOLD_CORNER=fast $(ECO_HOLD_TOOL))
	$(call run,report_start_typ,HOLD_STEP=report HOLD_DATABASE=start HOLD_CORNER=typ $(ECO_HOLD_TOOL))
	$(call run,report_start_slow,HOLD_STEP=report HOLD_DATABASE=start HOLD_CORNER=slow $(ECO_HOLD_TOOL))
	$(call run,repair,HOLD_STEP=repair $(ECO_HOLD_TOOL))
	$(call run,report_hold_fast,HOLD_STEP=report HOLD_DATABASE=hold HOLD_CORNER=fast $(ECO_HOLD_TOOL))
	$(call run,report_hold_typ,HOLD_STEP=report HOLD_DATABASE=hold HOLD_CORNER=typ $(ECO_HOLD_TOOL))
	$(call run,report_hold_slow,HOLD_STEP=report HOLD_DATABASE=hold HOLD_CORNER=slow $(ECO_HOLD_TOOL))

$(ECO_FINAL)/inputs.sha: $(ECO_HOLD)/$(DESIGN).odb $(FLOW_COMMON) FORCE
	$(call stamp,$< $(ECO_HOLD)/$(DESIGN).sdc $(FLOW_COMMON) flow/finish.tcl flow/gds.py flow/fill.py,$(THREADS))

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/inputs.sha
	$(call run,finish,FINISH_FROM=timeout_hold FINISH_TO=timeout_final $(OPENROAD) flow/finish.tcl)
	$(call run,fill,$(DENSITY_FILL) -rd input=$(@D)/$(DESIGN).unfilled.gds -rd output=$@)
