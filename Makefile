# ==========================================================================
# Makefile  bressay-ste build, flow and checks
# ==========================================================================

SHELL        := /bin/bash
LEVELS       := ste_tile ste_xbar bressay_ste
SIGNOFF_JOBS ?= 8

.PHONY: help check test-model bench mutants early signoff-configs

help:
	@echo "make check        tests that CI runs (model, bench, mutants, flow, early sign-off)"
	@echo "make model        Murphi models of the commit and read-modify-write protocols"
	@echo "make LEVEL.place  flow of one level through placement"

# ==========================================================================
# Checks run by CI
# ==========================================================================

check:
	scripts/check.sh

test-model:
	python3 -m pytest -q model

bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level.mutants || exit 1; \
	done

-include flow/flow.mk
-include formal/model.mk

# ==========================================================================
# Own sign-off scripts
# ==========================================================================

OWN_CHECKS :=
-include $(wildcard scripts/*.mk)

.PHONY: own-checks
own-checks: $(OWN_CHECKS)
