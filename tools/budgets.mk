BUDGETS := $(CHECKS)/budgets

# worst setup and hold through each partition port group, timed flat:
# $(call boundary_slack,CORNER,SLICE RESULTS)
boundary_slack = CORNER_NAME=$(1) TOP_RESULTS=$(call routed,rob_top) SLICE_RESULTS=$(2) \
  RELEASE_RESULTS=$(call routed,rob_release) laypnr -threads 4 -exit $(CHECKS_ROOT)/flow/boundary_slack.tcl

budget_table = python3 $(CHECKS_ROOT)/scripts/budget_table.py --slow $(1) --fast $(2) \
  --config rob_slice=$(CHECKS_ROOT)/signoff/rob_slice.toml --config rob_release=$(CHECKS_ROOT)/signoff/rob_release.toml --out $(3)

.PHONY: report-budgets report-bist-map report-pins selftest-budgets

# reads whatever layouts are in build, so it builds none
report-budgets:
	@mkdir -p $(BUDGETS)
	@status=0; for corner in slow fast; do \
	  $(call boundary_slack,$$corner,$(call routed,rob_slice)) > $(BUDGETS)/$$corner.txt 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS)' $(BUDGETS)/$$corner.txt || tail -3 $(BUDGETS)/$$corner.txt; \
	done; [ $$status -eq 0 ]
	@$(call budget_table,$(BUDGETS)/slow.txt,$(BUDGETS)/fast.txt,$(CHECKS_ROOT)/doc/tables/partition_budgets.rst)

# BIST fail bits against their macros and places on the die
report-bist-map: final-rob_slice final-rob_release final-rob_top
	@python3 $(CHECKS_ROOT)/scripts/bist_map.py --top $(BUILD_DIR)/rob_top/final.def \
	  --partition rob_slice=$(BUILD_DIR)/rob_slice/final.def --partition rob_release=$(BUILD_DIR)/rob_release/final.def \
	  $(addprefix --lef ,$(wildcard $(ASAP7)/lef/fakeregfile_*.lef)) --out $(CHECKS_ROOT)/doc/tables/bist_fail_map.rst

BUDGET_SELFTEST := $(CHECKS)/selftest-budgets

selftest-budgets: SELFTEST := $(BUDGET_SELFTEST)
selftest-budgets:
	@rm -rf $(BUDGET_SELFTEST) && mkdir -p $(BUDGET_SELFTEST)/slice
	@failures=0; unrun=; \
	ln -sf $(call routed,rob_slice)/6_final.v $(BUDGET_SELFTEST)/slice/6_final.v; \
	$(call expect_fail,budgets_missing_spef,$(call boundary_slack,slow,$(BUDGET_SELFTEST)/slice),'cannot read $(BUDGET_SELFTEST)/slice/6_final_slow.spef'); \
	$(call expect_fail,budgets_failed_report,$(call budget_table,$(CASES)/boundary_failed.txt,$(CASES)/boundary_failed.txt,$(BUDGET_SELFTEST)/table.rst),'has no PASS line'); \
	$(call expect_fail,bist_map_missing_macro,python3 $(CHECKS_ROOT)/scripts/bist_map.py --top $(CASES)/bist_map_top.def \
	  --partition rob_slice=$(CASES)/bist_map_slice.def --partition rob_release=$(CASES)/bist_map_release.def \
	  $(addprefix --lef ,$(wildcard $(ASAP7)/lef/fakeregfile_*.lef)) --out $(BUDGET_SELFTEST)/map.rst,'no macro for BIST_FAIL0'); \
	if ls $(foreach level,rob_top rob_slice rob_release,$(call routed,$(level))/6_final.v $(call routed,$(level))/6_final_slow.spef) > /dev/null 2>&1; then \
	  $(call expect_fail,budgets_setup_uncertainty,SDC=$(CASES)/boundary_setup_uncertainty.sdc MODES=func \
	    $(call boundary_slack,slow,$(call routed,rob_slice)),'misses setup by'); \
	else \
	  unrun="budgets_setup_uncertainty"; echo "not run $$unrun: no routed layout in build"; \
	fi; \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest-budgets: $$failures checks missed their bad case"; exit 1; fi; \
	if [ -n "$$unrun" ]; then echo "PASS selftest-budgets: every case that ran failed, 1 case not run"; \
	else echo "PASS selftest-budgets: every report failed on its bad case"; fi

SELFTESTS += selftest-budgets

# signal pins of the routed top by edge, layer and position
report-pins: final-rob_top
	@python3 $(CHECKS_ROOT)/scripts/die_pins.py --def $(BUILD_DIR)/rob_top/final.def --out $(CHECKS_ROOT)/doc/tables/die_pins.rst
