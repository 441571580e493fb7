CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(CHECKS_ROOT)/build
CHECKS := $(BUILD_DIR)/checks
ASAP7 := $(FLOW_HOME)/platforms/asap7
POPPY_CHECK := $(CHECKS_ROOT)/tools/poppy_check.sh

CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SRAM_MODELS := $(CHECKS_ROOT)/model/sram/fakeregfile_128x64.sv $(CHECKS_ROOT)/model/sram/fakeregfile_64x64.sv
CELL_LEFS := $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeregfile_128x64.lef $(ASAP7)/lef/fakeregfile_64x64.lef
PARTITION_LEFS := $(BUILD_DIR)/views/rob_slice.lef $(BUILD_DIR)/views/rob_release.lef

# sources of a level under a root: $(call level_files,ROOT,DESCRIPTION)
level_files = $(addprefix $(1)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2)))
top_files = $(call level_files,$(1),$(CHECKS_ROOT)/design.json)
slice_files = $(call level_files,$(1),$(CHECKS_ROOT)/designs/rob_slice.json)
release_files = $(call level_files,$(1),$(CHECKS_ROOT)/designs/rob_release.json)

XPROP_BENCH := $(CHECKS_ROOT)/tests/xprop/rob_xprop_watch.sv $(CHECKS_ROOT)/tests/xprop/rob_xprop_slice.sv
SCAN_BENCH := $(CHECKS_ROOT)/tests/scan/rob_scan_shift.sv

# netlist written from a level's DEF: $(call write_netlist,LEVEL,STAGE)
write_netlist = mkdir -p $(CHECKS)/netlists && \
  DEF=$(BUILD_DIR)/$(1)/$(2).def NETLIST=$(CHECKS)/netlists/$(1).$(2).v \
  EXTRA_LEFS="$(if $(filter rob_top,$(1)),$(PARTITION_LEFS))" \
  openroad -exit $(CHECKS_ROOT)/scripts/write_netlist.tcl > $(CHECKS)/netlists/$(1).$(2).log 2>&1 || \
  { tail -3 $(CHECKS)/netlists/$(1).$(2).log; echo "FAIL no netlist from $(1)/$(2).def"; exit 1; }

# netlists for the four-state check: the synthesized ones, or those of a DEF stage
XPROP_STAGE ?= synth
xprop_netlist = $(if $(filter synth,$(XPROP_STAGE)),$(BUILD_DIR)/$(1)/synth/$(1).v,$(CHECKS)/netlists/$(1).$(XPROP_STAGE).v)
xprop_prepare = $(if $(filter synth,$(XPROP_STAGE)),true,$(call write_netlist,$(1),$(XPROP_STAGE)))
xprop_stage_target = $(if $(filter synth,$(XPROP_STAGE)),synth,$(subst _,-,$(XPROP_STAGE)))

.PHONY: check-xprop check-xprop-rtl check-xprop-rob_slice check-xprop-rob_release check-xprop-rob_top
.PHONY: check-scan check-slvt check-flat check-neighbour equivalence-rob_slice selftest-checks cell-models

cell-models: $(CELL_MODELS)

$(CELL_MODELS): $(CHECKS_ROOT)/scripts/cell_models.py
	python3 $(CHECKS_ROOT)/scripts/cell_models.py $(ASAP7)/verilog/stdcell $@

# four-state reset check
check-xprop: check-xprop-rtl check-xprop-rob_slice check-xprop-rob_release check-xprop-rob_top

