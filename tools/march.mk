OWN_CHECKS += check-march-flat
SELFTESTS += selftest-march-flat

MARCH := $(CHECKS)/march
MARCH_RUN := $(CHECKS_ROOT)/tools/march_run.sh
MARCH_LEVELS := rob_top rob_slice rob_release

# the bench, its clock and the goal on the march come from the project's own files
MARCH_BENCH := $(addprefix $(CHECKS_ROOT)/,$(shell python3 -c 'import json,sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(CHECKS_ROOT)/design.json))
MARCH_PERIOD := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(CHECKS_ROOT)/design.json)
MARCH_LIMIT := $(shell python3 -c 'import tomllib,sys; \
  print(*[goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] if goal["figure"] == "bench_march_cycles"])' \
  $(CHECKS_ROOT)/signoff/rob_top.limits.toml)

# one stuck bit in a descriptor macro of slice 2 (fail bit 22) and one in the
# release partition's first counter macro (fail bit 34)
MARCH_SLICE_FAULT := +test=bist_fault +stuck_macro=u_slice2-g_bank6-u_bank +stuck_bit=43 +stuck_value=0
MARCH_RELEASE_FAULT := +test=bist_fault +stuck_macro=u_release-u_counters-u_pipe0 +stuck_bit=5 +stuck_value=1

march_netlists = $(foreach level,$(MARCH_LEVELS),$(CHECKS)/netlists/$(level).final.v)
march_flat_files = $(CHECKS_ROOT)/rtl/rob_pkg.sv $(CELL_MODELS) $(SRAM_MODELS) $(1) $(MARCH_BENCH)
march_rtl_files = $(call top_files,$(CHECKS_ROOT)) $(CHECKS_ROOT)/model/cells/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) $(MARCH_BENCH)

# $(call march_run,LOG,FILES,PLUSARGS[,LIMIT])
march_run = $(MARCH_RUN) $(1) "$(if $(4),$(4),$(MARCH_LIMIT))" $(2) $(3) +period_ns=$(MARCH_PERIOD)

.PHONY: check-march-flat selftest-march-flat

# the top's routed netlist with every partition instance bound to its own
# routed netlist, all from the final DEF files
check-march-flat: final-rob_slice final-rob_release final-rob_top $(CELL_MODELS)
	@mkdir -p $(MARCH)
	@$(foreach level,$(MARCH_LEVELS),$(call write_netlist,$(level),final) && ) true
	@top=$(CHECKS)/netlists/rob_top.final.v; \
	slices=$$(grep -c '^ rob_slice u_slice[0-3] ' $$top); releases=$$(grep -c '^ rob_release u_release ' $$top); \
	echo "march flat: rob_top.final.v holds $$slices rob_slice and $$releases rob_release, bound to rob_slice.final.v and rob_release.final.v"; \
	[ "$$slices" -eq 4 ] && [ "$$releases" -eq 1 ] && \
	  grep -q '^module rob_slice ' $(CHECKS)/netlists/rob_slice.final.v && grep -q '^module rob_release ' $(CHECKS)/netlists/rob_release.final.v || \
	  { echo "FAIL march flat: the routed netlists do not hold the four slices and the release partition"; exit 1; }
	@status=0; \
	$(call march_run,$(MARCH)/clean.log,$(call march_flat_files,$(march_netlists)),+test=bist) || status=1; \
	$(call march_run,$(MARCH)/slice_fault.log,$(call march_flat_files,$(march_netlists)),$(MARCH_SLICE_FAULT) +expect_fail=22) || status=1; \
	$(call march_run,$(MARCH)/release_fault.log,$(call march_flat_files,$(march_netlists)),$(MARCH_RELEASE_FAULT) +expect_fail=34) || status=1; \
	cycles=$$(sed -n 's/^FIGURE march_cycles //p' $(MARCH)/clean.log 2>/dev/null); \
	if [ $$status -eq 0 ]; then echo "PASS march flat: 3 runs, march $$cycles cycles of $(MARCH_LIMIT)"; \
	else echo "FAIL march flat: see $(MARCH)"; exit 1; fi

# every bad case must fail with its own message. The cases on the routed
# netlists need the final DEF files of all three levels, which CI has not.
MARCH_SELFTEST := $(CHECKS)/selftest-march
comma := ,

selftest-march-flat: SELFTEST := $(MARCH_SELFTEST)
selftest-march-flat: $(CELL_MODELS)
	@rm -rf $(MARCH_SELFTEST) && mkdir -p $(MARCH_SELFTEST)
	@failures=0; unrun=; \
	$(call expect_fail,march_rtl_wrong_macro,$(call march_run,$(MARCH_SELFTEST)/rtl_wrong_macro/run.log,$(march_rtl_files),$(MARCH_SLICE_FAULT) +expect_fail=21),'fail bits 000400000$(comma) expected bit 21 alone'); \
	$(call expect_fail,march_rtl_over_limit,$(call march_run,$(MARCH_SELFTEST)/rtl_over_limit/run.log,$(march_rtl_files),+test=bist,1000),'over the limit of 1000'); \
	$(call expect_fail,march_rtl_no_result,$(call march_run,$(MARCH_SELFTEST)/rtl_no_result/run.log,$(march_rtl_files),+test=latency),'no march result'); \
	$(call expect_fail,march_missing_netlist,$(call march_run,$(MARCH_SELFTEST)/missing/run.log,$(call march_flat_files,$(MARCH_SELFTEST)/missing.v),+test=bist),'no file $(MARCH_SELFTEST)/missing.v'); \
	if ls $(foreach level,$(MARCH_LEVELS),$(BUILD_DIR)/$(level)/final.def) $(PARTITION_LEFS) > /dev/null 2>&1; then \
	  $(foreach level,$(MARCH_LEVELS),$(call write_netlist,$(level),final) && ) true; \
	  $(call expect_fail,march_flat_wrong_slice_macro,$(call march_run,$(MARCH_SELFTEST)/flat_wrong_slice/run.log,$(call march_flat_files,$(march_netlists)),$(MARCH_SLICE_FAULT) +expect_fail=23),'fail bits 000400000$(comma) expected bit 23 alone'); \
	  $(call expect_fail,march_flat_wrong_release_macro,$(call march_run,$(MARCH_SELFTEST)/flat_wrong_release/run.log,$(call march_flat_files,$(march_netlists)),$(MARCH_RELEASE_FAULT) +expect_fail=35),'fail bits 400000000$(comma) expected bit 35 alone'); \
	  $(call expect_fail,march_flat_timeout,MARCH_TIMEOUT=0.2 $(call march_run,$(MARCH_SELFTEST)/flat_timeout/run.log,$(call march_flat_files,$(march_netlists)),+test=bist),'timed out after 0.2 s'); \
	else \
	  unrun="march_flat_wrong_slice_macro march_flat_wrong_release_macro march_flat_timeout"; \
	  echo "not run $$unrun: no routed layout in build"; \
	fi; \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest march: $$failures cases missed"; exit 1; fi; \
	if [ -n "$$unrun" ]; then echo "PASS selftest march: every case that ran failed, $$(echo $$unrun | wc -w) cases not run"; \
	else echo "PASS selftest march: every case failed with its own message"; fi
