SHELL := bash
.SHELLFLAGS := -eo pipefail -c
LEVELS := rob_slice rob_release rob_top
SIGNOFF_JOBS ?= 12

.PHONY: all ci ci-steps bench mutants coverage early model signoff clean

all: signoff

-include tools/flow.mk
-include tools/checks.mk

# the three levels share one bench, so they run side by side
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 --only lock,design,bench --out build/signoff/bench-$$level \
	    > build/signoff-bench-$$level.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(LEVELS); do tail -3 build/signoff-bench-$$level.log; done; \
	exit $$status

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants-$$level; \
	done

model:
	bash model/murphi/run.sh

clean:
	rm -rf build/*

# every level's constraints before routing: the slice on its placed layout,
# the other levels on their synthesized netlists
early: global-place-rob_slice synth-rob_release synth-rob_top
	signoff run signoff/rob_slice.toml --early build/rob_slice/global_place.def --out build/signoff/early-rob_slice
	signoff run signoff/rob_release.toml --early build/rob_release/synth/rob_release.v --out build/signoff/early-rob_release
	signoff run signoff/rob_top.toml --early build/rob_top/synth/rob_top.v --out build/signoff/early-rob_top

CI_STEPS := bench ci-flow eqcheck-rob_slice early check-xprop-rtl selftest-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