check-xprop-rtl:
	@$(POPPY_CHECK) $(CHECKS)/xprop/rtl_rob_top.log "xprop rtl rob_top" rob_xprop_tb \
	  $(call top_files,$(CHECKS_ROOT)) $(CHECKS_ROOT)/model/cells/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) \
	  $(XPROP_BENCH) $(CHECKS_ROOT)/tests/xprop/rob_xprop_tb.sv
	@$(POPPY_CHECK) $(CHECKS)/xprop/rtl_rob_slice.log "xprop rtl rob_slice" rob_slice_xprop_tb \
	  $(call slice_files,$(CHECKS_ROOT)) $(CHECKS_ROOT)/model/cells/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) \
	  $(XPROP_BENCH) $(CHECKS_ROOT)/tests/xprop/rob_slice_xprop_tb.sv
	@$(POPPY_CHECK) $(CHECKS)/xprop/rtl_rob_release.log "xprop rtl rob_release" rob_release_xprop_tb \
	  $(call release_files,$(CHECKS_ROOT)) $(CHECKS_ROOT)/model/cells/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) \
	  $(XPROP_BENCH) $(CHECKS_ROOT)/tests/xprop/rob_release_xprop_tb.sv

check-xprop-rob_slice: $(xprop_stage_target)-rob_slice $(CELL_MODELS)
	@$(call xprop_prepare,rob_slice)
	@$(POPPY_CHECK) $(CHECKS)/xprop/$(XPROP_STAGE)_rob_slice.log "xprop $(XPROP_STAGE) rob_slice" rob_slice_xprop_tb \
	  $(CHECKS_ROOT)/rtl/rob_pkg.sv $(CELL_MODELS) $(SRAM_MODELS) $(call xprop_netlist,rob_slice) \
	  $(XPROP_BENCH) $(CHECKS_ROOT)/tests/xprop/rob_slice_xprop_tb.sv

check-xprop-rob_release: $(xprop_stage_target)-rob_release $(CELL_MODELS)
	@$(call xprop_prepare,rob_release)
	@$(POPPY_CHECK) $(CHECKS)/xprop/$(XPROP_STAGE)_rob_release.log "xprop $(XPROP_STAGE) rob_release" rob_release_xprop_tb \
	  $(CHECKS_ROOT)/rtl/rob_pkg.sv $(CELL_MODELS) $(SRAM_MODELS) $(call xprop_netlist,rob_release) \
	  $(XPROP_BENCH) $(CHECKS_ROOT)/tests/xprop/rob_release_xprop_tb.sv

# the top runs flat, with the partitions' netlists in place of their boxes
check-xprop-rob_top: $(foreach level,rob_slice rob_release rob_top,$(xprop_stage_target)-$(level)) $(CELL_MODELS)
	@$(foreach level,rob_slice rob_release rob_top,$(call xprop_prepare,$(level)) && ) true
	@$(POPPY_CHECK) $(CHECKS)/xprop/$(XPROP_STAGE)_rob_top.log "xprop $(XPROP_STAGE) rob_top" rob_xprop_tb \
	  $(CHECKS_ROOT)/rtl/rob_pkg.sv $(CELL_MODELS) $(SRAM_MODELS) \
	  $(foreach level,rob_top rob_slice rob_release,$(call xprop_netlist,$(level))) \
	  $(XPROP_BENCH) $(CHECKS_ROOT)/tests/xprop/rob_xprop_tb.sv

# scan shift through every chain of the stitched netlist
SCAN_STAGE ?= place
SCAN_LEVELS := rob_slice rob_release rob_top
scan_parts = $(if $(filter rob_top,$(1)),rob_top rob_slice rob_release,$(1))

# $(call scan_check,LEVEL,OUT,NETLISTS): trace the chains, then shift through them
scan_check = status=0; \
  timeout 600 python3 $(CHECKS_ROOT)/scripts/scan_chains.py --top $(1) $(addprefix --lef ,$(CELL_LEFS)) \
    --table $(2)/$(1).chains $(3) > $(2)/$(1).trace 2>&1 || status=1; \
  grep -v '^ok' $(2)/$(1).trace; \
  $(POPPY_CHECK) $(2)/$(1).shift.log "scan shift $(1)" $(1)_scan_tb \
    $(CHECKS_ROOT)/rtl/rob_pkg.sv $(CELL_MODELS) $(SRAM_MODELS) $(3) \
    $(SCAN_BENCH) $(CHECKS_ROOT)/tests/scan/$(1)_scan_tb.sv +chains=$(2)/$(1).chains || status=1; \
  exit $$status

