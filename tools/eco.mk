# release 1.1: the functional ECO on the routed 1.0.1 databases. The patch in
# eco/ is applied to a copy of the checkout, whose build folder holds the
# ECO'd layouts; the slices stand as built.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/build
ECO_PATCHES := $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_LEVELS := rob_slice rob_release rob_top
eco_results = $(ECO_BUILD)/$(1)/orfs/results/asap7/$(1)/base
ECO_THREADS ?= 8
ECO_SIGNOFF := rob_slice_eco rob_release_eco rob_top_eco
ECO_SIGNOFF_ALL := $(ECO_SIGNOFF)

# in the copy the layout stages count as done, since its build holds the
# ECO'd results; LAYOUT_KEPT (tools/flow.mk) does the same for synthesis too,
# and for the make calls inside the checks
ECO_LAYOUT_KEEP := $(foreach level,$(LEVELS),$(foreach stage,floorplan global-place place cts global-route route final image,-o $(stage)-$(level))) \
  $(foreach partition,$(PARTITIONS),-o views-$(partition)) -o synth-rob_top-boxes
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD_DIR=$(ECO_BUILD)

ECO_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
  $(ECO_BUILD)/views/rob_slice.lef $(ECO_BUILD)/views/rob_release.lef

.PHONY: eco eco-src eco-synth eco-rob_slice eco-rob_release eco-rob_top eco-views eco-equivalence

# patched copy of the tracked files, with the 1.0.1 build beside it as base
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC) $(ECO_BUILD)/views
	@cd $(FLOW_ROOT) && git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "FAIL eco: $$patch does not apply"; exit 1; }; \
	done
	@ln -sfn $(ECO_BUILD) $(ECO_SRC)/build
	@ln -sfn $(BUILD_DIR) $(ECO_BUILD)/base
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to a copy in $(ECO_SRC)"


# the patched RTL synthesized, as the reference of the equivalence checks
eco-synth: eco-rob_release
	@$(ECO_MAKE) $(ECO_LAYOUT_KEEP) synth-rob_slice synth-rob_release synth-rob_top

# the ECO on a level's routed database: $(call eco_level,LEVEL,TOP LAYER,DATABASE)
define eco_level
	@mkdir -p $(call eco_results,$(1)) $(ECO_BUILD)/$(1)/orfs/logs/asap7/$(1)/base
	@LEVEL=$(1) TOP_LAYER=$(2) $(3) OUT=$(call eco_results,$(1))/6_final.odb VIEWS=$(ECO_BUILD)/views \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit $(FLOW_ROOT)/tools/eco_run.tcl > $(ECO_BUILD)/$(1)/eco.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/$(1)/eco.log; echo "FAIL eco $(1)"; exit 1; }
	@grep -E '^eco:' $(ECO_BUILD)/$(1)/eco.log
	@for corner in slow fast; do \
	  LEVEL=$(1) CORNER_NAME=$$corner CLOCKED=1 ROUTED=1 VIEWS=$(ECO_BUILD)/views ODB=$(call eco_results,$(1))/6_final.odb \
	  $(LAYPNR) -exit $(FLOW_ROOT)/flow/report_timing.tcl > $(ECO_BUILD)/$(1)/final_timing_$$corner.txt 2>&1 || exit 1; \
	  grep -E "^(worst slack|tns)" $(ECO_BUILD)/$(1)/final_timing_$$corner.txt | sed "s/^/eco $(1) $$corner: /"; done
	@cp $(call eco_results,$(1))/6_final_slow.spef $(call eco_results,$(1))/6_final.spef
	@cp $(call eco_results,$(1))/6_final.def $(ECO_BUILD)/$(1)/final.def
	@ln -sfn final.def $(ECO_BUILD)/$(1)/place.def
	@ln -sfn 6_final.odb $(call eco_results,$(1))/3_6_place_repair_timing.odb
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO_SRC)/flow/$(1)/config.mk \
	  WORK_HOME=$(ECO_BUILD)/$(1)/orfs OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) VIEWS=$(ECO_BUILD)/views \
	  do-gds > $(ECO_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/gds.log; echo "FAIL eco $(1): no GDS"; exit 1; }
	@$(PYTHON_EXE) $(FLOW_ROOT)/flow/stream_gds.py $(call eco_results,$(1))/6_final.gds $(ECO_BUILD)/$(1)/final.gds
endef

