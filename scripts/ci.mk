# Continuous integration and full sign-off

SIGNOFF_CONFIG := signoff/mpatx.toml
CI_CHECKS := lock,design,bench,coverage,mutants

CI_PASSED = $(BUILD)/ci-passed.txt
CI_STEPS := ci-sources ci-eco ci-flow ci-spare ci-metal ci-early ci-own

.PHONY: ci ci-start $(CI_STEPS) signoff signoff-101 signoff-11 signoff-12 signoff-own shift-ir

ECO_CI_CHECKS := lock,design,bench,mutants
METAL_CI_CHECKS := lock,design,bench

# Everything that a landing must pass. Each step adds its name to the list
# once it has passed, and the summary counts that list, so a step that did
# not run is not counted.
ci: ci-start $(CI_STEPS)
	@echo "ci: steps that ran and passed:"
	@sed 's/^/  /' $(CI_PASSED)
	@passed=$$(wc -l < $(CI_PASSED)); echo "ci: $$passed of $(words $(CI_STEPS)) steps passed"; test $$passed -eq $(words $(CI_STEPS))

ci-start:
	@mkdir -p $(BUILD)
	@rm -f $(CI_PASSED)
	@touch $(CI_PASSED)

# Sources, bench, coverage and mutants
ci-sources:
	@echo "ci: sign-off of the sources and the bench"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-ci
	@echo "ci-sources: signoff --only $(CI_CHECKS)" >> $(CI_PASSED)

# Sources, bench and mutants of the ECO's patched copy
ci-eco: eco-source
	@echo "ci: sign-off of the ECO's sources and bench"
	signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-ci-eco
	@echo "ci-eco: signoff --only $(ECO_CI_CHECKS) on the ECO" >> $(CI_PASSED)

# The whole flow at full size, its own gate and the equivalence proof
ci-flow:
	@echo "ci: flow through detailed routing"
	$(MAKE) final
	$(MAKE) flow-gate
	$(MAKE) equivalence
	@echo "ci: the ECO on the routed database, and its equivalence proof"
	$(MAKE) eco-final eco-equivalence
	@echo "ci-flow: final, flow-gate, equivalence, eco-final, eco-equivalence" >> $(CI_PASSED)

# The release 1.2 stage on the ECO's database, its equivalence proof and
# the spare-fabric check with its bad cases
ci-spare:
	@echo "ci: spare cells and decap cells on the ECO's database"
	$(MAKE) spare-final spare-equivalence spare-check
	@echo "ci-spare: spare-final, spare-equivalence, spare-check" >> $(CI_PASSED)

# The release 1.2.1 sources and bench, the metal-only stage on the release 1.2
# database, its equivalence proof, layer check and spare-fabric check with
# their bad cases, and the hand mutants of the changed RTL lines
ci-metal: metal-source
	@echo "ci: sign-off of the release 1.2.1 sources and bench"
	signoff run $(METAL_CONFIG) --only $(METAL_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-ci-metal
	@echo "ci: the metal-only change, its proof and its checks"
	$(MAKE) metal-final metal-equivalence metal-equivalence-bad metal-layers metal-check metal-mutants
	@echo "ci-metal: signoff --only $(METAL_CI_CHECKS) on release 1.2.1, metal-final, metal-equivalence, metal-equivalence-bad, metal-layers, metal-check, metal-mutants" >> $(CI_PASSED)

# Constraints and taps on the placed database
ci-early:
	@echo "ci: early sign-off on the placed database"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def -j $(THREADS) --out $(BUILD)/signoff-early
	@echo "ci-early: signoff --early on the placed DEF" >> $(CI_PASSED)

# The project's own checks
ci-own:
	@echo "ci: floorplan, scan, reset, metric and bump checks"
	$(MAKE) check-floorplan scan-check reset-xcheck metrics bumps-check
	@echo "ci-own: check-floorplan, scan-check, reset-xcheck, metrics, bumps-check" >> $(CI_PASSED)

# Rebuild every stage that release 1.2.1 is built from, run the project's own
# checks and the equivalence proof on its layout, and its whole sign-off
signoff: final eco-final spare-final metal-final metal-signoff-own metal-equivalence
	signoff run $(METAL_CONFIG) -j $(THREADS) --record

# Whole sign-offs of the earlier releases, each with its own checks
signoff-101: final signoff-own
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record

signoff-11: eco-final eco-signoff-own eco-equivalence
	signoff run $(ECO_CONFIG) -j $(THREADS) --record

signoff-12: spare-final spare-signoff-own spare-equivalence
	signoff run $(SPARE_CONFIG) -j $(THREADS) --record

signoff-own: ci-own shift-ir

# Static IR drop in scan shift at 25% toggle, and its one-corner bad case
shift-ir: $$(FINAL_DIR)/mpatx.def
	@echo "shift-ir: scan shift at 250 MHz, 25% toggle"
	IR_MODE=shift IR_DEF=$(FINAL_DIR)/mpatx.def IR_OUT=$(BUILD)/shift_ir $(call run_layout,scripts/shift_ir.tcl) 2>&1 | tee $(BUILD)/shift_ir.log
	@echo "shift-ir: bad case fed from one corner, expected to fail"
	@if IR_MODE=shift IR_DEF=$(FINAL_DIR)/mpatx.def IR_BUMPS=tests/cases/ir_one_corner.bumps.toml IR_OUT=$(BUILD)/shift_ir_bad $(call run_layout,scripts/shift_ir.tcl) > $(BUILD)/shift_ir_bad.log 2>&1; then \
	  echo "shift-ir: the bad case passed"; exit 1; fi