define scan_rules
.PHONY: check-scan-$(1)
check-scan-$(1): $(foreach part,$(call scan_parts,$(1)),$(subst _,-,$(SCAN_STAGE))-$(part)) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	@$(foreach part,$(call scan_parts,$(1)),$(call write_netlist,$(part),$(SCAN_STAGE)) && ) true
	@$$(call scan_check,$(1),$(CHECKS)/scan,$(foreach part,$(call scan_parts,$(1)),$(CHECKS)/netlists/$(part).$(SCAN_STAGE).v))
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))

check-scan: $(foreach level,$(SCAN_LEVELS),check-scan-$(level))

# share of SLVT cells; the top's figure covers the whole design
SLVT_STAGE ?= place
check-slvt-rob_slice: $(subst _,-,$(SLVT_STAGE))-rob_slice
	@python3 $(CHECKS_ROOT)/scripts/slvt_share.py rob_slice=$(BUILD_DIR)/rob_slice/$(SLVT_STAGE).def

check-slvt-rob_release: $(subst _,-,$(SLVT_STAGE))-rob_release
	@python3 $(CHECKS_ROOT)/scripts/slvt_share.py rob_release=$(BUILD_DIR)/rob_release/$(SLVT_STAGE).def

check-slvt-rob_top: $(foreach level,rob_slice rob_release rob_top,$(subst _,-,$(SLVT_STAGE))-$(level))
	@python3 $(CHECKS_ROOT)/scripts/slvt_share.py --top rob_top \
	  $(foreach level,rob_slice rob_release rob_top,$(level)=$(BUILD_DIR)/$(level)/$(SLVT_STAGE).def)

.PHONY: check-slvt-rob_slice check-slvt-rob_release check-slvt-rob_top
check-slvt: check-slvt-rob_top

# equivalence of the last netlist of the CI flow, the slice after global placement
equivalence-rob_slice: global-place-rob_slice
	@$(call write_netlist,rob_slice,global_place)
	@$(CHECKS_ROOT)/tools/eqcheck.sh $(CHECKS)/eqcheck/rob_slice rob_slice \
	  $(CHECKS)/netlists/rob_slice.global_place.v $(BUILD_DIR)/rob_slice/synth/stages \
	  $(call slice_files,$(CHECKS_ROOT))

# routed results of a level, as the last layout run left them
routed = $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base

# flat timing of all levels from their routed netlists and parasitics:
# $(call flat_timing,CORNER,SLICE RESULTS)
flat_timing = CORNER_NAME=$(1) TOP_RESULTS=$(call routed,rob_top) SLICE_RESULTS=$(2) \
  RELEASE_RESULTS=$(call routed,rob_release) laypnr -threads 4 -exit $(CHECKS_ROOT)/flow/flat_timing.tcl

# it reads whatever layouts are in build, so it builds none
check-flat:
	@mkdir -p $(CHECKS)/flat
	@status=0; for corner in slow fast; do \
	  result=0; $(call flat_timing,$$corner,$(call routed,rob_slice)) > $(CHECKS)/flat/$$corner.txt 2>&1 || result=1; \
	  sed -n '/^flat timing at/,$$p' $(CHECKS)/flat/$$corner.txt; \
	  if [ $$result -ne 0 ]; then grep '^FAIL' $(CHECKS)/flat/$$corner.txt | head -20; status=1; fi; \
	done; exit $$status

# die ports of the routed top against the neighbours' clock. The fast corner
# needs the slow corner's arrivals of the same database.
neighbour_timing = CORNER_NAME=$(1) ODB=$(call routed,rob_top)/6_final.odb \
  SPEF=$(call routed,rob_top)/6_final_$(1).spef VIEWS=$(BUILD_DIR)/views ARRIVALS=$(2) \
  laypnr -threads 4 -exit $(CHECKS_ROOT)/flow/check_neighbour_timing.tcl

