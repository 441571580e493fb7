FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(FLOW_ROOT)/build
NUM_CORES := 4
STAGE := $(FLOW_ROOT)/flow/stage.sh
LAYPNR := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)
PYTHON_EXE ?= python3
RTL := $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))

# a partition's synthesis is keyed on its own modules only, so top changes
# leave its layout standing
RTL_rob_slice := $(addprefix $(FLOW_ROOT)/rtl/,rob_pkg.sv rob_slice.sv rob_slice_arrival.sv \
  rob_slot_state.sv rob_slice_read.sv rob_desc_bank.sv rob_sram_128x64.sv rob_clock_gate.sv)
RTL_rob_release := $(addprefix $(FLOW_ROOT)/rtl/,rob_pkg.sv rob_release.sv rob_arbiter.sv \
  rob_staging.sv rob_credit.sv rob_counters.sv rob_counter_pipe.sv rob_release_bank.sv \
  rob_sram_128x64.sv rob_sram_64x64.sv rob_clock_gate.sv)
RTL_rob_top := $(RTL)

# the platform's list, plus DFFHQx4, which has no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LEVELS := rob_slice rob_release rob_top
PARTITIONS := rob_slice rob_release

# pictures at about 4.5 pixels a micron show the cells of a partition
IMAGE_WIDTH_rob_slice := 600
IMAGE_WIDTH_rob_release := 280
IMAGE_WIDTH_rob_top := 800

# ORFS on one level: $(call orfs,LEVEL). Synthesis is done before, so the
# flow's own synthesis files are made to look current.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc
results = $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base

# DEF beside a database: $(call def,ODB,DEF)
def = ODB=$(1) DEF=$(2) $(LAYPNR) -exit $(FLOW_ROOT)/flow/write_def.tcl > $(2).log 2>&1

# timing of a stage at the slow and fast corners:
# $(call report,LEVEL,ODB NAME,STAGE,CLOCKED,ROUTED)
report = for corner in slow fast; do \
  LEVEL=$(1) CORNER_NAME=$$$$corner CLOCKED=$(4) ROUTED=$(5) VIEWS=$(BUILD_DIR)/views \
  ODB=$(call results,$(1))/$(2).odb $(LAYPNR) -exit $(FLOW_ROOT)/flow/report_timing.tcl \
  > $(BUILD_DIR)/$(1)/$(3)_timing_$$$$corner.txt 2>&1 || exit 1; \
  grep -E "^(worst slack|tns|insertion)" $(BUILD_DIR)/$(1)/$(3)_timing_$$$$corner.txt | sed "s/^/$(3) $$$$corner: /"; done

# settings and hooks of the stages after placement
LATE_HOOKS := $(FLOW_ROOT)/flow/cts_repair.tcl $(FLOW_ROOT)/flow/clock_latency.tcl $(FLOW_ROOT)/flow/route_repair.tcl $(FLOW_ROOT)/flow/set_rc.tcl $(FLOW_ROOT)/flow/report_timing.tcl

# spare groups, planned on the globally placed level and placed fixed, so
# that no later stage moves or sizes them
SPARE_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
define spare_rules
.PHONY: spares-$(1)
spares-$(1): global-place-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/spares.stamp $(BUILD_DIR)/$(1)/global_place.stamp $(FLOW_ROOT)/flow/spares.tcl $(FLOW_ROOT)/scripts/spare_plan.py -- \
	  sh -c 'python3 $(FLOW_ROOT)/scripts/spare_plan.py --def $(BUILD_DIR)/$(1)/global_place.def \
	      $(addprefix --lef ,$(SPARE_LEFS) $(if $(filter rob_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD_DIR)/views/$(p).lef))) \
	      --first-reach $(SPARE_FIRST_REACH) --second-reach $(SPARE_SECOND_REACH) --pitch $(SPARE_PITCH) --margin $(SPARE_MARGIN) \
	      --plan $(BUILD_DIR)/$(1)/spares.plan > $(BUILD_DIR)/$(1)/spares.log 2>&1 && \
	    ODB_IN=$(BUILD_DIR)/$(1)/global_place.odb ODB_OUT=$(call results,$(1))/3_3_place_gp.odb SPARE_PLAN=$(BUILD_DIR)/$(1)/spares.plan \
	      $(LAYPNR) -exit $(FLOW_ROOT)/flow/spares.tcl >> $(BUILD_DIR)/$(1)/spares.log 2>&1 && \
	    $(call def,$(call results,$(1))/3_3_place_gp.odb,$(BUILD_DIR)/$(1)/spares.def) || \
	    { tail -20 $(BUILD_DIR)/$(1)/spares.log; exit 1; }; grep "^spares:" $(BUILD_DIR)/$(1)/spares.log'
