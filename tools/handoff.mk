HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(HANDOFF_ROOT)/build
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff-work
HANDOFF_LEVELS := rob_slice rob_release rob_top
HANDOFF_PARTITIONS := rob_slice rob_release
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func mbist shift
HANDOFF_ASAP7 := $(FLOW_HOME)/platforms/asap7
HANDOFF_PYTHON ?= $(PYTHON_EXE)
# the limits files that the SDC are held to: signoff/LEVEL$(HANDOFF_LIMITS).limits.toml
HANDOFF_LIMITS ?=
HANDOFF_LEFS := $(foreach flavour,R L SL,$(HANDOFF_ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(HANDOFF_ASAP7)/lef/fakeregfile_128x64.lef $(HANDOFF_ASAP7)/lef/fakeregfile_64x64.lef
handoff_results = $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base

OWN_CHECKS += handoff
SELFTESTS += selftest-handoff

.PHONY: handoff selftest-handoff

# GDS, LEF, Liberty, netlist, SPEF, SDC by mode and scan chain order of every
# level, checked and listed with their SHA-256 in build/handoff/manifest.txt
handoff: final-rob_slice final-rob_release final-rob_top views-rob_slice views-rob_release
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@for level in $(HANDOFF_LEVELS); do \
	  LEVEL=$$level CORNER_NAME=typical CLOCKED=1 ROUTED=1 VIEWS=$(BUILD_DIR)/views \
	    ODB=$(call handoff_results,$$level)/6_final.odb \
	    laypnr -threads 4 -exit $(HANDOFF_ROOT)/flow/report_timing.tcl > $(HANDOFF_WORK)/$${level}_typical_timing.txt 2>&1 || \
	    { tail -5 $(HANDOFF_WORK)/$${level}_typical_timing.txt; echo "FAIL handoff: no typical parasitics of $$level"; exit 1; }; \
	  grep -E '^(worst slack|tns)' $(HANDOFF_WORK)/$${level}_typical_timing.txt | sed "s/^/$$level typical: /"; \
	done
	@for level in $(HANDOFF_LEVELS); do \
	  cp $(call handoff_results,$$level)/6_final.v $(HANDOFF)/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(call handoff_results,$$level)/6_final_$$corner.spef $(HANDOFF)/$${level}_$$corner.spef; \
	  done; \
	done
	@for partition in $(HANDOFF_PARTITIONS); do \
	  cp $(BUILD_DIR)/$$partition/final.gds $(HANDOFF)/$$partition.gds; \
	  cp $(BUILD_DIR)/views/$$partition.lef $(BUILD_DIR)/views/$${partition}_{slow,typical,fast}.lib $(HANDOFF)/; \
	done
	@cp $(BUILD_DIR)/rob_top/final.gds $(HANDOFF)/rob_top_merged.gds
	@$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/flow/top_gds.py $(BUILD_DIR)/rob_top/final.gds $(HANDOFF)/rob_top.gds $(HANDOFF_PARTITIONS)
	@for corner in $(HANDOFF_CORNERS); do \
	  abstract=; [ $$corner = slow ] && abstract=LEF=$(HANDOFF)/rob_top.lef; \
	  env CORNER_NAME=$$corner VIEWS=$(BUILD_DIR)/views ODB=$(call handoff_results,rob_top)/6_final.odb \
	    SPEF=$(HANDOFF)/rob_top_$$corner.spef LIBERTY=$(HANDOFF)/rob_top_$$corner.lib $$abstract \
	    laypnr -threads 4 -exit $(HANDOFF_ROOT)/flow/write_unit_views.tcl > $(HANDOFF_WORK)/rob_top_$$corner.log 2>&1 || \
	    { tail -5 $(HANDOFF_WORK)/rob_top_$$corner.log; echo "FAIL handoff: no unit view at $$corner"; exit 1; }; \
	done
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do echo $$level $$mode; done; done | \
	  xargs -P 4 -n 2 sh -c 'LEVEL=$$0 MODE=$$1 VIEWS=$(BUILD_DIR)/views DEF=$(BUILD_DIR)/$$0/final.def \
	    SPEF=$(HANDOFF)/$${0}_slow.spef OUT=$(HANDOFF)/$${0}_$$1.sdc \
	    openroad -threads 1 -exit $(HANDOFF_ROOT)/flow/write_mode_sdc.tcl > $(HANDOFF_WORK)/$${0}_$$1_sdc.log 2>&1 && \
	    ! grep -q "^Error" $(HANDOFF_WORK)/$${0}_$$1_sdc.log || \
	    { tail -3 $(HANDOFF_WORK)/$${0}_$$1_sdc.log; echo "FAIL handoff: no $$1 constraints of $$0"; exit 255; }'
	@for level in $(HANDOFF_PARTITIONS); do \
	  python3 $(HANDOFF_ROOT)/scripts/scan_order.py --top $$level $(addprefix --lef ,$(HANDOFF_LEFS)) \
	    --out $(HANDOFF)/$$level.chains $(HANDOFF)/$$level.v; \
	done
	@python3 $(HANDOFF_ROOT)/scripts/scan_order.py --top rob_top $(addprefix --lef ,$(HANDOFF_LEFS)) \
	  --out $(HANDOFF)/rob_top.chains $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).v)
	@$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff.py write $(HANDOFF) --root $(HANDOFF_ROOT) --limits "$(HANDOFF_LIMITS)" \
	  $(foreach level,$(HANDOFF_LEVELS),--def $(level)=$(BUILD_DIR)/$(level)/final.def)
	@$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff.py check $(HANDOFF)

