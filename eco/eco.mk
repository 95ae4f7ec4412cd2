# Functional ECO on the frozen routed database

ECO_BUILD := build/mpatx_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/mpatx_eco.toml
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/* model/*.sv model/murphi/*))

.PHONY: eco-source eco-synth eco-final eco-signoff-own eco-views eco-equivalence eco-equivalence-bad

# Copy the frozen sources and apply the patches in name order
eco-source: $(ECO_SOURCE)/applied.txt

$(ECO_STAMPS)/source.sum: FORCE
	$(call record_inputs,,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SOURCE)/applied.txt: $(ECO_STAMPS)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/model
	cp -r rtl tb $(ECO_SOURCE)/
	cp -r model/mpatx_model_pkg.sv model/murphi $(ECO_SOURCE)/model/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# Synthesis of the patched RTL, with the frozen design's script and settings
ECO_RTL = $(ECO_SOURCE)/rtl/mpatx_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/mpatx_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
eco-synth: $(ECO_BUILD)/synth/mpatx.v

$(ECO_STAMPS)/synth.sum: $(ECO_SOURCE)/applied.txt FORCE
	$(call record_inputs,INSERT_SLOTS=$(INSERT_SLOTS) SLVT_CAP_PCT=$(SLVT_CAP_PCT) THREADS=$(THREADS),$(ECO_RTL) $(SDC) $(SYNTH_SCRIPT))

$(ECO_BUILD)/synth/mpatx.v: $(ECO_STAMPS)/synth.sum
	@$(check_tools) || { echo "eco-synth: tool versions differ from tools/tools.mk"; exit 1; }
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $(@D)/files.f
	$(TIMED) $(@D)/runtime.txt $(call run_synth,$(@D),$(@D)/files.f) 2>&1 | tee $(@D)/synth.log

# Scan elements of the frozen layout, and the changed netlist with the
# same cells and scan wiring
$(ECO_STAMPS)/target.sum: $(FINAL_DIR)/final.odb $(ECO_BUILD)/synth/mpatx.v FORCE
	$(call record_inputs,THREADS=$(THREADS),$(FINAL_DIR)/final.odb $(ECO_BUILD)/synth/mpatx.v $(FLOW_SETUP) flow/eco_scan_map.tcl flow/eco_target.tcl)

$(ECO_BUILD)/target/target.v: $(ECO_STAMPS)/target.sum
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_IN=$(FINAL_DIR)/final.odb $(call run_layout,flow/eco_scan_map.tcl) 2>&1 | tee $(@D)/scan_map.log
	STAGE_DIR=$(@D) NETLIST=$(ECO_BUILD)/synth/mpatx.v SCAN_MAP=$(@D)/scan_map.tsv $(call run_layout,flow/eco_target.tcl) 2>&1 | tee $(@D)/target.log

# The change on the frozen routed and filled database
$(ECO_STAMPS)/change.sum: $(FINAL_DIR)/final.odb $(ECO_BUILD)/target/target.v FORCE
	$(call record_inputs,THREADS=$(THREADS),$(FINAL_DIR)/final.odb $(ECO_BUILD)/target/target.v $(FLOW_SETUP) flow/eco_change.tcl $(EDIT_HOOKS) $(SDC))

$(ECO_BUILD)/change/change.odb: $(ECO_STAMPS)/change.sum
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_IN=$(FINAL_DIR)/final.odb TARGET=$(ECO_BUILD)/target/target.v EDIT_HOOKS=$(EDIT_HOOKS) $(TIMED) $(@D)/runtime.txt \
	  $(call run_layout,flow/eco_change.tcl) 2>&1 | tee $(@D)/change.log

$(ECO_BUILD)/change/change_counts.txt: $(ECO_BUILD)/change/change.odb

# Fill, final views and GDS, as for the frozen design
eco-final: $(ECO_BUILD)/final/mpatx.gds

$(ECO_STAMPS)/final.sum: $(ECO_BUILD)/change/change.odb FORCE
	$(call record_inputs,THREADS=$(THREADS),$(ECO_BUILD)/change/change.odb $(FLOW_SETUP) flow/finish.tcl scripts/stream_gds.py)

$(ECO_BUILD)/final/final.odb: $(ECO_STAMPS)/final.sum
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) STAGE_IN=$(ECO_BUILD)/change/change.odb $(TIMED) $(@D)/runtime.txt $(call run_layout,flow/finish.tcl) 2>&1 | tee $(@D)/finish.log

$(ECO_BUILD)/final/mpatx.def $(ECO_BUILD)/final/final.v $(ECO_BUILD)/final/final_checks.txt: $(ECO_BUILD)/final/final.odb

$(ECO_BUILD)/final/mpatx.gds: $(ECO_BUILD)/final/final.odb
	klayout -zz -r scripts/stream_gds.py -rd def=$(ECO_BUILD)/final/mpatx.def -rd gds=$@ -rd top=mpatx \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" 2>&1 | tee $(ECO_BUILD)/final/stream.log

# The project's own checks on the changed layout
eco-signoff-own: $(ECO_BUILD)/final/final.v $(ECO_BUILD)/final/mpatx.def
	@echo "eco: scan shift through every chain of the changed netlist"
	python3 scripts/scan_shift_sim.py --netlist $(ECO_BUILD)/final/final.v --chains $(PLACE_DIR)/scan_chains.tsv --build $(ECO_BUILD)/scan_shift
	@echo "eco: reset X check on the patched RTL"
	python3 scripts/reset_xcheck.py --build $(ECO_BUILD)/reset_xcheck --patch eco/rtl.patch
	@echo "eco: hold-buffer and SLVT shares of the changed layout"
	python3 scripts/hold_buffer_share.py --def $(ECO_BUILD)/final/mpatx.def --stage final \
	  $(foreach list,$(wildcard $(BUILD)/place/hold_inserted_*.txt $(BUILD)/cts/hold_inserted_*.txt $(BUILD)/route/hold_inserted_*.txt $(BUILD)/eco/hold_inserted_*.txt $(ECO_BUILD)/change/hold_inserted_*.txt),--inserted $(call metrics_stage,$(list))/$(patsubst hold_inserted_%.txt,%,$(notdir $(list)))=$(list)) \
	  --report $(ECO_BUILD)/final/hold_buffer_share.txt
	python3 scripts/slvt_share.py --def $(ECO_BUILD)/final/mpatx.def --report $(ECO_BUILD)/final/slvt_share.txt
	@echo "eco: static IR drop in scan shift"
	IR_MODE=shift IR_DEF=$(ECO_BUILD)/final/mpatx.def IR_OUT=$(ECO_BUILD)/shift_ir $(call run_layout,scripts/shift_ir.tcl) 2>&1 | tee $(ECO_BUILD)/shift_ir.log
	@echo "eco-signoff-own: pass"

# Hand-off views of the changed layout, built and read back by the frozen
# design's rules with the ECO's final stage in place of its own
eco-views: $(ECO_BUILD)/final/final.odb $(ECO_BUILD)/final/mpatx.gds $(ECO_BUILD)/final/mpatx.def
	$(MAKE) views-check FINAL_DIR=$(ECO_BUILD)/final VIEWS_DIR=$(ECO_BUILD)/views

# Changed layout netlist, scan stitched, against the patched RTL, with the
# frozen design's proof and the ECO's own synthesis stages
eco-equivalence: private SYNTH_DIR := $(ECO_BUILD)/synth
eco-equivalence: private EQUIVALENCE_DIR = $(shell realpath -m $(ECO_BUILD)/equivalence)
eco-equivalence: $(ECO_BUILD)/final/final.v $(ECO_BUILD)/synth/mpatx.v
	@test -d $(SYNTH_DIR)/stages || { echo "eco-equivalence: $(SYNTH_DIR)/stages is missing, so synthesis wrote no stages"; exit 1; }
	$(call equivalence_prepare,layout,$(ECO_BUILD)/final/final.v,layout,eco/rtl.patch)
	$(call equivalence_run,layout,0)

# Bad case: the changed netlist against the frozen RTL must not pass
eco-equivalence-bad: private SYNTH_DIR := $(ECO_BUILD)/synth
eco-equivalence-bad: private EQUIVALENCE_DIR = $(shell realpath -m $(ECO_BUILD)/equivalence)
eco-equivalence-bad: $(ECO_BUILD)/final/final.v $(ECO_BUILD)/synth/mpatx.v
	@echo "eco-equivalence-bad: the changed netlist against the frozen RTL, expected to fail"
	$(call equivalence_prepare,bad_frozen_rtl,$(ECO_BUILD)/final/final.v,layout,)
	$(call equivalence_run,bad_frozen_rtl,fail)
	@echo "eco-equivalence-bad: pass"
