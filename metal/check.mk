# Scan chains and spare-cell check of release 1.2.1, and their bad cases

METAL_DEF := $(METAL_BUILD)/final/mpatx.def
METAL_CHAINS := $(METAL_BUILD)/scan_chains.tsv
METAL_CHECK_DIR := $(METAL_BUILD)/metal_check
METAL_CHAINS_RUN = python3 scripts/metal_chains.py --chains $(PLACE_DIR)/scan_chains.tsv --edits $(METAL_EDITS) --lef $(SPARE_LEFS)
METAL_SPARE_CHECK = python3 scripts/spare_check.py --plan $(SPARE_BUILD)/plan/spare_plan.tsv --start $(ECO_BUILD)/final/mpatx.def \
  --chains $(METAL_CHAINS) --used $(METAL_EDITS) --lef $(SPARE_LEFS)

# The used input and the stitched spare flop that the new bad cases put back
# on their tie nets
METAL_BAD_INPUT := spare_c055_oa21_0 A2
METAL_BAD_INPUT_TIE := spare_c055_lo1
METAL_BAD_FLOP := spare_c054_sdfh_0
METAL_BAD_FLOP_TIE := spare_c054_lo0

# Move one pin, given as "instance pin", from the net it is on to the named
# net. The routes are left as they are, since only the connections are read.
METAL_MOVE_PIN = awk -v pin='( $(1) )' -v net='$(2)' ' \
  /^NETS / { nets = 1 } \
  nets && !freed && (at = index($$0, " " pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); freed = 1 } \
  nets && !joined && $$1 == "-" && $$2 == net { $$0 = substr($$0, 1, index($$0, net) + length(net) - 1) " " pin substr($$0, index($$0, net) + length(net)); joined = 1 } \
  { print } \
  END { if (!freed || !joined) { print "metal-check: pin " pin " or net " net " not found" > "/dev/stderr"; exit 1 } }'

.PHONY: metal-chains metal-check

# Placement chain list with the stitched spare flops put in
metal-chains: $(METAL_CHAINS)

$(METAL_CHAINS): $(PLACE_DIR)/scan_chains.tsv $(METAL_EDITS) $(METAL_DEF) scripts/metal_chains.py scripts/spare_check.py
	@mkdir -p $(@D)
	$(METAL_CHAINS_RUN) --def $(METAL_DEF) --out $@ 2>&1 | tee $(METAL_BUILD)/metal_chains.log

# Each bad case must fail, and fail on its own item, not on another
metal-check: $(METAL_DEF) $(METAL_CHAINS) $(SPARE_BUILD)/plan/spare_plan.tsv $(ECO_BUILD)/final/mpatx.def scripts/spare_check.py scripts/metal_chains.py
	@mkdir -p $(METAL_CHECK_DIR)
	$(METAL_SPARE_CHECK) --def $(METAL_DEF) --report $(METAL_CHECK_DIR)/spare_check.txt

	@echo "metal-check: making the bad-case DEFs"
	$(SPARE_DROP_CLUSTER) $(METAL_DEF) $(METAL_DEF) > $(METAL_CHECK_DIR)/no_cluster.def
	$(SPARE_FREE_INPUT) $(METAL_DEF) > $(METAL_CHECK_DIR)/free_input.def
	$(SPARE_CLOCK_FLOP) $(METAL_DEF) > $(METAL_CHECK_DIR)/clocked_flop.def
	$(call METAL_MOVE_PIN,$(METAL_BAD_INPUT),$(METAL_BAD_INPUT_TIE)) $(METAL_DEF) > $(METAL_CHECK_DIR)/used_tie.def
	$(call METAL_MOVE_PIN,$(METAL_BAD_FLOP) SI,$(METAL_BAD_FLOP_TIE)) $(METAL_DEF) > $(METAL_CHECK_DIR)/flop_tie.def

	@for case in no_cluster:'clusters in the DEF, the plan lists' free_input:'spare input $(subst $() ,/,$(SPARE_BAD_INPUT)) is unconnected' \
	  clocked_flop:'spare clock pin $(SPARE_BAD_FLOP)/CLK is on net .* (USE CLOCK)' \
	  used_tie:'used input $(subst $() ,/,$(METAL_BAD_INPUT)) is on the tie net $(METAL_BAD_INPUT_TIE)$$'; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  echo "metal-check: bad case $$name, expected to fail"; \
	  if $(METAL_SPARE_CHECK) --def $(METAL_CHECK_DIR)/$$name.def --report $(METAL_CHECK_DIR)/$$name.txt > $(METAL_CHECK_DIR)/$$name.log 2>&1; then \
	    echo "metal-check: the bad case $$name passed"; exit 1; fi; \
	  grep '^spare_check: FAIL' $(METAL_CHECK_DIR)/$$name.txt || { echo "metal-check: the bad case $$name gave no FAIL line"; exit 1; }; \
	  grep "^fail: .*$$reason" $(METAL_CHECK_DIR)/$$name.txt || { echo "metal-check: the bad case $$name did not fail on: $$reason"; exit 1; }; \
	done

	@echo "metal-check: bad case flop_tie, expected to fail"
	@rm -f $(METAL_CHECK_DIR)/flop_tie_chains.tsv
	@if $(METAL_CHAINS_RUN) --def $(METAL_CHECK_DIR)/flop_tie.def --out $(METAL_CHECK_DIR)/flop_tie_chains.tsv > $(METAL_CHECK_DIR)/flop_tie.log 2>&1; then \
	  echo "metal-check: the bad case flop_tie passed"; exit 1; fi
	@grep '^metal_chains: FAIL, $(METAL_BAD_FLOP)/SI (net $(METAL_BAD_FLOP_TIE)) is driven by .* not by a scan chain element' $(METAL_CHECK_DIR)/flop_tie.log \
	  || { echo "metal-check: the bad case flop_tie did not fail on $(METAL_BAD_FLOP)/SI"; exit 1; }
	@test ! -e $(METAL_CHECK_DIR)/flop_tie_chains.tsv || { echo "metal-check: the bad case flop_tie wrote a chain list"; exit 1; }
	@echo "metal-check: pass"