check-neighbour:
	@mkdir -p $(CHECKS)/neighbour
	@rm -f $(CHECKS)/neighbour/arrivals.txt
	@status=0; for corner in slow fast; do \
	  $(call neighbour_timing,$$corner,$(CHECKS)/neighbour/arrivals.txt) > $(CHECKS)/neighbour/$$corner.txt 2>&1 || status=1; \
	  grep -E '^(own insertion|fast-to-slow|neighbour|FAIL|PASS)' $(CHECKS)/neighbour/$$corner.txt || tail -3 $(CHECKS)/neighbour/$$corner.txt; \
	done; exit $$status

# every check on its bad case must fail with its own message
SELFTEST := $(CHECKS)/selftest
CASES := $(CHECKS_ROOT)/tests/cases
expect_fail = if ( $(2) ) > $(SELFTEST)/$(1).log 2>&1; then \
    echo "FAIL selftest $(1): the check passed its bad case"; failures=$$((failures + 1)); \
  elif grep -q -- $(3) $(SELFTEST)/$(1).log; then \
    echo "caught $(1): $$(grep -m1 -- $(3) $(SELFTEST)/$(1).log | cut -c1-100)"; \
  else \
    echo "FAIL selftest $(1): failed without $(3), see $(SELFTEST)/$(1).log"; failures=$$((failures + 1)); \
  fi

# a spare case that must pass and leave out its spares: $(call expect_spares,NAME,COMMAND,COUNT)
expect_spares = if ! ( $(2) ) > $(SELFTEST)/$(1).log 2>&1; then \
    echo "FAIL selftest $(1): the check failed its good case, see $(SELFTEST)/$(1).log"; failures=$$((failures + 1)); \
  elif grep -q -- 'left out $(3) spare' $(SELFTEST)/$(1).log; then \
    echo "passed $(1): $$(grep -m1 -- 'left out $(3) spare' $(SELFTEST)/$(1).log)"; \
  else \
    echo "FAIL selftest $(1): passed without 'left out $(3) spare', see $(SELFTEST)/$(1).log"; failures=$$((failures + 1)); \
  fi

# a bad case must still report the spares beside the fault: $(call left_out,NAME,COUNT)
left_out = if grep -q -- 'left out $(2) spare' $(SELFTEST)/$(1).log; then \
    echo "  $(1): $$(grep -m1 -- 'left out $(2) spare' $(SELFTEST)/$(1).log)"; \
  else \
    echo "FAIL selftest $(1): no line 'left out $(2) spare', see $(SELFTEST)/$(1).log"; failures=$$((failures + 1)); \
  fi

# flat timing of the small spare case: $(call flat_spare,TOP RESULTS)
flat_spare = CORNER_NAME=slow TOP_RESULTS=$(1) SLICE_RESULTS=$(SELFTEST)/flat_spare/slice \
  RELEASE_RESULTS=$(SELFTEST)/flat_spare/release SDC=$(CASES)/flat_spare.sdc \
  laypnr -threads 4 -exit $(CHECKS_ROOT)/flow/flat_timing.tcl

# constraint check of the small spare case: $(call ci_spare,DEF)
ci_spare = LEVEL=rob_case MODE=func SDC=$(CASES)/ci_spare.sdc DEF=$(1) openroad -exit $(CHECKS_ROOT)/flow/ci_checks.tcl

