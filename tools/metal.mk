# release 1.3.1: a metal-only ECO on release 1.3's routed release partition
# and top, built from their spare cells (twelve egress credits, ID
# 0x524F4202). The copy takes release 1.1's patches, the grade's and then the
# ECO's own (eco_1_3_1/) by name; its build holds the ECO'd layouts of the
# release partition and the top beside release 1.3's slice, which stands as
# built. Before any edit the rebuilt release 1.3 is compared with the
# manifest declared with it.
METAL_DIR := $(BUILD_DIR)/release_1.3.1
METAL_SRC := $(METAL_DIR)/src
METAL_BUILD := $(METAL_DIR)/build
METAL_PATCHES := eco_1_3_1/rtl.patch eco_1_3_1/tests.patch
METAL_MAKE = $(MAKE) --no-print-directory -C $(METAL_SRC) BUILD_DIR=$(METAL_BUILD)
METAL_THREADS := 8
metal_results = $(METAL_BUILD)/$(1)/orfs/results/asap7/$(1)/base
metal_base = $(GRADE_BUILD)/$(1)/orfs/results/asap7/$(1)/base

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
METAL_CELL_LEFS := $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
METAL_LIBS := $(foreach flavour,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib*)))))
METAL_LEFS_rob_slice := $(METAL_CELL_LEFS)
METAL_LEFS_rob_release := $(METAL_CELL_LEFS)
METAL_LEFS_rob_top := $(METAL_CELL_LEFS) $(METAL_BUILD)/views/rob_slice.lef $(METAL_BUILD)/views/rob_release.lef
METAL_LAYER_rob_slice := M6
METAL_LAYER_rob_release := M6
METAL_LAYER_rob_top := M7
METAL_SCRIPTS := $(FLOW_ROOT)/flow/metal_eco.tcl $(FLOW_ROOT)/flow/metal_final.tcl $(FLOW_ROOT)/scripts/metal_splice.py \
  $(FLOW_ROOT)/flow/report_timing.tcl $(FLOW_ROOT)/flow/stream_gds.py

.PHONY: metal-src metal-base metal-slice metal-rob_release metal-rob_top metal-synth metal

# the copy: the grade's, with the ECO's two patches after the grade's own,
# and release 1.3.1's records (grade_1125/release_1.3.1) over release 1.3's
metal-src:
	@$(MAKE) --no-print-directory grade-src GRADE_DIR=$(METAL_DIR) GRADE_EXTRA_PATCHES="$(METAL_PATCHES)" GRADE_RELEASE=1.3.1

# release 1.3 rebuilt, and its final DEF and GDS of every grade level
# compared with the declared base; nothing is edited unless all equal it
metal-base:
	@$(MAKE) --no-print-directory grade-final
	@$(MAKE) --no-print-directory check-base-1.3
	@$(MAKE) --no-print-directory metal-narrow-pins

# the partition pins that meet their published budgets by under 1 ps in
# release 1.3, listed before any edit: the ECO must leave their wires. The
# run records the die budgets' reference registers of release 1.3, against
# which the ECO'd top is judged (flow/boundary_slack.tcl says why)
.PHONY: metal-narrow-pins
metal-narrow-pins:
	@mkdir -p $(METAL_DIR)
	@rm -f $(METAL_DIR)/pin_references.txt
	@$(GRADE_MAKE) LAYOUT_KEPT=1 PIN_REFERENCE_RECORD=$(METAL_DIR)/pin_references.txt check-pin-budgets \
	  > $(METAL_DIR)/base_pin_budgets.txt 2>&1 || \
	  { tail -20 $(METAL_DIR)/base_pin_budgets.txt; echo "FAIL metal: release 1.3's pin budgets"; exit 1; }
	@python3 $(FLOW_ROOT)/scripts/check_pin_budgets.py --period 888 --shift-period 10000 \
	  --budgets rob_slice=$(GRADE_SRC)/flow/constraints/rob_slice_budgets.tcl \
	  --budgets rob_release=$(GRADE_SRC)/flow/constraints/rob_release_budgets.tcl \
	  $(GRADE_BUILD)/checks/pin-budgets/pins_slow.txt $(GRADE_BUILD)/checks/pin-budgets/pins_fast.txt \
	  --list-below 1 > $(METAL_DIR)/narrow_pins_1.3.txt
	@grep -E "^pins that meet|narrow" $(METAL_DIR)/narrow_pins_1.3.txt
	@[ $$(wc -l < $(METAL_DIR)/pin_references.txt) -eq 12 ] || \
	  { echo "FAIL metal: $(METAL_DIR)/pin_references.txt lacks a corner, mode or clock"; exit 1; }
	@sort -o $(METAL_DIR)/pin_references.txt $(METAL_DIR)/pin_references.txt
	@awk '$$1 == "narrow" {print $$3}' $(METAL_DIR)/narrow_pins_1.3.txt | sort -u > $(METAL_DIR)/narrow_pins.txt
	@[ -s $(METAL_DIR)/narrow_pins.txt ] || { echo "FAIL metal: no narrow pin listed"; exit 1; }
	@$(GRADE_MAKE) LAYOUT_KEPT=1 PIN_REFERENCE_PINNED=$(METAL_DIR)/pin_references.txt \
	  PATH_NET_PINS=$(METAL_DIR)/narrow_pins.txt check-pin-budgets > $(METAL_DIR)/narrow_paths.txt 2>&1 || \
	  { tail -20 $(METAL_DIR)/narrow_paths.txt; echo "FAIL metal: the narrow pins' paths"; exit 1; }
	@sort -u $(GRADE_BUILD)/checks/pin-budgets/path_nets_slow.txt $(GRADE_BUILD)/checks/pin-budgets/path_nets_fast.txt \
	  > $(METAL_DIR)/narrow_nets.txt
	@echo "metal: $$(wc -l < $(METAL_DIR)/narrow_nets.txt) nets on the worst paths through $$(wc -l < $(METAL_DIR)/narrow_pins.txt) narrow pins"

