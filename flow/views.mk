# Hand-off views of the final layout

VIEWS_DIR := $(BUILD)/views
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
TIMING_SDC_DIR := $(VIEWS_DIR)/timing_sdc
VIEW_MODES := $(patsubst constraints/mpatx_%.sdc,%,$(sort $(wildcard constraints/mpatx_*.sdc)))
VIEW_CORNERS := slow typical fast

VIEW_NETLISTS := $(VIEWS_DIR)/mpatx.v $(VIEWS_DIR)/mpatx_pg.v
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mpatx_$(corner).spef)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mpatx_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/mpatx_$(mode).sdc)

.PHONY: views views-check

# The views run on four threads beside the layout runs that share the
# machine. The count is private to them, so the stages' records never see it.
VIEW_THREADS := 4
$(VIEWS_DIR)/%: private THREADS := $(VIEW_THREADS)
views-check: private THREADS := $(VIEW_THREADS)

# The views follow the content of the final stage's outputs through a record
# of their checksums, not make's rules for those files, so that asking for
# views never rebuilds the layout. Run make final first.
VIEW_INPUTS := $(VIEWS_DIR)/views.sum

$(VIEW_INPUTS): FORCE
	$(call record_inputs,THREADS=$(THREADS),$(FINAL_DIR)/final.odb $(FINAL_DIR)/mpatx.gds $(BUMPS))

# $(call run_view,SCRIPT,LOG,SETTINGS): one layout session on the final
# database, whose log is kept and whose own lines are shown
run_view = mkdir -p $(VIEW_LOGS) && $(3) STAGE_IN=$(FINAL_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) \
  TIMING_SDC_DIR=$(TIMING_SDC_DIR) BUMPS=$(BUMPS) $(call run_layout,$(1)) > $(VIEW_LOGS)/$(2).log 2>&1 \
  || { tail -n 20 $(VIEW_LOGS)/$(2).log; exit 1; }; grep '^views:' $(VIEW_LOGS)/$(2).log

views: $(VIEWS_DIR)/mpatx.gds $(VIEWS_DIR)/mpatx.lef $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS)
	@echo "views: in $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && ls -l $(notdir $^)

# GDS: the final stage's filled and merged stream, as it stands
$(VIEWS_DIR)/mpatx.gds: $(VIEW_INPUTS)
	cp $(FINAL_DIR)/mpatx.gds $@

# Abstract with the L outline and the supply pins at the bump feed points
$(VIEWS_DIR)/mpatx.lef: $(VIEW_INPUTS) flow/views_lef.tcl
	$(call run_view,flow/views_lef.tcl,lef)

# Netlists with and without supply pins
$(VIEW_NETLISTS) &: $(VIEW_INPUTS) flow/views_netlist.tcl
	$(call run_view,flow/views_netlist.tcl,netlist)

# Parasitics, one file a corner
$(VIEW_SPEFS) &: $(VIEW_INPUTS) flow/views_spef.tcl flow/setup.tcl
	$(call run_view,flow/views_spef.tcl,spef)

# Constraints without set_driving_cell, which both the timing models and
# the integration constraints are made from
$(TIMING_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@

# Timing models, each mode at each corner in a session of its own
define view_model_rule
$(VIEWS_DIR)/mpatx_$(1)_$(2).lib: $(VIEW_INPUTS) $(VIEWS_DIR)/mpatx_$(2).spef $(TIMING_SDC_DIR)/mpatx.sdc $(TIMING_SDC_DIR)/mpatx_$(1).sdc flow/views_liberty.tcl flow/setup.tcl
	$$(call run_view,flow/views_liberty.tcl,liberty_$(1)_$(2),VIEW_MODE=$(1) VIEW_CORNER=$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rule,$(mode),$(corner)))))

# Integration constraints, each mode with its numbers resolved
$(VIEWS_DIR)/mpatx_%.sdc: $(VIEW_INPUTS) $(VIEWS_DIR)/mpatx_slow.spef $(VIEWS_DIR)/mpatx_fast.spef $(TIMING_SDC_DIR)/mpatx.sdc $(TIMING_SDC_DIR)/mpatx_%.sdc flow/views_sdc.tcl flow/setup.tcl
	$(call run_view,flow/views_sdc.tcl,sdc_$*,VIEW_MODE=$*)

