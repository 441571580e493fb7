SELFTESTS += selftest-gatesim-seeds

SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
GATESIM_JOBS ?= 4
GATESIM_SEEDS ?= $(CHECKS)/gatesim_seeds
GATESIM_RUN := $(CHECKS_ROOT)/tools/gatesim_seeds.sh
GATESIM_LEVELS := rob_slice rob_release rob_top

# the layouts and the sources they were built from. In the checkout release
# 1.1 stands in the ECO's copy, beside the slices as built.
GATESIM_BUILD ?= $(BUILD_DIR)
GATESIM_SRC ?= $(GATESIM_BUILD)/eco/src
GATESIM_DEF_rob_slice ?= $(GATESIM_BUILD)/rob_slice/final.def
GATESIM_DEF_rob_release ?= $(GATESIM_BUILD)/eco/build/rob_release/final.def
GATESIM_DEF_rob_top ?= $(GATESIM_BUILD)/eco/build/rob_top/final.def
GATESIM_PARTITION_LEFS ?= $(GATESIM_BUILD)/eco/build/views/rob_slice.lef $(GATESIM_BUILD)/eco/build/views/rob_release.lef
GATESIM_EXTRA ?= $(GATESIM_SRC)/signoff/rob_release_eco.toml

comma := ,

# read from the sources at run time, since they need not exist when make starts
gatesim_json = python3 -c 'import json,sys; $(1)' $(2)
gatesim_design = $(call gatesim_json,d = json.load(open(sys.argv[1])); print(*[sys.argv[2] + "/" + f for f in d$(1)]),$(GATESIM_SRC)/$(2) $(GATESIM_SRC))
gatesim_period = $(call gatesim_json,print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]),$(GATESIM_SRC)/design.json)
gatesim_runs = $(call gatesim_json,print(*json.load(open(sys.argv[1]))["bench"]["plusargs"]$(comma) sep="\n"),$(GATESIM_SRC)/design.json)
gatesim_extra = python3 -c 'import tomllib,sys; bench = tomllib.load(open(sys.argv[1], "rb"))["extra_bench"][0]; $(1)' \
  $(GATESIM_EXTRA) $(GATESIM_SRC)
gatesim_models = $(CELL_MODELS) $(GATESIM_SRC)/model/sram/fakeregfile_128x64.sv $(GATESIM_SRC)/model/sram/fakeregfile_64x64.sv

# the routed netlist of a level from its final DEF: $(call gatesim_netlist,LEVEL)
gatesim_netlist = if [ ! -f $(GATESIM_DEF_$(1)) ]; then echo "FAIL gatesim netlist $(1): no layout $(GATESIM_DEF_$(1))"; \
  elif ! DEF=$(GATESIM_DEF_$(1)) NETLIST=$(GATESIM_SEEDS)/netlists/$(1).v \
    EXTRA_LEFS="$(if $(filter rob_top,$(1)),$(GATESIM_PARTITION_LEFS))" \
    openroad -exit $(CHECKS_ROOT)/scripts/write_netlist.tcl > $(GATESIM_SEEDS)/netlists/$(1).log 2>&1; then \
    rm -f $(GATESIM_SEEDS)/netlists/$(1).v; \
    echo "FAIL gatesim netlist $(1): no netlist from $(GATESIM_DEF_$(1)), see $(GATESIM_SEEDS)/netlists/$(1).log"; \
  else echo "ok   gatesim netlist $(1) from $(GATESIM_DEF_$(1))"; fi > $(GATESIM_SEEDS)/netlists/$(1).txt

# $(call gatesim_build,LEVEL,DIR,TOP,FILES); a level without a netlist keeps
# the reason, so that each of its runs fails with it
gatesim_build = mkdir -p $(2) && \
  if [ -f $(GATESIM_SEEDS)/netlists/$(1).v ]; then \
    $(GATESIM_RUN) build $(2) $(1) $(3) $(GATESIM_SEEDS)/netlists/$(1).v $(4) || true; \
  else cp $(GATESIM_SEEDS)/netlists/$(1).txt $(2)/build.log; fi