# the slice keeps its cells and spares: its one scan enable on the scan_en
# pin moves to the tree
metal-slice: metal-src metal-base
	@mkdir -p $(METAL_BUILD)/views
	@ln -sfn $(GRADE_BUILD) $(METAL_BUILD)/base
	@if [ -L $(METAL_BUILD)/rob_slice ]; then rm $(METAL_BUILD)/rob_slice; fi
	$(call metal_level,rob_slice)
	@$(STAGE) $(METAL_BUILD)/views/rob_slice.stamp $(METAL_BUILD)/rob_slice/metal.stamp $(FLOW_ROOT)/flow/write_views.tcl -- \
	  sh -c 'for corner in slow typical fast; do \
	    LEVEL=rob_slice CORNER_NAME=$$corner VIEWS=$(METAL_BUILD)/views ODB=$(call metal_results,rob_slice)/6_final.odb \
	    SPEF=$(call metal_results,rob_slice)/6_final.spef \
	    $(LAYPNR) -exit $(METAL_SRC)/flow/write_views.tcl > $(METAL_BUILD)/views/rob_slice_$$corner.log 2>&1 || exit 1; done'
	@python3 $(FLOW_ROOT)/scripts/lef_equal.py $(GRADE_BUILD)/views/rob_slice.lef $(METAL_BUILD)/views/rob_slice.lef

