# the 1.125 GHz speed grade: release 1.1's function, built whole from
# synthesis at a 0.888 ns core period in a copy of its own. The copy takes
# both release 1.1 patches, then the grade's own RTL and test patches by
# name, and grade_1125/flow over flow/, so every stage and check runs there
# unchanged. A test patch may add lines only. A later release's own patches
# (GRADE_EXTRA_PATCHES, tools/metal.mk) come last.
GRADE_DIR := $(BUILD_DIR)/grade_1125
GRADE_SRC := $(GRADE_DIR)/src
GRADE_BUILD := $(GRADE_DIR)/build
GRADE_PATCHES := eco/credit_overrun_rtl.patch eco/credit_overrun_tests.patch
GRADE_OWN_PATCHES :=
GRADE_TEST_PATCHES := counter_pipes.patch loss_priority.patch
GRADE_LEVELS := rob_slice rob_release rob_top
GRADE_SIGNOFF := $(addsuffix _1125,$(GRADE_LEVELS))
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_SRC) BUILD_DIR=$(GRADE_BUILD)

# the project's own checks on the grade's routed levels; the proofs and the
# release partition's write-back run judge the RTL, which is release 1.1's
GRADE_CHECKS := check-rob_slice check-rob_release check-rob_top check-scan check-slvt check-xprop \
  check-flat check-neighbour check-clock-slew check-die-pins check-pin-budgets check-march-flat check-testlogic \
  $(if $(filter 1.2,$(GRADE_RELEASE)),,check-spares) handoff

.PHONY: grade-src grade-synth grade-place grade-final signoff-1125 handoff-1125 early-1125

# the copy is put together beside the old one and then brought over, so a
# file that did not change keeps its place for a run that is reading it
GRADE_NEXT := $(GRADE_DIR)/next
grade-src:
	@rm -rf $(GRADE_NEXT)
	@mkdir -p $(GRADE_NEXT) $(GRADE_SRC) $(GRADE_BUILD)
	@cd $(FLOW_ROOT) && git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(GRADE_NEXT)
	@for patch in $(addprefix grade_1125/tests/,$(GRADE_TEST_PATCHES)); do \
	  [ -f $(FLOW_ROOT)/$$patch ] || { echo "FAIL grade: $$patch is missing"; exit 1; }; \
	  if grep -n '^-' $(FLOW_ROOT)/$$patch | grep -v '^[0-9]*:--- '; then \
	    echo "FAIL grade: $$patch removes the lines above, and a test patch may only add"; exit 1; \
	  fi; \
	done
	@for patch in $(GRADE_PATCHES) $(addprefix grade_1125/patches/,$(GRADE_OWN_PATCHES)) \
	  $(addprefix grade_1125/tests/,$(GRADE_TEST_PATCHES)) $(GRADE_EXTRA_PATCHES); do \
	  patch -d $(GRADE_NEXT) -p1 --no-backup-if-mismatch --quiet < $(FLOW_ROOT)/$$patch || { echo "FAIL grade: $$patch does not apply"; exit 1; }; \
	done
	@cp -r $(GRADE_NEXT)/grade_1125/flow/. $(GRADE_NEXT)/flow/
	@$(if $(GRADE_RELEASE),cp -r $(GRADE_NEXT)/grade_1125/release_$(GRADE_RELEASE)/. $(GRADE_NEXT)/)
	@cp $(GRADE_NEXT)/designs/rob_top_1125.json $(GRADE_NEXT)/design.json
	@cp $(GRADE_NEXT)/designs/rob_slice_1125.json $(GRADE_NEXT)/designs/rob_slice.json
	@cp $(GRADE_NEXT)/designs/rob_release_1125.json $(GRADE_NEXT)/designs/rob_release.json
	@rsync -rlc --delete --exclude /build $(GRADE_NEXT)/ $(GRADE_SRC)/
	@rm -rf $(GRADE_NEXT)
	@ln -sfn $(GRADE_BUILD) $(GRADE_SRC)/build
	@echo "grade 1125: $(words $(GRADE_PATCHES) $(GRADE_OWN_PATCHES) $(GRADE_TEST_PATCHES) $(GRADE_EXTRA_PATCHES)) patches applied to a copy in $(GRADE_SRC)"

