# Equivalence checks
#
# eqcheck refuses a path through a symbolic link and inputs in its own
# working folder, so each job runs in the resolved build folder with its
# inputs in in/ below it.

EQCHECK_JOB := tools/eqcheck_job.py
EQCHECK_THREADS := 4
EQUIVALENCE_DIR = $(shell realpath -m $(BUILD)/equivalence)
EQCHECK_NETLIST ?= $(FINAL_DIR)/final.v
EQCHECK_CLOCKS := clk tck
EQCHECK_VERSION := 0.14.0

# Wall budgets in seconds. Both proofs took about 25 s on the placed design;
# the budgets leave room for the routed netlist and a loaded machine.
EQCHECK_BUDGET_SYNTH ?= 300
EQCHECK_BUDGET_LAYOUT ?= 300

# Slow-corner libraries of the synthesis, SRAM last
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(addprefix $(EQCHECK_LIB_DIR)/asap7sc7p5t_, \
  INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz \
  OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib)) $(EQCHECK_LIB_DIR)/fakeram_256x64.lib

# $(call equivalence_prepare,NAME,NETLIST,LAYOUT,PATCH): inputs and job file.
# The reference is written from a copy of the RTL, which must match what
# synthesis read before PATCH, if any, changes it: a reference and a netlist
# from two versions of the RTL gave no answer after 880 s. For a
# layout netlist (LAYOUT not empty) scan enable is held low, and the scan
# outputs, which the RTL ties low, come off the reference and a copy of the
# netlist. That copy also leaves out the taps and fill, which have no
# connections and no function in the libraries.
define equivalence_prepare
	@eqcheck --version | grep -q '$(EQCHECK_VERSION)' || { echo "eqcheck $(1): eqcheck is not version $(EQCHECK_VERSION)"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)/$(1)
	mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	cp -r rtl $(EQUIVALENCE_DIR)/$(1)/
	cd $(EQUIVALENCE_DIR)/$(1) && sha256sum $(RTL) | cmp -s - <(grep -F '  rtl/' $(abspath $(STAMPS))/synth.sum) \
	  || { echo "eqcheck $(1): the RTL differs from what synthesis read, see $(STAMPS)/synth.sum"; exit 1; }
	$(if $(4),patch -s -d $(EQUIVALENCE_DIR)/$(1) -p1 < $(4))
	@echo "eqcheck $(1): reference from the RTL"
	gatesyn ref --top mpatx $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(if $(3),--remove-port scan_out) --threads $(EQCHECK_THREADS) \
	  -o $(EQUIVALENCE_DIR)/$(1)/in/mpatx_ref.v --findings $(EQUIVALENCE_DIR)/$(1)/in/findings.txt $(addprefix $(EQUIVALENCE_DIR)/$(1)/,$(RTL)) \
	  > $(EQUIVALENCE_DIR)/$(1)/ref.log 2>&1 || { cat $(EQUIVALENCE_DIR)/$(1)/ref.log; exit 1; }
	@echo "eqcheck $(1): reference findings other than names"; grep -v -E '^(wire|memory|module|file|box) ' $(EQUIVALENCE_DIR)/$(1)/in/findings.txt || true
	$(if $(3),python3 $(EQCHECK_JOB) strip-ports --netlist $(2) --port scan_out --drop-unconnected -o $(EQUIVALENCE_DIR)/$(1)/in/mpatx_net.v, \
	  cp $(2) $(EQUIVALENCE_DIR)/$(1)/in/mpatx_net.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/$(1)/in/stages
	python3 $(EQCHECK_JOB) job --work $(EQUIVALENCE_DIR)/$(1) --golden in/mpatx_ref.v --boxes in/mpatx_ref.v.boxes \
	  --netlist in/mpatx_net.v --reference-cells --stages in/stages --liberty $(EQCHECK_LIBERTY) \
	  $(addprefix --clock ,$(EQCHECK_CLOCKS)) $(if $(3),--constant scan_en=0) --threads $(EQCHECK_THREADS) \
	  --budget $(if $(3),$(EQCHECK_BUDGET_LAYOUT),$(EQCHECK_BUDGET_SYNTH)) -o $(EQUIVALENCE_DIR)/$(1)/job.yaml
endef

# $(call equivalence_prepare_netlists,NAME,GOLDEN,NETLIST,PAIRED): a layout
# netlist against a synthesized netlist, both with cells of the libraries.
# Scan enable is held low and the scan outputs come off both. With PAIRED
# not empty, registers are paired by name, which names each point that
# differs.
define equivalence_prepare_netlists
	@eqcheck --version | grep -q '$(EQCHECK_VERSION)' || { echo "eqcheck $(1): eqcheck is not version $(EQCHECK_VERSION)"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)/$(1)
	mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	python3 $(EQCHECK_JOB) strip-ports --netlist $(2) --port scan_out -o $(EQUIVALENCE_DIR)/$(1)/in/golden.v
	python3 $(EQCHECK_JOB) strip-ports --netlist $(3) --port scan_out --drop-unconnected -o $(EQUIVALENCE_DIR)/$(1)/in/mpatx_net.v
	python3 $(EQCHECK_JOB) job --work $(EQUIVALENCE_DIR)/$(1) --golden in/golden.v --netlist in/mpatx_net.v --liberty $(EQCHECK_LIBERTY) \
	  $(addprefix --clock ,$(EQCHECK_CLOCKS)) --constant scan_en=0 --threads $(EQCHECK_THREADS) \
	  --budget $(EQCHECK_BUDGET_LAYOUT) $(if $(4),--paired) -o $(EQUIVALENCE_DIR)/$(1)/job.yaml
endef

# $(call equivalence_differs,NAME,PATTERN): fails unless the run named the
# points that differ and one of them matches PATTERN
define equivalence_differs
	grep -E 'points that differ' $(EQUIVALENCE_DIR)/$(1)/eqcheck.out | cut -c1-400 | grep -E '$(2)' \
	  || { echo "eqcheck $(1): no point that differs matches $(2)"; exit 1; }
endef

# $(call equivalence_run,NAME,EXIT): fails unless eqcheck exits with EXIT, or
# with anything but 0 where EXIT is "fail"
define equivalence_run
	@echo "eqcheck $(1): running in $(EQUIVALENCE_DIR)/$(1)"
	cd $(EQUIVALENCE_DIR)/$(1) && { $(TIMED) runtime.txt eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference|diagnosis' eqcheck.out | cut -c1-400; \
	  echo "eqcheck $(1): exit $$status, $$(tail -n 1 runtime.txt)"; test $$status $(if $(filter fail,$(2)),-ne 0,-eq $(2)); }
endef

.PHONY: equivalence-synth equivalence equivalence-bad

# Synthesized netlist against the RTL, guided by the synthesis stages
equivalence-synth: $$(SYNTH_DIR)/mpatx.v
	@test -d $(SYNTH_DIR)/stages || { echo "equivalence-synth: $(SYNTH_DIR)/stages is missing, so synthesis wrote no stages"; exit 1; }
	$(call equivalence_prepare,synth,$(SYNTH_DIR)/mpatx.v,,)
	$(call equivalence_run,synth,0)

# Last netlist of the flow, scan stitched, against the RTL
equivalence: $$(EQCHECK_NETLIST) $$(SYNTH_DIR)/mpatx.v
	@test -d $(SYNTH_DIR)/stages || { echo "equivalence: $(SYNTH_DIR)/stages is missing, so synthesis wrote no stages"; exit 1; }
	$(call equivalence_prepare,layout,$(EQCHECK_NETLIST),layout,)
	$(call equivalence_run,layout,0)

# Bad cases, none of which may pass. The RTL with m_axis_tvalid no longer
# held low in reset must be found unequal to the synthesized netlist
# (exit 1). The RTL with one bit of the CRC polynomial changed, and the
# layout netlist with its first XOR2x2 turned into an XNOR2x2, end with no
# answer (exit 2) rather than a difference, so for them only a pass counts
# as a miss.
EQCHECK_BAD_PATCH := tests/cases/equivalence_tvalid_in_reset.patch
EQCHECK_BAD_CRC_PATCH := tests/cases/equivalence_crc_polynomial.patch

equivalence-bad: $$(EQCHECK_NETLIST) $$(SYNTH_DIR)/mpatx.v
	@test -d $(SYNTH_DIR)/stages || { echo "equivalence-bad: $(SYNTH_DIR)/stages is missing, so synthesis wrote no stages"; exit 1; }
	@echo "equivalence-bad: bad case $(notdir $(EQCHECK_BAD_PATCH)), expected to differ"
	$(call equivalence_prepare,bad_rtl,$(SYNTH_DIR)/mpatx.v,,$(EQCHECK_BAD_PATCH))
	$(call equivalence_run,bad_rtl,1)
	@echo "equivalence-bad: bad case $(notdir $(EQCHECK_BAD_CRC_PATCH)), expected to fail"
	$(call equivalence_prepare,bad_crc,$(SYNTH_DIR)/mpatx.v,,$(EQCHECK_BAD_CRC_PATCH))
	$(call equivalence_run,bad_crc,fail)
	@echo "equivalence-bad: bad case $(notdir $(EQCHECK_NETLIST)) with an XOR2x2 turned into an XNOR2x2, expected to fail"
	$(call equivalence_prepare,bad_layout,$(EQCHECK_NETLIST),layout,)
	python3 $(EQCHECK_JOB) mutate --netlist $(EQUIVALENCE_DIR)/bad_layout/in/mpatx_net.v --from XOR2x2_ASAP7_75t_R --to XNOR2x2_ASAP7_75t_R
	$(call equivalence_run,bad_layout,fail)
	@echo "equivalence-bad: pass"