# Read every view back once. Each read-back keeps its log and adds its
# findings to views_check.txt, and each bad case must fail.
CHECK_VIEWS = VIEWS_DIR=$(VIEWS_DIR) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) VIEW_MODES="$(VIEW_MODES)"
CHECK_STA = sta -threads $(THREADS) -exit -no_splash scripts/check_views.tcl
CHECK_ABSTRACT = VIEW_CHECK=abstract VIEW_DEF=$(FINAL_DIR)/mpatx.def $(CHECK_VIEWS)

# $(call check_view,LOG,COMMAND): one read-back, whose failure stops the check
define check_view
	$(2) > $(VIEW_CHECK_DIR)/$(1).log 2>&1 || { tail -n 20 $(VIEW_CHECK_DIR)/$(1).log; echo "views-check: $(1) failed"; exit 1; }
	grep '^views-check:' $(VIEW_CHECK_DIR)/$(1).log | tee -a $(VIEW_CHECK_DIR)/views_check.txt

endef

# $(call check_bad,NAME,COMMAND): one bad case, which must fail
define check_bad
	@echo "views-check: bad case $(1), expected to fail"
	@if $(2) > $(VIEW_CHECK_DIR)/bad_$(1).log 2>&1; then echo "views-check: the bad case $(1) passed"; exit 1; fi
	@grep -m1 '^Error' $(VIEW_CHECK_DIR)/bad_$(1).log || tail -n 3 $(VIEW_CHECK_DIR)/bad_$(1).log

endef

views-check: views
	@rm -rf $(VIEW_CHECK_DIR)
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "views-check: GDS in KLayout"
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); box = top.dbbox(); \
	  print(f"views-check: GDS top cell {top.name}, {layout.cells()} cells, {box.width():.3f} by {box.height():.3f} um"); sys.exit(top.name != "mpatx")' \
	  $(VIEWS_DIR)/mpatx.gds | tee -a $(VIEW_CHECK_DIR)/views_check.txt
	@echo "views-check: abstract in the layout tool"
	$(call check_view,abstract,VIEW_LEF=$(VIEWS_DIR)/mpatx.lef $(CHECK_ABSTRACT) $(call run_layout,scripts/check_views.tcl))
	@echo "views-check: netlist with supply pins in sta"
	$(call check_view,supply,VIEW_CHECK=supply $(CHECK_VIEWS) $(CHECK_STA))
	@echo "views-check: timing models in a test top in sta"
	$(foreach model,$(VIEW_MODELS),$(call check_view,model_$(notdir $(basename $(model))),VIEW_CHECK=model VIEW_MODEL=$(model) $(CHECK_VIEWS) $(CHECK_STA)))
	@echo "views-check: netlist, parasitics and constraints in sta, one corner a session"
	$(foreach corner,$(VIEW_CORNERS),$(call check_view,design_$(corner),VIEW_CHECK=design VIEW_CORNER=$(corner) $(CHECK_VIEWS) $(CHECK_STA)))
	awk '{ print } /^    LAYER M1 ;$$/ { print "      RECT 144.720 108.540 289.440 217.080 ;" }' $(VIEWS_DIR)/mpatx.lef > $(VIEW_CHECK_DIR)/mpatx_quarter.lef
	$(call check_bad,abstract_over_quarter,VIEW_LEF=$(VIEW_CHECK_DIR)/mpatx_quarter.lef $(CHECK_ABSTRACT) $(call run_layout,scripts/check_views.tcl))
	sed 's/^\( *cell *( *\)"mpatx"/\1"mpatx_other"/' $(VIEWS_DIR)/mpatx_func_slow.lib > $(VIEW_CHECK_DIR)/mpatx_func_slow.lib
	@! cmp -s $(VIEWS_DIR)/mpatx_func_slow.lib $(VIEW_CHECK_DIR)/mpatx_func_slow.lib
	$(call check_bad,model_renamed,VIEW_CHECK=model VIEW_MODEL=$(VIEW_CHECK_DIR)/mpatx_func_slow.lib $(CHECK_VIEWS) $(CHECK_STA))
	@mkdir -p $(VIEW_CHECK_DIR)/stale
	sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_removed\/CLK}]/' $(VIEWS_DIR)/mpatx_func.sdc > $(VIEW_CHECK_DIR)/stale/mpatx_func.sdc
	$(call check_bad,constraints_stale_register,VIEW_CHECK=design VIEW_CORNER=slow VIEW_SDC_DIR=$(VIEW_CHECK_DIR)/stale $(CHECK_VIEWS) VIEW_MODES=func $(CHECK_STA))
	@echo "views-check: pass" | tee -a $(VIEW_CHECK_DIR)/views_check.txt