grade-synth: grade-src
	@$(GRADE_MAKE) synth-rob_slice synth-rob_release

# the two partitions side by side, each make with its own job server, since
# the flow's stages of one level must run in order: $(call grade_partitions,STAGE)
grade_partitions = $(GRADE_MAKE) $(1)-rob_slice > $(GRADE_DIR)/$(1)-rob_slice.out 2>&1 & slice=$$!; \
  $(GRADE_MAKE) $(1)-rob_release > $(GRADE_DIR)/$(1)-rob_release.out 2>&1 & release=$$!; \
  status=0; wait $$slice || status=1; wait $$release || status=1; \
  cat $(GRADE_DIR)/$(1)-rob_slice.out $(GRADE_DIR)/$(1)-rob_release.out; exit $$status

# both partitions through global placement, for judging a change
grade-place: grade-src
	@$(call grade_partitions,global-place)

grade-final: grade-src
	@$(call grade_partitions,final)
	@$(GRADE_MAKE) final-rob_top image-rob_top image-rob_slice image-rob_release

# the lock is judged in the checkout, since the copy has no locked files
# beside it; then the three grade levels from the copy and the own checks on
# its routed layouts
signoff-1125:
	@echo "=== lock $$(date -u +%FT%TZ)"
	@signoff lock
	@$(MAKE) --no-print-directory grade-final
	@status=0; \
	for config in $(GRADE_SIGNOFF); do \
	  echo "=== $$config $$(date -u +%FT%TZ)"; \
	  (cd $(GRADE_SRC) && signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$config) || status=1; \
	done; \
	for check in $(GRADE_CHECKS); do \
	  echo "=== $$check $$(date -u +%FT%TZ)"; \
	  $(GRADE_MAKE) LAYOUT_KEPT=1 HANDOFF_LIMITS=_1125 $$check SCAN_STAGE=final SLVT_STAGE=final XPROP_STAGE=final || { status=1; echo "FAIL $$check"; }; \
	done; \
	echo "=== end $$(date -u +%FT%TZ)"; \
	exit $$status

handoff-1125: grade-final
	@$(GRADE_MAKE) LAYOUT_KEPT=1 HANDOFF_LIMITS=_1125 handoff

# CI: each grade level's constraints on its synthesized netlist; the top with
# its partitions as empty boxes, so that no partition is routed. The grade's
# bench, with its own test, runs beside them.
early-1125: grade-src
	@$(GRADE_MAKE) synth-rob_slice synth-rob_release synth-rob_top-boxes
	@status=0; \
	(cd $(GRADE_SRC) && signoff run signoff/rob_top_1125.toml -j 4 --only design,bench \
	  --out build/signoff/bench-rob_top_1125 > $(GRADE_DIR)/bench-rob_top.out 2>&1) & \
	for level in rob_slice rob_release; do \
	  (cd $(GRADE_SRC) && signoff run signoff/$${level}_1125.toml -j 4 --early build/$$level/synth/$$level.v \
	    --out build/signoff/early-$${level}_1125 > $(GRADE_DIR)/early-$$level.out 2>&1) & \
	done; \
	(cd $(GRADE_SRC) && signoff run signoff/rob_top_1125.toml -j 4 --early build/rob_top/synth_boxes/rob_top.v \
	  --out build/signoff/early-rob_top_1125 > $(GRADE_DIR)/early-rob_top.out 2>&1) & \
	for level in 1 2 3 4; do wait -n || status=1; done; \
	cat $(GRADE_DIR)/early-rob_slice.out $(GRADE_DIR)/early-rob_release.out $(GRADE_DIR)/early-rob_top.out \
	  $(GRADE_DIR)/bench-rob_top.out; \
	exit $$status

# the partitions' published pin budgets from the grade's routed top, timed
# flat in every mode at the slow and fast corners: the layout budgets, widened
# where the top needs more, written into the checkout's constraints and limits
GRADE_BUDGETS := $(GRADE_DIR)/budgets
grade_routed = $(GRADE_BUILD)/$(1)/orfs/results/asap7/$(1)/base

