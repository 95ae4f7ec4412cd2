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

# Bad case: the release 1.2.1 layout netlist against the synthesized netlist
# of release 1.1, which sign-off's equiv and rtl checks of release 1.1 hold to
# its RTL, with registers paired by name. It must end without a proof and
# name the response queue's bit 68 (the reply's bit 8, VERSION's revision)
# among the points that differ.
metal-equivalence-bad: private EQUIVALENCE_DIR = $(shell realpath -m $(METAL_BUILD)/equivalence)
metal-equivalence-bad: $(METAL_BUILD)/final/final.v $(ECO_BUILD)/synth/mpatx.v
	@echo "metal-equivalence-bad: the release 1.2.1 layout netlist against the release 1.1 synthesized netlist, expected to differ"
	$(call equivalence_prepare_netlists,bad_release_11,$(ECO_BUILD)/synth/mpatx.v,$(METAL_BUILD)/final/final.v,paired)
	$(call equivalence_run,bad_release_11,fail)
	$(call equivalence_differs,bad_release_11,entry_q\[68\])
	@echo "metal-equivalence-bad: pass"

# Routed layers: every changed shape on M2 to M7 or the vias V1 to V6, and a
# bad case with one M1 wire added to a changed net
.PHONY: metal-layers
METAL_LAYERS = python3 scripts/metal_layers.py --start $(METAL_START)/mpatx.def --layers M2-M7,VIA12-VIA67
metal-layers: $(METAL_BUILD)/final/mpatx.def $(METAL_START)/mpatx.def scripts/metal_layers.py
	@mkdir -p $(METAL_BUILD)/layers
	$(METAL_LAYERS) --final $(METAL_BUILD)/final/mpatx.def --report $(METAL_BUILD)/layers/metal_layers.txt
	@echo "metal-layers: bad case with an M1 wire on metal_drop_next, expected to fail"
	awk '/^ *- metal_drop_next / { net = 1 } net && /\+ ROUTED/ { sub(/\+ ROUTED/, "+ ROUTED M1 ( 157005 97785 ) ( 157113 * )\n      NEW"); net = 0 } { print }' \
	  $(METAL_BUILD)/final/mpatx.def > $(METAL_BUILD)/layers/m1_wire.def
	@if $(METAL_LAYERS) --final $(METAL_BUILD)/layers/m1_wire.def --report $(METAL_BUILD)/layers/m1_wire.txt > $(METAL_BUILD)/layers/m1_wire.log 2>&1; then \
	  echo "metal-layers: the bad case passed"; exit 1; fi
	grep '^metal_layers: FAIL, .* M1 added' $(METAL_BUILD)/layers/m1_wire.log
	@echo "metal-layers: pass"

# The project's own checks on the release 1.2.1 layout
.PHONY: metal-signoff-own
metal-signoff-own: $(METAL_BUILD)/final/final.v $(METAL_BUILD)/final/mpatx.def $(METAL_BUILD)/rtl_patches.patch metal-check metal-layers
	@echo "metal: scan shift through every chain of the release 1.2.1 netlist"
	python3 scripts/scan_shift_sim.py --netlist $(METAL_BUILD)/final/final.v --chains $(METAL_CHAINS) --build $(METAL_BUILD)/scan_shift
	@echo "metal: scan report with the spare flops"
	python3 scripts/scan_report.py --chains $(METAL_CHAINS) --nonscan $(PLACE_DIR)/scan_nonscan.tsv \
	  --spares $(METAL_BUILD)/final/mpatx.def --report $(METAL_BUILD)/final/scan_report.txt
	@echo "metal: reset X check on the patched RTL"
	python3 scripts/reset_xcheck.py --build $(METAL_BUILD)/reset_xcheck --patch $(METAL_BUILD)/rtl_patches.patch
	@echo "metal: hold-buffer and SLVT shares of the release 1.2.1 layout"
	python3 scripts/hold_buffer_share.py --def $(METAL_BUILD)/final/mpatx.def --stage final \
	  $(foreach list,$(wildcard $(BUILD)/place/hold_inserted_*.txt $(BUILD)/cts/hold_inserted_*.txt $(BUILD)/route/hold_inserted_*.txt $(BUILD)/eco/hold_inserted_*.txt $(ECO_BUILD)/change/hold_inserted_*.txt),--inserted $(call metrics_stage,$(list))/$(patsubst hold_inserted_%.txt,%,$(notdir $(list)))=$(list)) \
	  --report $(METAL_BUILD)/final/hold_buffer_share.txt
	python3 scripts/slvt_share.py --def $(METAL_BUILD)/final/mpatx.def --report $(METAL_BUILD)/final/slvt_share.txt
	@echo "metal: static IR drop in scan shift"
	IR_MODE=shift IR_DEF=$(METAL_BUILD)/final/mpatx.def IR_OUT=$(METAL_BUILD)/shift_ir $(call run_layout,scripts/shift_ir.tcl) 2>&1 | tee $(METAL_BUILD)/shift_ir.log
	@echo "metal-signoff-own: pass"

# Hand-off views of the release 1.2.1 layout, built and read back
.PHONY: metal-views
metal-views: $(METAL_BUILD)/final/final.odb $(METAL_BUILD)/final/mpatx.gds $(METAL_BUILD)/final/mpatx.def
	$(MAKE) views-check FINAL_DIR=$(METAL_BUILD)/final VIEWS_DIR=$(METAL_BUILD)/views

# Picture of the used spare cells and the rerouted nets
.PHONY: metal-picture
metal-picture: $(METAL_BUILD)/final/metal_change.png

$(METAL_BUILD)/final/metal_change.png: $(METAL_BUILD)/final/mpatx.def $(METAL_BUILD)/edit/metal_counts.txt scripts/metal_picture.py scripts/spare_picture.py
	python3 scripts/metal_picture.py --def $(METAL_BUILD)/final/mpatx.def --lef $(SPARE_LEFS) --counts $(METAL_BUILD)/edit/metal_counts.txt --out $@

# Worst paths through the changed nets in each mode, at both corners
.PHONY: metal-paths
metal-paths: $(foreach mode,$(MODES),$(METAL_BUILD)/paths/paths_$(mode).tsv)

$(METAL_BUILD)/paths/paths_%.tsv: $(METAL_BUILD)/final/final.odb $(METAL_EDITS) flow/metal_paths.tcl
	@mkdir -p $(@D)
	MODE=$* STAGE_IN=$(METAL_BUILD)/final/final.odb METAL_EDITS=$(METAL_EDITS) REPORT=$@ \
	  $(call run_layout,flow/metal_paths.tcl) > $(@D)/paths_$*.log 2>&1