# the ECO of one level on release 1.3's final DEF, in one session after
# another: edits and routing of the joined nets (flow/metal_eco.tcl), each
# spliced into the DEF before it; then the database, netlist and wire check,
# timing and parasitics at each corner, and the GDS. The release's declared
# edits (flow/metal_LEVEL.tcl) run first, as declared; the scan enable
# repair (flow/metal_LEVEL_scan_enable.tcl) runs after them, holds their
# wires and keeps its new wires clear of the narrow pins' paths.
# $(call metal_level,LEVEL)
METAL_SESSIONS_rob_slice := scan_enable
METAL_SESSIONS_rob_release := declared scan_enable
METAL_SESSIONS_rob_top := declared scan_enable
metal_edits = $(FLOW_ROOT)/flow/metal_$(1)$(if $(filter declared,$(2)),,_$(2)).tcl
define metal_level
	@mkdir -p $(call metal_results,$(1)) $(METAL_BUILD)/$(1)/orfs/logs/asap7/$(1)/base
	@$(STAGE) $(METAL_BUILD)/$(1)/metal.stamp $(GRADE_BUILD)/$(1)/final.def \
	  $(foreach session,$(METAL_SESSIONS_$(1)),$(call metal_edits,$(1),$(session))) $(METAL_SCRIPTS) \
	  $(METAL_DIR)/narrow_nets.txt \
	  $(if $(filter rob_top,$(1)),$(METAL_BUILD)/views/rob_slice.lef $(METAL_BUILD)/rob_slice/final.gds $(METAL_BUILD)/views/rob_release.lef $(METAL_BUILD)/rob_release/final.gds) -- \
	  sh -c 'def=$(GRADE_BUILD)/$(1)/final.def; \
	    for session in $(METAL_SESSIONS_$(1)); do \
	      case $$session in \
	        declared) edits=$(FLOW_ROOT)/flow/metal_$(1).tcl; protected= ;; \
	        *) edits=$(FLOW_ROOT)/flow/metal_$(1)_$$session.tcl; protected=PROTECTED=$(METAL_DIR)/narrow_nets.txt ;; \
	      esac; \
	      env LEVEL=$(1) DEF_IN=$$def LEFS="$(METAL_LEFS_$(1))" LIBS="$(METAL_LIBS)" \
	        EDITS=$$edits OUT_DEF=$(METAL_BUILD)/$(1)/metal_routed_$$session.def \
	        NETS_OUT=$(METAL_BUILD)/$(1)/metal_nets_$$session.txt TOP_LAYER=$(METAL_LAYER_$(1)) $$protected \
	        $(LAYPNR) -threads $(METAL_THREADS) -exit $(FLOW_ROOT)/flow/metal_eco.tcl > $(METAL_BUILD)/$(1)/metal_$$session.log 2>&1 || \
	        { tail -20 $(METAL_BUILD)/$(1)/metal_$$session.log; echo "FAIL metal $(1): the $$session session stopped"; exit 1; }; \
	      grep -E "^metal:" $(METAL_BUILD)/$(1)/metal_$$session.log; \
	      python3 $(FLOW_ROOT)/scripts/metal_splice.py --base $$def \
	        --routed $(METAL_BUILD)/$(1)/metal_routed_$$session.def --nets $(METAL_BUILD)/$(1)/metal_nets_$$session.txt \
	        --out $(METAL_BUILD)/$(1)/metal_$$session.def || exit 1; \
	      def=$(METAL_BUILD)/$(1)/metal_$$session.def; \
	    done; \
	    cp $$def $(call metal_results,$(1))/6_final.def && \
	    for session in $(METAL_SESSIONS_$(1)); do cat $(METAL_BUILD)/$(1)/metal_nets_$$session.txt; done | sort -u \
	      > $(METAL_BUILD)/$(1)/metal_nets.txt && \
	    LEFS="$(METAL_LEFS_$(1))" DEF=$(call metal_results,$(1))/6_final.def ODB=$(call metal_results,$(1))/6_final.odb \
	      TOP_LAYER=$(METAL_LAYER_$(1)) $(LAYPNR) -threads 4 -exit $(FLOW_ROOT)/flow/metal_final.tcl > $(METAL_BUILD)/$(1)/metal_final.log 2>&1 || \
	      { tail -20 $(METAL_BUILD)/$(1)/metal_final.log; echo "FAIL metal $(1): the spliced DEF does not read back clean"; exit 1; }; \
	    grep -E "^metal final:|DRT-0199" $(METAL_BUILD)/$(1)/metal_final.log | tail -2; \
	    for corner in slow typical fast; do \
	      LEVEL=$(1) CORNER_NAME=$$corner CLOCKED=1 ROUTED=1 VIEWS=$(METAL_BUILD)/views ODB=$(call metal_results,$(1))/6_final.odb \
	      $(LAYPNR) -exit $(METAL_SRC)/flow/report_timing.tcl > $(METAL_BUILD)/$(1)/final_timing_$$corner.txt 2>&1 || exit 1; \
	      grep -E "^(worst slack|tns)" $(METAL_BUILD)/$(1)/final_timing_$$corner.txt | sed "s/^/metal $(1) $$corner: /"; done && \
	    cp $(call metal_results,$(1))/6_final_slow.spef $(call metal_results,$(1))/6_final.spef && \
	    cp $(call metal_results,$(1))/6_final.def $(METAL_BUILD)/$(1)/final.def && \
	    ln -sfn final.def $(METAL_BUILD)/$(1)/place.def && \
	    ln -sfn $(GRADE_BUILD)/$(1)/spares.def $(METAL_BUILD)/$(1)/spares.def && \
	    ln -sfn 6_final.odb $(call metal_results,$(1))/3_6_place_repair_timing.odb && \
	    { $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(METAL_SRC)/flow/$(1)/config.mk \
	      WORK_HOME=$(METAL_BUILD)/$(1)/orfs OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) VIEWS=$(METAL_BUILD)/views \
	      do-gds > $(METAL_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(METAL_BUILD)/$(1)/gds.log; echo "FAIL metal $(1): no GDS"; exit 1; }; } && \
	    $(PYTHON_EXE) $(FLOW_ROOT)/flow/stream_gds.py $(call metal_results,$(1))/6_final.gds $(METAL_BUILD)/$(1)/final.gds'