.PHONY: derive-budgets-1125
derive-budgets-1125:
	@mkdir -p $(GRADE_BUDGETS)
	@status=0; for corner in slow fast; do \
	  CORNER_NAME=$$corner MODES="func mbist shift" PIN_TABLE=$(GRADE_BUDGETS)/pins_$$corner.txt \
	    SDC=$(FLOW_ROOT)/grade_1125/flow/constraints/rob_top.sdc TOP_RESULTS=$(call grade_routed,rob_top) \
	    SLICE_RESULTS=$(call grade_routed,rob_slice) RELEASE_RESULTS=$(call grade_routed,rob_release) \
	    laypnr -threads 4 -exit $(FLOW_ROOT)/flow/boundary_slack.tcl > $(GRADE_BUDGETS)/boundary_$$corner.txt 2>&1 & \
	done; for corner in slow fast; do wait -n || status=1; done; \
	grep -h '^FAIL' $(GRADE_BUDGETS)/boundary_*.txt || true; [ $$status -eq 0 ]
	@for level in rob_slice rob_release; do \
	  python3 $(FLOW_ROOT)/scripts/pin_budgets.py --period 888 --level $$level \
	    --widen $(FLOW_ROOT)/grade_1125/flow/constraints/$${level}_layout_budgets.tcl --widen-margin 5 --widen-min-margin 3 \
	    --tcl $(FLOW_ROOT)/grade_1125/flow/constraints/$${level}_budgets.tcl --toml $(FLOW_ROOT)/signoff/$${level}_1125.budgets.toml \
	    $(GRADE_BUDGETS)/pins_slow.txt $(GRADE_BUDGETS)/pins_fast.txt || exit 1; \
	done

# release 1.1, then the grade (release 1.3), then release 1.3.1's metal-only
# ECO on it, each from its own copy
.PHONY: signoff-1.1
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-1125 || status=1; \
	$(MAKE) --no-print-directory signoff-1.3.1 || status=1; \
	exit $$status

# the die pins of the grade's routed top against its pin plan, which is
# release 1.1's; written again from release 1.1's routed top with die-pins-1125
.PHONY: check-die-pins die-pins-1125 selftest-die-pins
check-die-pins:
	@python3 $(FLOW_ROOT)/scripts/die_pin_plan.py check --def $(BUILD_DIR)/rob_top/final.def --plan $(FLOW_ROOT)/flow/rob_top/die_pins.tcl

die-pins-1125:
	@python3 $(FLOW_ROOT)/scripts/die_pin_plan.py write --def $(ECO_BUILD)/rob_top/final.def --plan $(FLOW_ROOT)/grade_1125/flow/rob_top/die_pins.tcl

SELFTESTS += selftest-die-pins
selftest-die-pins: SELFTEST := $(CHECKS)/selftest-die-pins
selftest-die-pins:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@failures=0; \
	$(call expect_fail,die_pins_moved,python3 $(FLOW_ROOT)/scripts/die_pin_plan.py check --def $(CASES)/die_pins_moved.def --plan $(CASES)/die_pins_plan.tcl,'cmp_valid stands on M6 at 0.000 96.320'); \
	$(call expect_fail,die_pins_no_section,python3 $(FLOW_ROOT)/scripts/die_pin_plan.py check --def $(CASES)/die_pins_plan.tcl --plan $(CASES)/die_pins_plan.tcl,'has no UNITS or PINS section'); \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest-die-pins: $$failures cases passed"; exit 1; fi; \
	echo "PASS selftest-die-pins: every bad case failed"

# the published partition budgets against the flat pin table of the grade's
# routed top, in every mode at both corners; run in the grade's copy, whose
# constraints hold the budgets. PIN_REFERENCE_RECORD and PIN_REFERENCE_PINNED
# record or pin the die budgets' reference registers (flow/boundary_slack.tcl);
# PATH_NET_PINS also writes the nets of the worst paths through the pins it
# lists
.PHONY: check-pin-budgets selftest-pin-budgets
PIN_BUDGET_CHECK := $(CHECKS)/pin-budgets
pin_table = CORNER_NAME=$(1) MODES="func mbist shift" PIN_TABLE=$(2)/pins_$(1).txt \
  $(if $(PIN_REFERENCE_RECORD),PIN_REFERENCE_RECORD=$(PIN_REFERENCE_RECORD)) \
  $(if $(PIN_REFERENCE_PINNED),PIN_REFERENCE_PINNED=$(PIN_REFERENCE_PINNED)) \
  $(if $(PATH_NET_PINS),PATH_NET_PINS=$(PATH_NET_PINS) PATH_NETS=$(2)/path_nets_$(1).txt) \
  SDC=$(FLOW_ROOT)/flow/constraints/rob_top.sdc TOP_RESULTS=$(call routed,rob_top) \
  SLICE_RESULTS=$(call routed,rob_slice) RELEASE_RESULTS=$(call routed,rob_release) \
  laypnr -threads 4 -exit $(FLOW_ROOT)/flow/boundary_slack.tcl
