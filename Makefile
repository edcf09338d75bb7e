SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/mcl_lane.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci model-test bench lockstep signoff-ci signoff early

ci: model-test signoff-ci lockstep four-state ci-place

model-test:
	$(PYTHON) -m pytest -q model

bench:
	tb/run.sh

lockstep:
	$(PYTHON) scripts/lockstep.py

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

signoff:
	signoff run $(SIGNOFF_CONFIG)

-include flow/flow.mk

.PHONY: four-state

four-state:
	scripts/four_state.sh