endef

metal-rob_release: metal-slice
	$(call metal_level,rob_release)
	@$(STAGE) $(METAL_BUILD)/views/rob_release.stamp $(METAL_BUILD)/rob_release/metal.stamp $(FLOW_ROOT)/flow/write_views.tcl -- \
	  sh -c 'for corner in slow typical fast; do \
	    LEVEL=rob_release CORNER_NAME=$$corner VIEWS=$(METAL_BUILD)/views ODB=$(call metal_results,rob_release)/6_final.odb \
	    SPEF=$(call metal_results,rob_release)/6_final.spef \
	    $(LAYPNR) -exit $(METAL_SRC)/flow/write_views.tcl > $(METAL_BUILD)/views/rob_release_$$corner.log 2>&1 || exit 1; done'
	@python3 $(FLOW_ROOT)/scripts/lef_equal.py $(GRADE_BUILD)/views/rob_release.lef $(METAL_BUILD)/views/rob_release.lef

metal-rob_top: metal-rob_release
	$(call metal_level,rob_top)

# the patched RTL synthesized, as the reference of the equivalence checks
metal-synth: metal-src
	@$(METAL_MAKE) $(ECO_LAYOUT_KEEP) synth-rob_slice synth-rob_release synth-rob_top

metal: metal-rob_top metal-synth

# sign-off of release 1.3.1 from the patched copy: the slice on release 1.3's
# layout, run again because it compiles the changed package; the release
# partition and the top in their metal configurations; then the project's
# own checks on the ECO'd unit, the equivalence runs and the mask list
METAL_SIGNOFF := rob_slice_metal rob_release_metal rob_top_metal
METAL_CHECKS := $(filter-out handoff,$(GRADE_CHECKS)) check-metal-equivalence check-metal-layers handoff

.PHONY: signoff-1.3.1 check-metal-equivalence check-metal-layers
signoff-1.3.1: metal
	@status=0; \
	for config in $(METAL_SIGNOFF); do \
	  echo "=== $$config $$(date -u +%FT%TZ)"; \
	  (cd $(METAL_SRC) && signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$config) || status=1; \
	done; \
	for check in $(METAL_CHECKS); do \
	  echo "=== $$check $$(date -u +%FT%TZ)"; \
	  case $$check in \
	    check-metal-*) $(MAKE) --no-print-directory $$check || { status=1; echo "FAIL $$check"; } ;; \
	    *) $(METAL_MAKE) LAYOUT_KEPT=1 HANDOFF_LIMITS=_1125 PIN_REFERENCE_PINNED=$(METAL_DIR)/pin_references.txt \
	      $$check SCAN_STAGE=final SLVT_STAGE=final XPROP_STAGE=final || { status=1; echo "FAIL $$check"; } ;; \
	  esac; \
	done; \
	echo "=== end $$(date -u +%FT%TZ)"; \
	exit $$status

# the ECO'd netlists against the patched RTL, scan and test mode held off;
# the top keeps its partitions as boxes. A register whose reset value the ECO
# changed keeps its layout name, whose synthesis suffix names the old value;
# the copy given to the equivalence tool carries the reference's name
# (scripts/register_names.py lists each)
check-metal-equivalence:
	@mkdir -p $(METAL_DIR)/eqcheck_in
	@for level in rob_release rob_top; do \
	  python3 $(FLOW_ROOT)/scripts/register_names.py --reference $(METAL_BUILD)/$$level/synth/$$level.v \
	    --netlist $(METAL_BUILD)/$$level/orfs/results/asap7/$$level/base/6_final.v --out $(METAL_DIR)/eqcheck_in/$$level.v || exit 1; \
	done
	@$(FLOW_ROOT)/tools/eqcheck.sh $(METAL_DIR)/eqcheck/rob_release rob_release $(METAL_DIR)/eqcheck_in/rob_release.v \
	  $(METAL_BUILD)/rob_release/synth/stages $(call level_files,$(METAL_SRC),$(METAL_SRC)/designs/rob_release.json)
	@CLOCKS="clk reg_clk" BLACKBOX="rob_slice rob_release" HELD=test_mode \
	  $(FLOW_ROOT)/tools/eqcheck.sh $(METAL_DIR)/eqcheck/rob_top rob_top $(METAL_DIR)/eqcheck_in/rob_top.v \
	  $(METAL_BUILD)/rob_top/synth/stages $(call level_files,$(METAL_SRC),$(METAL_SRC)/design.json)

