# Hand mutants of the drop flag

MUTANT_BUILD := $(METAL_BUILD)/mutants
MUTANT_NAMES := $(sort $(basename $(notdir $(wildcard metal/mutants/*.patch))))
MUTANT_CELLS := metal/mutants/clock_gate_cell.sv
MUTANT_RUNS := test=drop_flag test=config
MUTANT_JOBS := 4
MUTANT_RUN_SECONDS := 120

# Build the bench as sign-off does, in Verilator, with a model of the kit's
# clock gate
MUTANT_CLK_NS = $(shell python3 -c 'import json; print(json.load(open("metal/design.json"))["clocks"][0]["period_ns"])')
MUTANT_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module mpatx_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
mutant_files = $(1)/rtl/mpatx_pkg.sv $(1)/model/mpatx_model_pkg.sv $(1)/tb/mpatx_tb_pkg.sv $(MUTANT_CELLS) \
  $(patsubst $(METAL_SOURCE)/%,$(1)/%,$(wordlist 2,$(words $(METAL_RTL)),$(METAL_RTL))) \
  $(1)/tb/fakeram_256x64.sv $(1)/tb/mpatx_tb.sv

.PHONY: metal-mutants metal-mutant-verdicts

# Run every mutant and the unchanged copy, which is the reference, at most
# four at a time, and print the table whatever happened. A build that fails
# leaves no verdict. Fail unless the reference passes every run and each
# mutant fails one.
metal-mutants: $(METAL_SOURCE)/applied.txt
	rm -rf $(MUTANT_BUILD)
	mkdir -p $(MUTANT_BUILD)
	@echo "metal-mutants: $(words $(MUTANT_NAMES)) mutants, runs $(MUTANT_RUNS)"
	@$(MAKE) --no-print-directory -k -j $(MUTANT_JOBS) metal-mutant-verdicts; status=$$?; \
	survivors=0; \
	printf 'metal-mutants: %-20s %s\n' mutant "failing runs"; \
	for name in reference $(MUTANT_NAMES); do \
	  verdict=$(MUTANT_BUILD)/$$name/verdict.txt; \
	  if [ -f $$verdict ]; then failing=$$(cat $$verdict); else failing="no verdict, see $(MUTANT_BUILD)/$$name"; status=1; fi; \
	  printf 'metal-mutants: %-20s %s\n' $$name "$${failing:-none}"; \
	  if [ $$name = reference ] && [ -n "$$failing" ]; then status=1; fi; \
	  if [ $$name != reference ] && [ -z "$$failing" ]; then survivors=$$((survivors + 1)); fi; \
	done; \
	if [ $$survivors -ne 0 ]; then echo "metal-mutants: $$survivors mutants survived"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "metal-mutants: FAIL"; exit 1; fi; \
	echo "metal-mutants: pass, every mutant caught"

metal-mutant-verdicts: $(foreach name,reference $(MUTANT_NAMES),$(MUTANT_BUILD)/$(name)/verdict.txt)

# Copy the patched sources and apply the mutant, if any
$(MUTANT_BUILD)/%/source/applied.txt: $(METAL_SOURCE)/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(@D)/
	if [ $* != reference ]; then patch -s -p1 -d $(@D) --no-backup-if-mismatch < metal/mutants/$*.patch; fi
	echo $* > $@

# Build the bench, then give each run its own log. The verdict lists the
# runs that failed, timed out or crashed.
$(MUTANT_BUILD)/%/verdict.txt: $(MUTANT_BUILD)/%/source/applied.txt $(MUTANT_CELLS)
	@echo "metal-mutants: building $*"
	$(MUTANT_VERILATOR) --Mdir $(@D)/obj $(call mutant_files,$(@D)/source) > $(@D)/build.log 2>&1
	$(MAKE) -s -C $(@D)/obj -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $(@D)/compile.log 2>&1
	@failing=""; \
	for run in $(MUTANT_RUNS); do \
	  log=$(@D)/run.$$run.log; \
	  timeout $(MUTANT_RUN_SECONDS) $(@D)/obj/bench +verilator+seed+1 +$$run +period_ns=$(MUTANT_CLK_NS) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q -e '^BENCH FAIL' -e '%Error' $$log; then \
	    failing="$$failing $$run"; \
	  fi; \
	  echo "metal-mutants: $* $$run exit $$code"; \
	done; \
	echo $$failing > $@