endef

define level_rules
$(1)_LATE_INPUTS := $(FLOW_ROOT)/flow/$(1)/config.mk $(FLOW_ROOT)/flow/settings.mk $(LATE_HOOKS) \
  $(if $(filter rob_top,$(1)),$(FLOW_ROOT)/flow/neighbour_hold.tcl)

# synthesis
$(1)_CONSTRAINTS := $(FLOW_ROOT)/flow/constraints/$(1).sdc $(wildcard $(FLOW_ROOT)/flow/constraints/$(1)_layout_budgets.tcl)
$(1)_SYNTH_INPUTS := $(RTL_$(1)) $$($(1)_CONSTRAINTS) $(FLOW_ROOT)/tools/synth.tcl \
  $(if $(filter rob_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD_DIR)/views/$(p)_slow.lib))

.PHONY: synth-$(1)
synth-$(1): $(if $(filter rob_top,$(1)),$(foreach p,$(PARTITIONS),views-$(p)))
	@$(STAGE) $(BUILD_DIR)/$(1)/synth.stamp $$($(1)_SYNTH_INPUTS) -- \
	  sh -c 'mkdir -p $(BUILD_DIR)/$(1)/synth && gatesyn $(FLOW_ROOT)/tools/synth.tcl $(1) $(BUILD_DIR)/$(1)/synth $(if $(filter rob_top,$(1)),$(BUILD_DIR)/views) > $(BUILD_DIR)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/synth/synth.log; exit 1; }; grep -E "FLOW-040" $(BUILD_DIR)/$(1)/synth/synth.log || true'

