# clock-path slew at every pin of each level's clock tree, on the final
# layouts in BUILD_DIR, against the limit that each level's constraints set
CLOCK_SLEW_LEVELS := rob_slice rob_release rob_top
CLOCK_SLEW_CORNERS := slow fast
CLOCK_SLEW_SDC_DIR ?= $(CHECKS_ROOT)/flow/constraints

# $(call clock_slew,LEVEL,CORNER,NETLIST,SPEF,SDC)
clock_slew = LEVEL=$(1) CORNER_NAME=$(2) NETLIST=$(3) SPEF=$(4) SDC=$(5) VIEWS=$(BUILD_DIR)/views \
  laypnr -threads 4 -exit $(CHECKS_ROOT)/flow/check_clock_slew.tcl

SELFTESTS += selftest-clock-slew

.PHONY: check-clock-slew selftest-clock-slew

# it reads whatever layouts are in build, so it builds none
check-clock-slew:
	@mkdir -p $(CHECKS)/clock_slew
	@status=0; for level in $(CLOCK_SLEW_LEVELS); do for corner in $(CLOCK_SLEW_CORNERS); do \
	  report=$(CHECKS)/clock_slew/$$level.$$corner.txt; result=0; \
	  $(call clock_slew,$$level,$$corner,$(call routed,$$level)/6_final.v,$(call routed,$$level)/6_final_$$corner.spef,$(CLOCK_SLEW_SDC_DIR)/$$level.sdc) \
	    > $$report 2>&1 || result=1; \
	  sed -n '/^clock-path slew of/,$$p' $$report; \
	  if [ $$result -ne 0 ]; then status=1; grep '^FAIL' $$report | head -20 || tail -3 $$report; fi; \
	done; done; exit $$status

# $(call placed_slew,SPEF,SDC)
placed_slew = $(call clock_slew,rob_slice,slow,$(SELFTEST)/placed.v,$(1),$(2))

# CI has no routed layout, so the cases run on the slice after global
# placement, with its wires estimated. One library gives the parasitics
# their units.
selftest-clock-slew: SELFTEST := $(CHECKS)/selftest-clock-slew
selftest-clock-slew: global-place-rob_slice
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@printf '%s\n' \
	  'read_liberty $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz' \
	  'read_db $(call routed,rob_slice)/3_3_place_gp.odb' \
	  'set ::env(PLATFORM_DIR) $(ASAP7)' \
	  'source $(CHECKS_ROOT)/flow/set_rc.tcl' \
	  'estimate_parasitics -placement -spef_file $(SELFTEST)/placed.spef' \
	  'write_verilog $(SELFTEST)/placed.v' > $(SELFTEST)/estimate.tcl
	@laypnr -threads 4 -exit $(SELFTEST)/estimate.tcl > $(SELFTEST)/estimate.log 2>&1 || \
	  { tail -3 $(SELFTEST)/estimate.log; echo "FAIL selftest-clock-slew: no estimated parasitics of the placed slice"; exit 1; }
	@clock_net=$$(awk '$$2 == "clk" && /^\*[0-9]+ / {print $$1; exit}' $(SELFTEST)/placed.spef); \
	  [ -n "$$clock_net" ] || { echo "FAIL selftest-clock-slew: no net clk in $(SELFTEST)/placed.spef"; exit 1; }; \
	  awk -v net="$$clock_net" '$$1 == "*D_NET" && $$2 == net {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
	    $(SELFTEST)/placed.spef > $(SELFTEST)/bare_clock.spef
	@failures=0; \
	$(call expect_fail,clock_slew_over_limit,$(call placed_slew,$(SELFTEST)/placed.spef,$(CASES)/clock_slew_over_limit.sdc),'func: [0-9]* pins of clk over the clock-path slew limit'); \
	$(call expect_fail,clock_slew_no_limit,$(call placed_slew,$(SELFTEST)/placed.spef,$(CASES)/clock_slew_no_limit.sdc),'set no clock-path slew limit on both edges of clk'); \
	$(call expect_fail,clock_slew_missing_spef,$(call placed_slew,$(SELFTEST)/missing.spef,$(CASES)/clock_slew_within_limit.sdc),'cannot read $(SELFTEST)/missing.spef'); \
	$(call expect_fail,clock_slew_bare_tree,$(call placed_slew,$(SELFTEST)/bare_clock.spef,$(CASES)/clock_slew_within_limit.sdc),'nets of clk have no parasitics'); \
	$(call expect_fail,clock_slew_stray_clock,$(call placed_slew,$(SELFTEST)/placed.spef,$(CASES)/clock_slew_stray_clock.sdc),'clock stray has no network pins'); \
	if $(call placed_slew,$(SELFTEST)/placed.spef,$(CASES)/clock_slew_within_limit.sdc) > $(SELFTEST)/within_limit.log 2>&1; then \
	  echo "passed clock_slew_within_limit: $$(grep -m1 '^PASS' $(SELFTEST)/within_limit.log | cut -c1-100)"; \
	else \
	  echo "FAIL selftest clock_slew_within_limit: the good case failed, see $(SELFTEST)/within_limit.log"; failures=$$((failures + 1)); \
	fi; \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest-clock-slew: $$failures cases went wrong"; exit 1; fi; \
	echo "PASS selftest-clock-slew: every bad case failed and the good case passed"
