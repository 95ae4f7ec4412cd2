# Tool commands of the build
#
# gatesyn synthesizes from tools/synth.tcl, and laypnr runs the layout
# stages in flow/. The Makefile reaches both only through these variables.

SYNTH_SCRIPT := tools/synth.tcl

# $(call run_synth,OUT_DIR,FILE_LIST)
run_synth = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(THREADS) $(SLVT_CAP_PCT)

# Four-state simulator for the scan shift and reset X checks; the scripts
# fill in {files} and {top}
SIMULATOR := poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1 -f {files} --top {top}
export SIMULATOR

# $(call run_layout,SCRIPT)
run_layout = laypnr -exit -no_splash -threads $(THREADS) $(1)

# Edit hooks of the layout tool, which the functional ECO sources
EDIT_HOOKS := tools/layout_edits.tcl

# Versions, checked before a build
SYNTH_VERSION := 0.19.0
LAYOUT_VERSION := 0.25.0
check_tools = gatesyn --version | grep -q '$(SYNTH_VERSION)' && laypnr -version | grep -q '$(LAYOUT_VERSION)'
