# Release 1.2.1: a metal-only change on the spare fabric of release 1.2

METAL_BUILD := build/mpatx_metal
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCHES := $(sort $(wildcard metal/*.patch))
METAL_CONFIG := signoff/mpatx_metal.toml
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_START := $(SPARE_BUILD)/final
METAL_EDITS := metal/edits.tsv

.PHONY: metal-source metal-synth metal-edit metal-final

# The patched copy of release 1.1 with the patches of release 1.2.1 on top,
# in name order
metal-source: $(METAL_SOURCE)/applied.txt

$(METAL_STAMPS)/source.sum: $(ECO_SOURCE)/applied.txt FORCE
	$(call record_inputs,,$(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES))

$(METAL_SOURCE)/applied.txt: $(METAL_STAMPS)/source.sum
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(METAL_SOURCE)/
	@for patch in $(METAL_PATCHES); do \
	  echo "metal-source: applying $$patch"; \
	  patch -s -p1 -d $(METAL_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) $(METAL_PATCHES) > $@

# Synthesis of the patched RTL with the frozen design's script and settings.
# The layout takes no cell from it: it is the reference of sign-off's equiv
# check and of the equivalence proof.
METAL_RTL = $(METAL_SOURCE)/rtl/mpatx_pkg.sv $(filter-out $(METAL_SOURCE)/rtl/mpatx_pkg.sv,$(sort $(wildcard $(METAL_SOURCE)/rtl/*.sv)))
metal-synth: $(METAL_BUILD)/synth/mpatx.v

$(METAL_STAMPS)/synth.sum: $(METAL_SOURCE)/applied.txt FORCE
	$(call record_inputs,INSERT_SLOTS=$(INSERT_SLOTS) SLVT_CAP_PCT=$(SLVT_CAP_PCT) THREADS=$(THREADS),$(METAL_RTL) $(SDC) $(SYNTH_SCRIPT))

$(METAL_BUILD)/synth/mpatx.v: $(METAL_STAMPS)/synth.sum
	@$(check_tools) || { echo "metal-synth: tool versions differ from tools/tools.mk"; exit 1; }
	@mkdir -p $(@D)
	printf '%s\n' $(METAL_RTL) > $(@D)/files.f
	$(TIMED) $(@D)/runtime.txt $(call run_synth,$(@D),$(@D)/files.f) 2>&1 | tee $(@D)/synth.log

# The net edits on the final database of release 1.2, routed on M2 to M7
metal-edit: $(METAL_BUILD)/edit/metal.odb

$(METAL_STAMPS)/edit.sum: $(METAL_START)/final.odb $(METAL_EDITS) FORCE
	$(call record_inputs,THREADS=$(THREADS),$(METAL_START)/final.odb $(METAL_EDITS) $(FLOW_SETUP) flow/metal.tcl $(EDIT_HOOKS) constraints/mpatx_func.sdc)

$(METAL_BUILD)/edit/metal.odb: $(METAL_STAMPS)/edit.sum
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_IN=$(METAL_START)/final.odb METAL_EDITS=$(METAL_EDITS) EDIT_HOOKS=$(EDIT_HOOKS) \
	  $(TIMED) $(@D)/runtime.txt $(call run_layout,flow/metal.tcl) 2>&1 | tee $(@D)/metal.log

$(METAL_BUILD)/edit/metal_counts.txt $(METAL_BUILD)/edit/metal.def: $(METAL_BUILD)/edit/metal.odb

# Final checks, views and GDS. No site is free, so the fill stage adds nothing.
metal-final: $(METAL_BUILD)/final/mpatx.gds

$(METAL_STAMPS)/final.sum: $(METAL_BUILD)/edit/metal.odb FORCE
	$(call record_inputs,THREADS=$(THREADS),$(METAL_BUILD)/edit/metal.odb $(FLOW_SETUP) flow/finish.tcl scripts/stream_gds.py)

$(METAL_BUILD)/final/final.odb: $(METAL_STAMPS)/final.sum
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_IN=$(METAL_BUILD)/edit/metal.odb $(TIMED) $(@D)/runtime.txt $(call run_layout,flow/finish.tcl) 2>&1 | tee $(@D)/finish.log

$(METAL_BUILD)/final/mpatx.def $(METAL_BUILD)/final/final.v $(METAL_BUILD)/final/final_checks.txt: $(METAL_BUILD)/final/final.odb

$(METAL_BUILD)/final/mpatx.gds: $(METAL_BUILD)/final/final.odb
	klayout -zz -r scripts/stream_gds.py -rd def=$(METAL_BUILD)/final/mpatx.def -rd gds=$@ -rd top=mpatx \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" 2>&1 | tee $(METAL_BUILD)/final/stream.log

# Release 1.2.1 layout netlist against its patched RTL, in two proofs. The
# layout netlist keeps the structure of release 1.1's synthesis, whose stages
# do not guide a proof against the new RTL (no answer in 150 s), so the
# synthesized netlist of the new RTL is proved against that RTL with its own
# stages, and the layout netlist against the synthesized one.
.PHONY: metal-equivalence metal-equivalence-bad
$(METAL_BUILD)/rtl_patches.patch: eco/rtl.patch metal/rtl.patch
	@mkdir -p $(@D)
	cat eco/rtl.patch metal/rtl.patch > $@

metal-equivalence: private SYNTH_DIR := $(METAL_BUILD)/synth
metal-equivalence: private EQUIVALENCE_DIR = $(shell realpath -m $(METAL_BUILD)/equivalence)
metal-equivalence: $(METAL_BUILD)/final/final.v $(METAL_BUILD)/synth/mpatx.v $(METAL_BUILD)/rtl_patches.patch
	@test -d $(SYNTH_DIR)/stages || { echo "metal-equivalence: $(SYNTH_DIR)/stages is missing, so synthesis wrote no stages"; exit 1; }
	@echo "metal-equivalence: synthesized netlist against the patched RTL"
	$(call equivalence_prepare,synth,$(METAL_BUILD)/synth/mpatx.v,,$(METAL_BUILD)/rtl_patches.patch)
	$(call equivalence_run,synth,0)
	@echo "metal-equivalence: layout netlist against the synthesized netlist"
	$(call equivalence_prepare_netlists,layout,$(METAL_BUILD)/synth/mpatx.v,$(METAL_BUILD)/final/final.v)
	$(call equivalence_run,layout,0)
	@echo "metal-equivalence: pass"

# Bad cases, none of which may pass: the synthesized netlist of release 1.2.1
# against the release 1.1 RTL, and the layout netlist against the
# synthesized netlist of release 1.1, whose proof against that RTL is
# eco-equivalence's
metal-equivalence-bad: private SYNTH_DIR := $(METAL_BUILD)/synth
metal-equivalence-bad: private EQUIVALENCE_DIR = $(shell realpath -m $(METAL_BUILD)/equivalence)
metal-equivalence-bad: $(METAL_BUILD)/final/final.v $(METAL_BUILD)/synth/mpatx.v $(ECO_BUILD)/synth/mpatx.v
	@echo "metal-equivalence-bad: the release 1.2.1 synthesized netlist against the release 1.1 RTL, expected to differ"
	$(call equivalence_prepare,bad_rtl_11,$(METAL_BUILD)/synth/mpatx.v,,eco/rtl.patch)
	$(call equivalence_run,bad_rtl_11,1)
	@echo "metal-equivalence-bad: the release 1.2.1 layout netlist against the release 1.1 synthesized netlist, expected to fail"
	$(call equivalence_prepare_netlists,bad_release_11,$(ECO_BUILD)/synth/mpatx.v,$(METAL_BUILD)/final/final.v)
	$(call equivalence_run,bad_release_11,fail)
	@echo "metal-equivalence-bad: pass"
