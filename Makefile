# ----------------------------------------------------------------------
# Makefile   Turbot-SHP build, test and sign-off entry points
# ----------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
JOBS    ?= 4
BUILD   := build
export TMPDIR := /tmp

LEVELS  := shp_sensor turbot_shp

.PHONY: all cases model-test bench ci signoff clean

all: cases bench place

# ----------------------------------------------------------------------
# Reference model and generated test cases
# ----------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m unittest discover -s tests/model -t .

# ----------------------------------------------------------------------
# Testbench through the sign-off command
# ----------------------------------------------------------------------

bench: bench-shp_sensor bench-turbot_shp

# Explicit per-level targets: a phony target never takes a pattern rule
define level_bench
bench-$(1):
	signoff run signoff/$(1).toml -j $$(JOBS) --only lock,design,bench --out $$(BUILD)/signoff/$(1).bench

mutants-$(1):
	signoff run signoff/$(1).toml -j $$(JOBS) --only lock,design,bench,mutants --out $$(BUILD)/signoff/$(1).mutants

.PHONY: bench-$(1) mutants-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_bench,$(level))))

# ----------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------

-include flow/flow.mk

# Project checks, one file for each group
-include mk/*.mk

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

signoff:
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(JOBS) --out $(BUILD)/signoff/$$level || exit 1; \
	done

clean:
	rm -rf $(BUILD)/*
