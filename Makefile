SHELL := bash
.SHELLFLAGS := -eo pipefail -c
LEVELS := rob_slice rob_release rob_top
SIGNOFF_JOBS ?= 12

.PHONY: all ci bench mutants coverage early model signoff clean

all: signoff

-include tools/flow.mk

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench-$$level; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants-$$level; \
	done

model:
	bash model/murphi/run.sh

clean:
	rm -rf build/*