# $(call gatesim_jobs,DIR,LEVEL,BENCH,RUNS FILE)
gatesim_jobs = for seed in $(SEEDS); do \
    while read -r plusargs; do echo "$(1) $(2) $(3) $$seed $$plusargs +period_ns=$$period"; done < $(4); \
  done >> $(GATESIM_SEEDS)/jobs.txt

.PHONY: gatesim-seeds selftest-gatesim-seeds

# every bench run on each level's final netlist from random starts, the other
# levels as RTL, and the release partition's own bench on its netlist
gatesim-seeds: $(CELL_MODELS)
	@rm -rf $(GATESIM_SEEDS) && mkdir -p $(GATESIM_SEEDS)/netlists
	@for file in $(GATESIM_SRC)/design.json $(GATESIM_EXTRA); do \
	  [ -f $$file ] || { echo "FAIL gatesim seeds: no file $$file"; exit 1; }; done
	@$(call gatesim_runs) > $(GATESIM_SEEDS)/rob_tb.runs
	@$(call gatesim_extra,print(*bench["plusargs"]$(comma) sep="\n")) > $(GATESIM_SEEDS)/extra.runs
	@$(call gatesim_extra,print(bench["top"])) > $(GATESIM_SEEDS)/extra.top
	@period=$$($(call gatesim_period)); \
	design="$$($(call gatesim_design,["files"],design.json))"; \
	bench="$$($(call gatesim_design,["bench"]["files"],design.json))"; \
	release="$$($(call gatesim_design,["files"],designs/rob_release.json))"; \
	extra="$$($(call gatesim_extra,print(*[sys.argv[2] + "/" + f for f in bench["files"]])))"; \
	$(foreach level,$(GATESIM_LEVELS),$(call gatesim_netlist,$(level)); cat $(GATESIM_SEEDS)/netlists/$(level).txt;) \
	$(foreach level,$(GATESIM_LEVELS),\
	  $(call gatesim_build,$(level),$(GATESIM_SEEDS)/$(level),rob_tb,$(gatesim_models) $$design $$bench); \
	  $(call gatesim_jobs,$(GATESIM_SEEDS)/$(level),$(level),rob_tb,$(GATESIM_SEEDS)/rob_tb.runs);) \
	$(call gatesim_build,rob_release,$(GATESIM_SEEDS)/rob_release_tb,$$(cat $(GATESIM_SEEDS)/extra.top),$(gatesim_models) $$release $$extra); \
	$(call gatesim_jobs,$(GATESIM_SEEDS)/rob_release_tb,rob_release,$$(cat $(GATESIM_SEEDS)/extra.top),$(GATESIM_SEEDS)/extra.runs)
	@echo "gatesim seeds: $$(wc -l < $(GATESIM_SEEDS)/jobs.txt) runs, seeds $(firstword $(SEEDS)) to $(lastword $(SEEDS)), $(GATESIM_JOBS) at a time"
	@xargs -P $(GATESIM_JOBS) -L 1 $(GATESIM_RUN) run < $(GATESIM_SEEDS)/jobs.txt > $(GATESIM_SEEDS)/runs.log 2>&1 || true
	@$(GATESIM_RUN) table $(GATESIM_SEEDS)/results.txt $(GATESIM_SEEDS)/jobs.txt

# In CI no layout stands in build, so the forced failures run on the RTL.
GATESIM_SELFTEST := $(CHECKS)/selftest-gatesim-seeds
GATESIM_RTL_FILES = $(call top_files,$(CHECKS_ROOT)) $(CELL_MODELS) $(SRAM_MODELS) \
  $(addprefix $(CHECKS_ROOT)/,$(shell $(call gatesim_json,print(*json.load(open(sys.argv[1]))["bench"]["files"]),$(CHECKS_ROOT)/design.json)))
