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

# Both levels to GDS, the sign-off command on each, then the project's own
# checks on the signed-off layouts. Every step runs; the target fails if any
# one of them failed. The partition's sign-off run needs only the partition's
# layout, so it runs on PART_SIGNOFF_CPUS while the top is built on FLOW_CPUS;
# the top's run waits for it, since its levels item reads the partition's
# verdict. SIGNOFF_FLAGS (for example --record) goes to both runs.
SIGNOFF_CHECKS := check-floorplan check-floorplan-top scan-sim xcheck random-start flat-timing reset-timing clock-report check-tm2 stop-restart-report views view-timing docs
PART_SIGNOFF_CPUS ?= $(FLOW_CPUS)
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) gds-shp_sensor abstract-shp_sensor
	status=0; mkdir -p $(BUILD)/signoff; \
	taskset -c $(PART_SIGNOFF_CPUS) signoff run signoff/shp_sensor.toml -j $(JOBS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/shp_sensor >$(BUILD)/signoff/shp_sensor.log 2>&1 & part=$$!; \
	$(MAKE) gds-turbot_shp || status=1; \
	wait $$part || status=1; \
	cat $(BUILD)/signoff/shp_sensor.log; \
	signoff run signoff/turbot_shp.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/turbot_shp || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$check || { echo "failed: $$check"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