# the masks: every GDS layer of the merged unit that differs between release
# 1.3 and 1.3.1, none of them below the first routing via
check-metal-layers:
	@$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_layers.py --before $(GRADE_BUILD)/rob_top/final.gds \
	  --after $(METAL_BUILD)/rob_top/final.gds --lyp $(ASAP7_DIR)/KLayout/asap7.lyp --first-via V1 \
	  --report $(METAL_DIR)/layers.txt

# the ECO's own checks on their bad cases (tests/cases/metal_cases.py): the
# splice, the mask list, the LEF compare, the register names for the
# equivalence run and the spare check's list of used spares
SELFTESTS += selftest-metal
.PHONY: selftest-metal
selftest-metal: SELFTEST := $(CHECKS)/selftest-metal
selftest-metal:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@$(PYTHON_EXE) $(FLOW_ROOT)/tests/cases/metal_cases.py $(SELFTEST)/cases
	@printf 'cell u_functional INVx1_ASAP7_75t_R\n' > $(SELFTEST)/used_functional.txt
	@failures=0; cases=$(SELFTEST)/cases; \
	$(call expect_fail,splice_moved_cell,python3 $(FLOW_ROOT)/scripts/metal_splice.py --base $$cases/base.def --routed $$cases/routed_moved.def --nets $$cases/nets.txt --out $(SELFTEST)/out.def,'the COMPONENTS section differs'); \
	$(call expect_fail,splice_held_changed,python3 $(FLOW_ROOT)/scripts/metal_splice.py --base $$cases/base.def --routed $$cases/routed_held_changed.def --nets $$cases/nets.txt --out $(SELFTEST)/out.def,'held net n1 changed its connections'); \
	$(call expect_fail,splice_unlisted,python3 $(FLOW_ROOT)/scripts/metal_splice.py --base $$cases/base.def --routed $$cases/routed.def --nets $$cases/nets_short.txt --out $(SELFTEST)/out.def,'net in was routed but is not on the list'); \
	$(call expect_fail,layers_m1,$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_layers.py --before $$cases/before.gds --after $$cases/after_m1.gds --lyp $(ASAP7_DIR)/KLayout/asap7.lyp --first-via V1 --report $(SELFTEST)/layers.txt,'layers below V1 differ: M1'); \
	$(call expect_fail,layers_none,$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_layers.py --before $$cases/before.gds --after $$cases/before.gds --lyp $(ASAP7_DIR)/KLayout/asap7.lyp --first-via V1 --report $(SELFTEST)/layers.txt,'no layer differs'); \
	$(call expect_fail,lef_moved,python3 $(FLOW_ROOT)/scripts/lef_equal.py $$cases/case.lef $$cases/case_moved.lef,'PIN blocks differ'); \
	$(call expect_fail,register_names_none,python3 $(FLOW_ROOT)/scripts/register_names.py --reference $$cases/base.def --netlist $$cases/base.def --out $(SELFTEST)/renamed.v,'no register with a synthesis suffix'); \
	$(call expect_fail,spares_used_functional,$(call spares_check,rob_case,$(CASES)/spares_good.def,$(CASES)/spares_routed.def) --used $(SELFTEST)/used_functional.txt,'u_functional. listed as used by the ECO. is no spare'); \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest-metal: $$failures cases went wrong"; exit 1; fi; \
	python3 $(FLOW_ROOT)/scripts/metal_splice.py --base $$cases/base.def --routed $$cases/routed.def --nets $$cases/nets.txt --out $(SELFTEST)/out.def > $(SELFTEST)/good.log 2>&1 && \
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_layers.py --before $$cases/before.gds --after $$cases/after_m2.gds --lyp $(ASAP7_DIR)/KLayout/asap7.lyp --first-via V1 --report $(SELFTEST)/layers.txt >> $(SELFTEST)/good.log 2>&1 && \
	python3 $(FLOW_ROOT)/scripts/lef_equal.py $$cases/case.lef $$cases/case_reordered.lef >> $(SELFTEST)/good.log 2>&1 || \
	  { echo "FAIL selftest-metal: a good case failed, see $(SELFTEST)/good.log"; exit 1; }; \
	echo "PASS selftest-metal: every bad case failed and the good cases passed"