# the manifest and GDS checks on bad inputs, made here from small cases, so
# that no routed layout is needed
HANDOFF_SELFTEST := $(BUILD_DIR)/checks/selftest-handoff
HANDOFF_CASES := $(HANDOFF_ROOT)/tests/cases

selftest-handoff:
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@$(HANDOFF_PYTHON) $(HANDOFF_CASES)/handoff_layouts.py $(HANDOFF_SELFTEST)
	@failures=0; \
	check() { $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff.py "$$@"; }; \
	expect() { name=$$1; message=$$2; shift 2; \
	  if check "$$@" > $(HANDOFF_SELFTEST)/$$name.log 2>&1; then \
	    echo "FAIL selftest $$name: the check passed its bad case"; failures=$$((failures + 1)); \
	  elif grep -q -- "$$message" $(HANDOFF_SELFTEST)/$$name.log; then \
	    echo "caught $$name: $$(grep -m1 -- "$$message" $(HANDOFF_SELFTEST)/$$name.log | cut -c1-110)"; \
	  else \
	    echo "FAIL selftest $$name: failed without '$$message', see $(HANDOFF_SELFTEST)/$$name.log"; failures=$$((failures + 1)); \
	  fi; }; \
	if check gds $(HANDOFF_SELFTEST)/good.gds --top rob_case --def $(HANDOFF_CASES)/handoff_case.def > $(HANDOFF_SELFTEST)/good.log 2>&1; then \
	  echo "passed good_gds: $$(tail -1 $(HANDOFF_SELFTEST)/good.log)"; \
	else echo "FAIL selftest good_gds: the check failed a sound layout, see $(HANDOFF_SELFTEST)/good.log"; failures=$$((failures + 1)); fi; \
	expect gds_unnamed_empty "cell rob_case_spare is defined but empty and not named" \
	  gds $(HANDOFF_SELFTEST)/unnamed_empty.gds --top rob_case --def $(HANDOFF_CASES)/handoff_case.def; \
	expect gds_unresolved "cell rob_case_macro is referenced but not defined and not named" \
	  gds $(HANDOFF_SELFTEST)/unresolved.gds --top rob_case --def $(HANDOFF_CASES)/handoff_case.def; \
	expect gds_master_dropped "INVx1_ASAP7_75t_R, placed in handoff_case.def, has no cell" \
	  gds $(HANDOFF_SELFTEST)/dropped.gds --top rob_case --def $(HANDOFF_CASES)/handoff_case.def; \
	expect gds_two_tops "has top cells" \
	  gds $(HANDOFF_SELFTEST)/two_tops.gds --top rob_case --def $(HANDOFF_CASES)/handoff_case.def; \
	mkdir -p $(HANDOFF_SELFTEST)/missing; \
	expect missing_views "missing view rob_slice.gds" write $(HANDOFF_SELFTEST)/missing --root $(HANDOFF_ROOT) \
	  --def rob_slice=none --def rob_release=none --def rob_top=none; \
	mkdir -p $(HANDOFF_SELFTEST)/tampered && echo "module rob_slice(); endmodule" > $(HANDOFF_SELFTEST)/tampered/rob_slice.v; \
	cp $(HANDOFF_CASES)/handoff_manifest.txt $(HANDOFF_SELFTEST)/tampered/manifest.txt; \
	expect manifest_tampered "rob_slice.v does not match its SHA-256" check $(HANDOFF_SELFTEST)/tampered; \
	: > $(HANDOFF_SELFTEST)/tampered/rob_slice.v; \
	expect manifest_empty_view "empty view rob_slice.v" check $(HANDOFF_SELFTEST)/tampered; \
	expect shift_scan_enable_held "scan_en held at 1 in shift, where it is timed" \
	  sdc $(HANDOFF_CASES)/handoff_shift_held.sdc --level rob_slice --mode shift --root $(HANDOFF_ROOT); \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest-handoff: $$failures cases missed"; exit 1; fi; \
	echo "PASS selftest-handoff: every bad case failed with its message"