selftest-checks: $(CELL_MODELS)
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@cp -r $(CHECKS_ROOT)/rtl $(SELFTEST)/rtl
	@patch -s -d $(SELFTEST) -p1 < $(CASES)/xprop_unreset_fail_flag.patch
	@mkdir -p $(SELFTEST)/scan_spare $(foreach part,top plain_top slice release,$(SELFTEST)/flat_spare/$(part))
	@for part in top slice release; do \
	  cp $(CASES)/flat_spare_$$part.v $(SELFTEST)/flat_spare/$$part/6_final.v; \
	  cp $(CASES)/flat_spare_$$part.spef $(SELFTEST)/flat_spare/$$part/6_final_slow.spef; \
	done
	@sed 's/spare_g000_/hold_/g' $(CASES)/flat_spare_top.v > $(SELFTEST)/flat_spare/plain_top/6_final.v
	@sed 's/spare_g000_/hold_/g' $(CASES)/flat_spare_top.spef > $(SELFTEST)/flat_spare/plain_top/6_final_slow.spef
	@sed 's/spare_g001_dff/hold_dff/' $(CASES)/scan_spare.v > $(SELFTEST)/scan_plain.v
	@sed 's/spare_g001_/hold_/g' $(CASES)/ci_spare.def > $(SELFTEST)/ci_plain.def
	@failures=0; unrun=; \
	$(call expect_fail,xprop_unreset_fail_flag,$(POPPY_CHECK) $(SELFTEST)/xprop.log xprop rob_xprop_tb \
	  $(call top_files,$(SELFTEST)) $(CHECKS_ROOT)/model/cells/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) \
	  $(XPROP_BENCH) $(CHECKS_ROOT)/tests/xprop/rob_xprop_tb.sv,'u_slice0.bist_fail is'); \
	$(call expect_fail,xprop_missing_netlist,$(POPPY_CHECK) $(SELFTEST)/xprop_missing.log xprop rob_slice_xprop_tb \
	  $(SELFTEST)/missing.v $(XPROP_BENCH) $(CHECKS_ROOT)/tests/xprop/rob_slice_xprop_tb.sv,'no file'); \
	$(call expect_fail,scan_fork,python3 $(CHECKS_ROOT)/scripts/scan_chains.py --top rob_slice \
	  $(addprefix --lef ,$(CELL_LEFS)) $(CASES)/scan_fork.v,'chain 5: forks'); \
	$(call expect_fail,scan_chain_limit,python3 $(CHECKS_ROOT)/scripts/scan_chains.py --top rob_slice --limit 1 \
	  $(addprefix --lef ,$(CELL_LEFS)) $(CASES)/scan_enable_tied_low.v,'over 1'); \
	$(call expect_fail,scan_enable_tied_low,$(call scan_check,rob_slice,$(SELFTEST),$(CASES)/scan_enable_tied_low.v),'chain 5 gives'); \
	$(call expect_fail,scan_no_table,$(POPPY_CHECK) $(SELFTEST)/no_table.log "scan shift" rob_slice_scan_tb \
	  $(CHECKS_ROOT)/rtl/rob_pkg.sv $(CELL_MODELS) $(CASES)/scan_enable_tied_low.v $(SCAN_BENCH) \
	  $(CHECKS_ROOT)/tests/scan/rob_slice_scan_tb.sv +chains=$(SELFTEST)/missing.chains,'cannot open'); \
	$(call expect_fail,scan_spare_plain,python3 $(CHECKS_ROOT)/scripts/scan_chains.py --top rob_slice \
	  $(addprefix --lef ,$(CELL_LEFS)) $(SELFTEST)/scan_plain.v,'1 flops or latches have no scan input. such as hold_dff'); \
	$(call left_out,scan_spare_plain,1); \
	$(call expect_spares,scan_spare,$(call scan_check,rob_slice,$(SELFTEST)/scan_spare,$(CASES)/scan_spare.v),2); \
	$(call expect_fail,slvt_over_limit,python3 $(CHECKS_ROOT)/scripts/slvt_share.py \
	  rob_slice=$(CASES)/slvt_over_limit.def,'42.9%'); \
	$(call expect_fail,slvt_spare,python3 $(CHECKS_ROOT)/scripts/slvt_share.py rob_slice=$(CASES)/slvt_spare.def,'42.9%'); \
	$(call left_out,slvt_spare,12); \
	$(call expect_fail,flat_spare_plain,$(call flat_spare,$(SELFTEST)/flat_spare/plain_top),'no clock arrival at hold_dff/CLK'); \
	$(call left_out,flat_spare_plain,4); \
	$(call expect_spares,flat_spare,$(call flat_spare,$(SELFTEST)/flat_spare/top),5); \
	$(call expect_fail,ci_spare_plain,$(call ci_spare,$(SELFTEST)/ci_plain.def),'1 unclocked register/latch pins. such as hold_dff/CLK'); \
	$(call left_out,ci_spare_plain,1); \
	$(call expect_spares,ci_spare,$(call ci_spare,$(CASES)/ci_spare.def),2); \
	$(call expect_fail,floorplan_spare_plain,LEVEL=rob_slice LEGAL=0 DEF=$(SELFTEST)/ci_plain.def \
	  openroad -exit $(CHECKS_ROOT)/flow/check_floorplan.tcl,'is no scan flop. 2 plain flops in all'); \
	$(call left_out,floorplan_spare_plain,1); \
	$(call expect_fail,slvt_truncated,head -12 $(CASES)/slvt_over_limit.def > $(SELFTEST)/truncated.def && \
	  python3 $(CHECKS_ROOT)/scripts/slvt_share.py rob_slice=$(SELFTEST)/truncated.def,'no complete COMPONENTS'); \
	$(call expect_fail,eqcheck_wrong_gate,$(CHECKS_ROOT)/tools/eqcheck.sh $(SELFTEST)/eqcheck rob_case \
	  $(CASES)/equivalence_wrong_gate.v none $(CASES)/equivalence_case.sv,'NOT-EQUIVALENT'); \
	$(call expect_fail,eqcheck_missing_netlist,$(CHECKS_ROOT)/tools/eqcheck.sh $(SELFTEST)/eqcheck_missing rob_case \
	  $(SELFTEST)/missing.v none $(CASES)/equivalence_case.sv,'no netlist'); \
	mkdir -p $(SELFTEST)/flat_slice && ln -sf $(call routed,rob_slice)/6_final.v $(SELFTEST)/flat_slice/6_final.v; \
	$(call expect_fail,flat_missing_spef,$(call flat_timing,slow,$(SELFTEST)/flat_slice),'cannot read $(SELFTEST)/flat_slice/6_final_slow.spef'); \
	$(call expect_fail,neighbour_missing_database,CORNER_NAME=slow ODB=$(SELFTEST)/missing.odb VIEWS=$(BUILD_DIR)/views \
	  ARRIVALS=$(SELFTEST)/arrivals.txt laypnr -threads 4 -exit $(CHECKS_ROOT)/flow/check_neighbour_timing.tcl,'cannot read $(SELFTEST)/missing.odb'); \
	if ls $(foreach level,rob_top rob_slice rob_release,$(call routed,$(level))/6_final.v $(call routed,$(level))/6_final_slow.spef) \
	  $(call routed,rob_top)/6_final.odb $(call routed,rob_top)/6_final_fast.spef > /dev/null 2>&1; then \
	  $(call expect_fail,flat_insertion_limit,INSERTION_LIMIT=400 $(call flat_timing,slow,$(call routed,rob_slice)),'clk insertion [0-9.]* ps at .*over 400.0 ps'); \
	  $(call expect_fail,flat_skew_limit,SKEW_LIMIT=10 $(call flat_timing,slow,$(call routed,rob_slice)),'clk skew [0-9.]* ps. over 10.0 ps'); \
	  $(call expect_fail,flat_setup_uncertainty,SDC=$(CASES)/flat_setup_uncertainty.sdc $(call flat_timing,slow,$(call routed,rob_slice)),'func setup: worst slack -[0-9]'); \
	  $(call expect_fail,flat_clock_slew,SDC=$(CASES)/flat_clock_slew.sdc $(call flat_timing,slow,$(call routed,rob_slice)),'clock pins over their slew limit'); \
	  $(call expect_fail,neighbour_stale_arrivals,$(call neighbour_timing,fast,$(CASES)/neighbour_stale_arrivals.txt),'was written for another layout'); \
	else \
	  unrun="flat_insertion_limit flat_skew_limit flat_setup_uncertainty flat_clock_slew neighbour_stale_arrivals"; \
	  echo "not run $$unrun: no routed layout in build"; \
	fi; \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest: $$failures checks missed their bad case"; exit 1; fi; \
	if [ -n "$$unrun" ]; then echo "PASS selftest: every case that ran failed, $$(echo $$unrun | wc -w) cases not run"; \
	else echo "PASS selftest: every check failed on its bad case"; fi
