SHELL := bash
.SHELLFLAGS := -eo pipefail -c
LEVELS := rob_slice rob_release rob_top
SIGNOFF_JOBS ?= 12

.PHONY: all ci ci-mutants bench mutants coverage early model signoff signoff-1.0.1 signoff-1.1 signoff-1125 clean

all: signoff

# the project's own checks on the routed levels, and their self-tests;
# each make include adds its own
OWN_CHECKS := check-rob_slice check-rob_release check-rob_top check-scan check-slvt check-xprop check-flat check-neighbour
SELFTESTS := selftest-checks

# what differs between the builds that share the flow's scripts
include flow/settings.mk

-include tools/flow.mk
-include tools/checks.mk
-include $(filter-out tools/flow.mk tools/checks.mk,$(sort $(wildcard tools/*.mk)))

# the levels' benches side by side, four threads each
BENCHES := $(addprefix bench-,$(LEVELS))
.PHONY: $(BENCHES)

bench:
	$(MAKE) --no-print-directory -k -j 3 $(BENCHES)

$(BENCHES): bench-%:
	signoff run signoff/$*.toml -j 4 --only lock,design,bench --out build/signoff/bench-$*

mutants:
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants-$$level || status=1; \
	done; \
	exit $$status

model:
	bash model/murphi/run.sh

# the pending-count bound of the counter pipelines by proof, with the failing case replayed
PROOF_SECONDS ?= 300
OWN_CHECKS += proof-pending
.PHONY: proof-pending

proof-pending:
	PROOF_SECONDS=$(PROOF_SECONDS) bash formal/run.sh

# the surviving partition mutants that change no port, by proof
OWN_CHECKS += proof-mutants
.PHONY: proof-mutants

proof-mutants:
	bash formal/mutants/run.sh -j 3

clean:
	rm -rf build/*

# every level's constraints before routing: the slice on its placed layout,
# the release on its netlist, the top on a netlist whose partitions are
# still empty boxes, so that CI routes no partition
early: global-place-rob_slice synth-rob_release synth-rob_top-boxes
	signoff run signoff/rob_slice.toml -j 4 --early build/rob_slice/global_place.def --out build/signoff/early-rob_slice
	signoff run signoff/rob_release.toml -j 4 --early build/rob_release/synth/rob_release.v --out build/signoff/early-rob_release
	signoff run signoff/rob_top.toml -j 4 --early build/rob_top/synth_boxes/rob_top.v --out build/signoff/early-rob_top

# line and branch coverage of all the RTL, from the top's bench
coverage:
	signoff run signoff/rob_top.toml -j 4 --only coverage --out build/signoff/coverage-rob_top

# the mutant draws of every level side by side
MUTANT_JOBS ?= 5
CI_MUTANTS := $(addprefix ci-mutants-,$(LEVELS))
.PHONY: $(CI_MUTANTS)

ci-mutants:
	$(MAKE) --no-print-directory -k -j 3 $(CI_MUTANTS)

$(CI_MUTANTS): ci-mutants-%:
	signoff run signoff/$*.toml -j $(MUTANT_JOBS) --only mutants --out build/signoff/ci-mutants-$*

CI_STEPS = bench eco-bench coverage ci-mutants ci-flow equivalence-rob_slice early early-1125 spares-1125 check-xprop-rtl $(SELFTESTS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	  echo "=== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# release 1.0.1: every level from a clean checkout to GDS, then the sign-off
# command at each level, and the project's own checks on the routed levels.
# The runs are held to the figures in runs/signoff.csv; SIGNOFF_FLAGS=--record
# writes new ones. make signoff signs off release 1.1 (tools/eco.mk) and then
# the 1.125 GHz grade (tools/grade.mk).
SIGNOFF_FLAGS ?=

signoff-1.0.1: final-rob_slice final-rob_release final-rob_top
	status=0; \
	for level in $(LEVELS); do \
	  echo "=== $$level $$(date -u +%FT%TZ)"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check $$(date -u +%FT%TZ)"; \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=final SLVT_STAGE=final || { status=1; echo "FAIL $$check"; }; \
	done; \
	echo "=== end $$(date -u +%FT%TZ)"; \
	exit $$status