check_pin_budgets = python3 $(FLOW_ROOT)/scripts/check_pin_budgets.py --period 888 --shift-period 10000 \
  --budgets rob_slice=$(1)/rob_slice_budgets.tcl --budgets rob_release=$(1)/rob_release_budgets.tcl $(2)

check-pin-budgets:
	@rm -rf $(PIN_BUDGET_CHECK) && mkdir -p $(PIN_BUDGET_CHECK)
	@status=0; for corner in slow fast; do \
	  $(call pin_table,$$corner,$(PIN_BUDGET_CHECK)) > $(PIN_BUDGET_CHECK)/boundary_$$corner.txt 2>&1 & \
	done; for corner in slow fast; do wait -n || { echo "FAIL pin table: the timer stopped with $$?"; status=1; }; done; \
	grep -h '^FAIL' $(PIN_BUDGET_CHECK)/boundary_*.txt || true; [ $$status -eq 0 ]
	@$(call check_pin_budgets,$(FLOW_ROOT)/flow/constraints,$(PIN_BUDGET_CHECK)/pins_slow.txt $(PIN_BUDGET_CHECK)/pins_fast.txt)

SELFTESTS += selftest-pin-budgets
selftest-pin-budgets: SELFTEST := $(CHECKS)/selftest-pin-budgets
selftest-pin-budgets:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@failures=0; \
	$(call expect_fail,pin_budgets_late,python3 $(FLOW_ROOT)/scripts/check_pin_budgets.py --period 888 --shift-period 10000 \
	  --budgets rob_slice=$(CASES)/pin_budgets.tcl $(CASES)/pin_budgets_late.txt,'130.0 ps against the max budget of 100 ps'); \
	$(call expect_fail,pin_budgets_no_shift,python3 $(FLOW_ROOT)/scripts/check_pin_budgets.py --period 888 --shift-period 10000 \
	  --budgets rob_slice=$(CASES)/pin_budgets.tcl $(CASES)/pin_budgets_no_shift.txt,'not every corner and mode'); \
	$(call expect_fail,pin_budgets_garbled,python3 $(FLOW_ROOT)/scripts/check_pin_budgets.py --period 888 --shift-period 10000 \
	  --budgets rob_slice=$(CASES)/pin_budgets_garbled.tcl $(CASES)/pin_budgets_good.txt,'cannot parse'); \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest-pin-budgets: $$failures cases passed"; exit 1; fi; \
	python3 $(FLOW_ROOT)/scripts/check_pin_budgets.py --period 888 --shift-period 10000 \
	  --budgets rob_slice=$(CASES)/pin_budgets.tcl $(CASES)/pin_budgets_good.txt > $(SELFTEST)/good.log 2>&1 || \
	  { echo "FAIL selftest-pin-budgets: the good case failed, see $(SELFTEST)/good.log"; exit 1; }; \
	echo "PASS selftest-pin-budgets: every bad case failed and the good case passed"

# every bench run on each grade level's final netlist from random starts
.PHONY: gatesim-seeds-1125
gatesim-seeds-1125:
	@$(MAKE) --no-print-directory gatesim-seeds GATESIM_BUILD=$(GRADE_BUILD) GATESIM_SRC=$(GRADE_SRC) \
	  GATESIM_SEEDS=$(GRADE_DIR)/gatesim_seeds \
	  GATESIM_DEF_rob_slice=$(GRADE_BUILD)/rob_slice/final.def GATESIM_DEF_rob_release=$(GRADE_BUILD)/rob_release/final.def \
	  GATESIM_DEF_rob_top=$(GRADE_BUILD)/rob_top/final.def \
	  GATESIM_PARTITION_LEFS="$(GRADE_BUILD)/views/rob_slice.lef $(GRADE_BUILD)/views/rob_release.lef" \
	  GATESIM_EXTRA=$(GRADE_SRC)/signoff/rob_release_1125.toml