GATESIM_RTL_PERIOD = $(shell $(call gatesim_json,print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]),$(CHECKS_ROOT)/design.json))
GATESIM_FAULT := +test=bist_fault +stuck_macro=u_slice1-g_bank1-u_bank +stuck_bit=17 +stuck_value=1

selftest-gatesim-seeds: SELFTEST := $(GATESIM_SELFTEST)
selftest-gatesim-seeds: $(CELL_MODELS)
	@rm -rf $(GATESIM_SELFTEST) && mkdir -p $(GATESIM_SELFTEST)
	@failures=0; \
	$(call expect_fail,gatesim_missing_layout,$(MAKE) --no-print-directory -C $(CHECKS_ROOT) gatesim-seeds SEEDS=1 \
	  GATESIM_BUILD=$(GATESIM_SELFTEST)/empty GATESIM_SRC=$(CHECKS_ROOT) GATESIM_SEEDS=$(GATESIM_SELFTEST)/missing,'rob_slice .*FAIL  no bench built: FAIL gatesim netlist rob_slice: no layout'); \
	$(call expect_fail,gatesim_missing_netlist,$(GATESIM_RUN) build $(GATESIM_SELFTEST)/no_netlist rob_slice rob_tb \
	  $(GATESIM_SELFTEST)/missing.v $(GATESIM_RTL_FILES),'no file $(GATESIM_SELFTEST)/missing.v'); \
	$(GATESIM_RUN) build $(GATESIM_SELFTEST)/rtl rob_release rob_tb $(CHECKS_ROOT)/rtl/rob_release.sv $(GATESIM_RTL_FILES) \
	  > $(GATESIM_SELFTEST)/build.log 2>&1 || { cat $(GATESIM_SELFTEST)/build.log; failures=$$((failures + 1)); }; \
	if $(GATESIM_RUN) run $(GATESIM_SELFTEST)/rtl rob_release rob_tb 1 $(GATESIM_FAULT) +expect_fail=9 +period_ns=$(GATESIM_RTL_PERIOD) \
	  > $(GATESIM_SELFTEST)/good.log 2>&1; then echo "passed gatesim_good_run: $$(cut -c1-80 $(GATESIM_SELFTEST)/good.log)"; \
	else echo "FAIL selftest gatesim_good_run: $$(cat $(GATESIM_SELFTEST)/good.log)"; failures=$$((failures + 1)); fi; \
	$(call expect_fail,gatesim_wrong_flag,$(GATESIM_RUN) run $(GATESIM_SELFTEST)/rtl rob_release rob_tb 1 \
	  $(GATESIM_FAULT) +expect_fail=10 +period_ns=$(GATESIM_RTL_PERIOD),'FAIL  BENCH FAIL at .*march fail bits 000000200$(comma) expected 000000400'); \
	$(call expect_fail,gatesim_timeout,GATESIM_TIMEOUT=0.2 $(GATESIM_RUN) run $(GATESIM_SELFTEST)/rtl rob_release rob_tb 2 \
	  +test=workload +period_ns=$(GATESIM_RTL_PERIOD),'FAIL  timed out after 0.2 s'); \
	echo "$(GATESIM_SELFTEST)/rtl rob_release rob_tb 3 +test=latency" > $(GATESIM_SELFTEST)/jobs.txt; \
	$(call expect_fail,gatesim_no_result,$(GATESIM_RUN) table $(GATESIM_SELFTEST)/results.txt $(GATESIM_SELFTEST)/jobs.txt,'FAIL  no result'); \
	if [ $$failures -ne 0 ]; then echo "FAIL selftest gatesim seeds: $$failures cases missed"; exit 1; fi; \
	echo "PASS selftest gatesim seeds: every case failed with its own message, and the good run passed"