# floorplan: macros, pins, taps, grid and the scan flop swap. It is keyed on
# the netlist's content, so an RTL edit that leaves the netlist as it was
# (an assertion, a comment) leaves the layout standing.
$(1)_FLOORPLAN_INPUTS := $(BUILD_DIR)/$(1)/synth/$(1).v $(wildcard $(FLOW_ROOT)/flow/$(1)/*) $(FLOW_ROOT)/flow/settings.mk \
  $(if $(filter rob_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD_DIR)/views/$(p).stamp)) \
  $$($(1)_CONSTRAINTS) $(FLOW_ROOT)/flow/scan_swap.tcl $(FLOW_ROOT)/flow/dont_use.tcl \
  $(FLOW_ROOT)/flow/macro_tracks.tcl $(FLOW_ROOT)/flow/tie_ports.tcl \
  $(FLOW_ROOT)/flow/$(if $(filter rob_top,$(1)),pdn_top.tcl,pdn_partition.tcl)

.PHONY: floorplan-$(1)
floorplan-$(1): synth-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/floorplan.stamp $$($(1)_FLOORPLAN_INPUTS) -- \
	  sh -c 'mkdir -p $(call results,$(1)) && \
	    touch $(call results,$(1))/clock_period.txt && \
	    touch $(call results,$(1))/1_1_yosys_canonicalize.rtlil && \
	    cp $(BUILD_DIR)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v && \
	    cp $(FLOW_ROOT)/flow/constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc && \
	    { $(call orfs,$(1)) do-1_synth do-floorplan > $(BUILD_DIR)/$(1)/floorplan.log 2>&1 || \
	      { tail -30 $(BUILD_DIR)/$(1)/floorplan.log; exit 1; }; } && \
	    $(call def,$(call results,$(1))/2_floorplan.odb,$(BUILD_DIR)/$(1)/floorplan.def)'

# first placement: stitch, pins and timing-driven global placement. With
# spares, the placed database is kept apart, since the spare stage writes
# its own in the flow's place.
.PHONY: global-place-$(1)
global-place-$(1): floorplan-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/global_place.stamp $(BUILD_DIR)/$(1)/floorplan.stamp $(FLOW_ROOT)/flow/scan_stitch.tcl -- \
	  sh -c '{ $(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(BUILD_DIR)/$(1)/global_place.log 2>&1 || \
	      { tail -30 $(BUILD_DIR)/$(1)/global_place.log; exit 1; }; } && \
	    $(call def,$(call results,$(1))/3_3_place_gp.odb,$(BUILD_DIR)/$(1)/global_place.def)$(if $(filter 1,$(SPARES)), && \
	    cp $(call results,$(1))/3_3_place_gp.odb $(BUILD_DIR)/$(1)/global_place.odb)'

$(if $(filter 1,$(SPARES)),$(call spare_rules,$(1)))

# repair, detailed placement and timing repair
.PHONY: place-$(1)
place-$(1): $(if $(filter 1,$(SPARES)),spares-$(1),global-place-$(1))
	@$(STAGE) $(BUILD_DIR)/$(1)/place.stamp $(BUILD_DIR)/$(1)/$(if $(filter 1,$(SPARES)),spares,global_place).stamp -- \
	  sh -c '{ $(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing > $(BUILD_DIR)/$(1)/place.log 2>&1 || \
	      { tail -30 $(BUILD_DIR)/$(1)/place.log; exit 1; }; } && \
	    $(call def,$(call results,$(1))/3_6_place_repair_timing.odb,$(BUILD_DIR)/$(1)/place.def)'

# clock tree, then timing repair with the port budgets read against it
.PHONY: cts-$(1)
cts-$(1): place-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/cts.stamp $(BUILD_DIR)/$(1)/place.stamp $$($(1)_LATE_INPUTS) -- \
	  sh -c '{ $(call orfs,$(1)) do-cts > $(BUILD_DIR)/$(1)/cts.log 2>&1 || \
	      { tail -30 $(BUILD_DIR)/$(1)/cts.log; exit 1; }; } && \
	    $(call def,$(call results,$(1))/4_cts.odb,$(BUILD_DIR)/$(1)/cts.def) && \
	    $(call report,$(1),4_cts,cts,1,0)'

# global route with repair on its parasitics
.PHONY: global-route-$(1)
global-route-$(1): cts-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/global_route.stamp $(BUILD_DIR)/$(1)/cts.stamp $$($(1)_LATE_INPUTS) -- \
	  sh -c '{ $(call orfs,$(1)) do-5_1_grt > $(BUILD_DIR)/$(1)/global_route.log 2>&1 || \
	      { tail -30 $(BUILD_DIR)/$(1)/global_route.log; exit 1; }; } && \
	    $(call def,$(call results,$(1))/5_1_grt.odb,$(BUILD_DIR)/$(1)/global_route.def) && \
	    $(call report,$(1),5_1_grt,global_route,1,0)'

# detailed route, antenna repair and filler cells
.PHONY: route-$(1)
route-$(1): global-route-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/route.stamp $(BUILD_DIR)/$(1)/global_route.stamp $$($(1)_LATE_INPUTS) -- \
	  sh -c '{ $(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD_DIR)/$(1)/route.log 2>&1 || \
	      { tail -30 $(BUILD_DIR)/$(1)/route.log; exit 1; }; } && \
	    $(call def,$(call results,$(1))/5_route.odb,$(BUILD_DIR)/$(1)/route.def) && \
	    $(call report,$(1),5_route,route,1,1)'

# metal fill, final database, DEF and GDS
.PHONY: final-$(1)
final-$(1): route-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/final.stamp $(BUILD_DIR)/$(1)/route.stamp $$($(1)_LATE_INPUTS) $(FLOW_ROOT)/flow/stream_gds.py \
	  $(if $(filter rob_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/final.stamp)) -- \
	  sh -c '{ $(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(BUILD_DIR)/$(1)/final.log 2>&1 || \
	      { tail -30 $(BUILD_DIR)/$(1)/final.log; exit 1; }; } && \
	    cp $(call results,$(1))/6_final.def $(BUILD_DIR)/$(1)/final.def && \
	    $(PYTHON_EXE) $(FLOW_ROOT)/flow/stream_gds.py $(call results,$(1))/6_final.gds $(BUILD_DIR)/$(1)/final.gds && \
	    $(call report,$(1),6_final,final,1,1)'

# picture of the routed level
.PHONY: image-$(1)
image-$(1): final-$(1)
	DEF=$(BUILD_DIR)/$(1)/final.def IMAGE=$(FLOW_ROOT)/doc/images/$(1).png IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) \
	  EXTRA_LEFS="$(if $(filter rob_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD_DIR)/views/$(p).lef))" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(FLOW_ROOT)/flow/save_image.tcl > $(BUILD_DIR)/$(1)/image.log 2>&1

endef

define floorplan_check_rules
# floorplan and scan targets, and the placed timing at the slow corner
.PHONY: check-$(1)
check-$(1): place-$(1)
	@$(FLOW_ROOT)/flow/check.sh $(1) $(BUILD_DIR)/$(1)/place.def
	@LEVEL=$(1) CORNER_NAME=slow VIEWS=$(BUILD_DIR)/views ODB=$(call results,$(1))/3_6_place_repair_timing.odb \
	  $(LAYPNR) -exit $(FLOW_ROOT)/flow/report_timing.tcl > $(BUILD_DIR)/$(1)/timing_slow.txt 2>&1
	@grep -E '^(worst slack|tns|setup violations|hold violations)' $(BUILD_DIR)/$(1)/timing_slow.txt

endef

# timing views and abstract of a routed partition, one corner a session
define view_rules
.PHONY: views-$(1)
views-$(1): final-$(1)
	@$(STAGE) $(BUILD_DIR)/views/$(1).stamp $(BUILD_DIR)/$(1)/final.stamp $(FLOW_ROOT)/flow/write_views.tcl -- \
	  sh -c 'mkdir -p $(BUILD_DIR)/views && for corner in slow typical fast; do \
	    LEVEL=$(1) CORNER_NAME=$$$$corner VIEWS=$(BUILD_DIR)/views ODB=$(call results,$(1))/6_final.odb \
	    SPEF=$(call results,$(1))/6_final.spef \
	    $(LAYPNR) -exit $(FLOW_ROOT)/flow/write_views.tcl > $(BUILD_DIR)/views/$(1)_$$$$corner.log 2>&1 || exit 1; done'
endef

# LAYOUT_KEPT=1 takes the layouts and views in BUILD_DIR as they stand, so
# that checks in the ECO's copy, and the make calls they make, run on the
# ECO'd layouts without a rebuild
ifeq ($(LAYOUT_KEPT),1)
KEPT_STAGES := synth floorplan global-place place cts global-route route final image
.PHONY: $(foreach level,$(LEVELS),$(addsuffix -$(level),$(KEPT_STAGES))) $(addprefix views-,$(PARTITIONS))
$(foreach level,$(LEVELS),$(addsuffix -$(level),$(KEPT_STAGES))) $(addprefix views-,$(PARTITIONS)):
	@true
else
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))
endif
$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rules,$(level))))

# CI: the slice through global placement, held to its constraints in every
# timed mode, its macros, supplies, floorplan and scan targets
CI_MODES := merged func mbist
.PHONY: ci-flow
ci-flow: global-place-rob_slice
	@mkdir -p $(BUILD_DIR)/rob_slice/ci
	@for mode in $(CI_MODES); do \
	  status=0; LEVEL=rob_slice MODE=$$mode DEF=$(BUILD_DIR)/rob_slice/global_place.def \
	    $(OPENROAD) -exit $(FLOW_ROOT)/flow/ci_checks.tcl > $(BUILD_DIR)/rob_slice/ci/$$mode.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|rob_slice)' $(BUILD_DIR)/rob_slice/ci/$$mode.log || true; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@status=0; LEVEL=rob_slice GRID=1 DEF=$(BUILD_DIR)/rob_slice/floorplan.def \
	  $(OPENROAD) -exit $(FLOW_ROOT)/flow/ci_checks.tcl > $(BUILD_DIR)/rob_slice/ci/grid.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|rob_slice)' $(BUILD_DIR)/rob_slice/ci/grid.log || true; exit $$status
	@$(FLOW_ROOT)/flow/check.sh rob_slice $(BUILD_DIR)/rob_slice/global_place.def 0

# the top with its partitions as bare black boxes, for CI's early constraint
# check, which then needs no routed partition
.PHONY: synth-rob_top-boxes
synth-rob_top-boxes:
	@$(STAGE) $(BUILD_DIR)/rob_top/synth_boxes.stamp $(RTL_rob_top) $(FLOW_ROOT)/flow/constraints/rob_top.sdc $(FLOW_ROOT)/tools/synth.tcl -- \
	  sh -c 'mkdir -p $(BUILD_DIR)/rob_top/synth_boxes && gatesyn $(FLOW_ROOT)/tools/synth.tcl rob_top $(BUILD_DIR)/rob_top/synth_boxes > $(BUILD_DIR)/rob_top/synth_boxes/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/rob_top/synth_boxes/synth.log; exit 1; }'