# CI: the grade's slice with its spares through detailed placement, and the
# spare check on it
.PHONY: spares-1125
spares-1125: grade-src
	@$(GRADE_MAKE) place-rob_slice
	@$(GRADE_MAKE) check-spares-placed

# release 1.2, the grade without spares, in a build of its own, with its
# published budgets and records (grade_1125/release_1.2)
RELEASE_1_2 := GRADE_DIR=$(BUILD_DIR)/release_1.2 GRADE_RELEASE=1.2 SPARES=0
.PHONY: release-1.2 signoff-1.2
release-1.2:
	@$(MAKE) --no-print-directory grade-final $(RELEASE_1_2)

signoff-1.2:
	@$(MAKE) --no-print-directory signoff-1125 $(RELEASE_1_2)

# the declared base layers of release 1.3: every grade level's final DEF and
# GDS, written from the clean run and checked before a metal-only change
BASE_1_3 := $(FLOW_ROOT)/runs/release_1_3_base.sha256
base_levels = $(foreach level,$(GRADE_LEVELS),--level $(level)_1125=$(1)/$(level))

.PHONY: base-manifest-1.3 check-base-1.3 selftest-base-manifest
base-manifest-1.3:
	@python3 $(FLOW_ROOT)/scripts/base_manifest.py write --manifest $(BASE_1_3) $(call base_levels,$(GRADE_BUILD)) \
	  --release "release 1.3" --source "$$(git -C $(FLOW_ROOT) rev-parse --short HEAD)"

check-base-1.3:
	@python3 $(FLOW_ROOT)/scripts/base_manifest.py check --manifest $(BASE_1_3) $(call base_levels,$(GRADE_BUILD))

SELFTESTS += selftest-base-manifest
selftest-base-manifest: SELFTEST := $(CHECKS)/selftest-base-manifest
selftest-base-manifest:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/good $(SELFTEST)/changed
	@printf 'DESIGN a ;\n' > $(SELFTEST)/good/final.def && printf 'gds' > $(SELFTEST)/good/final.gds
	@printf 'DESIGN b ;\n' > $(SELFTEST)/changed/final.def && printf 'gds' > $(SELFTEST)/changed/final.gds
	@python3 $(FLOW_ROOT)/scripts/base_manifest.py write --manifest $(SELFTEST)/base.sha256 --level a=$(SELFTEST)/good > /dev/null
	@failures=0; \
	$(call expect_fail,base_changed_def,python3 $(FLOW_ROOT)/scripts/base_manifest.py check --manifest $(SELFTEST)/base.sha256 --level a=$(SELFTEST)/changed,'a final.def differs from the declared base'); \
	$(call expect_fail,base_missing_level,python3 $(FLOW_ROOT)/scripts/base_manifest.py check --manifest $(SELFTEST)/base.sha256 --level b=$(SELFTEST)/good,'b final.def is not in the manifest'); \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest-base-manifest: $$failures cases passed"; exit 1; fi; \
	python3 $(FLOW_ROOT)/scripts/base_manifest.py check --manifest $(SELFTEST)/base.sha256 --level a=$(SELFTEST)/good > $(SELFTEST)/good.log 2>&1 || \
	  { echo "FAIL selftest-base-manifest: the good case failed, see $(SELFTEST)/good.log"; exit 1; }; \
	echo "PASS selftest-base-manifest: every bad case failed and the good case passed"

# pictures of each grade level's spare groups and their first reach, from
# the placed DEF files, into doc/images
SPARE_MAP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
.PHONY: spare-maps-1125
spare-maps-1125:
	@for level in $(GRADE_LEVELS); do \
	  python3 $(FLOW_ROOT)/scripts/spare_map.py --def $(GRADE_BUILD)/$$level/place.def \
	    $(addprefix --lef ,$(SPARE_MAP_LEFS)) $$([ $$level = rob_top ] && echo --lef $(GRADE_BUILD)/views/rob_slice.lef --lef $(GRADE_BUILD)/views/rob_release.lef) \
	    --width $$([ $$level = rob_top ] && echo 800 || echo 400) --image $(FLOW_ROOT)/doc/images/$${level}_spares.png || exit 1; \
	done