# the slice keeps its cells: its one scan enable on the scan_en pin moves
# to the tree
eco-rob_slice: eco-src final-rob_slice
	@if [ -L $(ECO_BUILD)/rob_slice ]; then rm $(ECO_BUILD)/rob_slice; fi
	$(call eco_level,rob_slice,M6,ODB=$(call results,rob_slice)/6_final.odb)
	@for corner in slow typical fast; do \
	  LEVEL=rob_slice CORNER_NAME=$$corner VIEWS=$(ECO_BUILD)/views ODB=$(call eco_results,rob_slice)/6_final.odb \
	  SPEF=$(call eco_results,rob_slice)/6_final.spef \
	  $(LAYPNR) -exit $(FLOW_ROOT)/flow/write_views.tcl > $(ECO_BUILD)/views/rob_slice_$$corner.log 2>&1 || exit 1; done

eco-rob_release: eco-rob_slice final-rob_release
	$(call eco_level,rob_release,M6,ODB=$(call results,rob_release)/6_final.odb)
	@for corner in slow typical fast; do \
	  LEVEL=rob_release CORNER_NAME=$$corner VIEWS=$(ECO_BUILD)/views ODB=$(call eco_results,rob_release)/6_final.odb \
	  SPEF=$(call eco_results,rob_release)/6_final.spef \
	  $(LAYPNR) -exit $(FLOW_ROOT)/flow/write_views.tcl > $(ECO_BUILD)/views/rob_release_$$corner.log 2>&1 || exit 1; done

# the top is read from its DEF with the partition's new abstract
eco-rob_top: eco-rob_release final-rob_top
	$(call eco_level,rob_top,M7,DEF=$(BUILD_DIR)/rob_top/final.def LEFS="$(ECO_LEFS)")

eco: eco-rob_top eco-synth

# sign-off of release 1.1 from the patched copy: the slice on its 1.0.1
# layout, run again because its bench is the top's, whose RTL changed; the
# release partition and the top in their ECO configurations; then the
# project's own checks on the ECO'd unit. The floorplan checks read the final
# layouts.
signoff-1.1: final-rob_slice eco
	status=0; \
	for config in $(ECO_SIGNOFF_ALL); do \
	  echo "=== $$config $$(date -u +%FT%TZ)"; \
	  (cd $(ECO_SRC) && signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$config) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check $$(date -u +%FT%TZ)"; \
	  $(ECO_MAKE) LAYOUT_KEPT=1 $$check SCAN_STAGE=final SLVT_STAGE=final XPROP_STAGE=final || { status=1; echo "FAIL $$check"; }; \
	done; \
	echo "=== check-eco-equivalence $$(date -u +%FT%TZ)"; \
	$(MAKE) --no-print-directory check-eco-equivalence || { status=1; echo "FAIL check-eco-equivalence"; }; \
	echo "=== end $$(date -u +%FT%TZ)"; \
	exit $$status

# the ECO'd netlists against the patched RTL, scan held off as in 1.0.1; the
# top keeps its partitions as boxes
.PHONY: check-eco-equivalence
check-eco-equivalence:
	@$(FLOW_ROOT)/tools/eqcheck.sh $(ECO_DIR)/eqcheck/rob_release rob_release $(call eco_results,rob_release)/6_final.v $(ECO_BUILD)/rob_release/synth/stages \
	  $(call level_files,$(ECO_SRC),$(FLOW_ROOT)/designs/rob_release.json)
	@CLOCKS="clk reg_clk" BLACKBOX="rob_slice rob_release" HELD=test_mode \
	  $(FLOW_ROOT)/tools/eqcheck.sh $(ECO_DIR)/eqcheck/rob_top rob_top $(call eco_results,rob_top)/6_final.v $(ECO_BUILD)/rob_top/synth/stages \
	  $(call level_files,$(ECO_SRC),$(FLOW_ROOT)/design.json)

# CI: the patched design's benches beside release 1.0.1's, and the lone
# starved word of the release partition's bench
.PHONY: eco-bench
eco-bench: eco-src
	@status=0; \
	for config in $(ECO_SIGNOFF); do \
	  (cd $(ECO_SRC) && signoff run signoff/$$config.toml -j 4 --only design,bench --out build/signoff/bench-$$config) || status=1; \
	done; \
	$(ECO_MAKE) LAYOUT_KEPT=1 check-write-back || status=1; \
	exit $$status

# release 1.1's hand-off views, from the ECO'd layouts, in build/eco/build/handoff
.PHONY: eco-handoff
eco-handoff: eco
	@$(ECO_MAKE) LAYOUT_KEPT=1 handoff
