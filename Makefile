# ----------------------------------------------------------------------
# Makefile   Turbot-SHP build, test and sign-off entry points
# ----------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
JOBS    ?= 4
BUILD   := build
export TMPDIR := /tmp

LEVELS  := shp_sensor turbot_shp

.PHONY: all cases model-test bench ci signoff check-inputs clean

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
# one of them failed. FLOW_CPUS take the flow and the top's sign-off run,
# SIDE_CPUS the work beside them: the RTL checks and the top's synthesis
# during the partition's build, the partition's sign-off run during the
# top's build, and the layout checks during the top's sign-off run. The top's
# run waits for the partition's, since its levels item reads the partition's
# verdict. SIGNOFF_FLAGS (for example --record) goes to both runs.
SIGNOFF_RTL_CHECKS    := random-start stop-restart-report
SIGNOFF_LAYOUT_CHECKS := check-floorplan check-floorplan-top check-feed-points scan-sim xcheck flat-timing \
                         reset-timing clock-report check-tm2 check-drc-cut views view-timing
SIGNOFF_CHECKS        := $(SIGNOFF_RTL_CHECKS) $(SIGNOFF_LAYOUT_CHECKS) power-split docs
SIDE_CPUS     ?= $(FLOW_CPUS)
SIDE_JOBS     ?= $(JOBS)
SIGNOFF_FLAGS ?=
WALL_TIMES    := $(BUILD)/signoff/wall_times.txt
SIDE_MAKE     := $(MAKE) FLOW_CPUS=$(SIDE_CPUS) STA_CPUS=$(SIDE_CPUS) CLOCK_CPUS=$(SIDE_CPUS) \
                 DOCS_CPUS=$(SIDE_CPUS) JOBS=$(SIDE_JOBS)

# A level's sign-off run is held by the content of every committed file it
# can read and of the level's layout, so that a stopped make signoff takes
# up again at the first run whose inputs changed. The run's exit status is
# kept with its output.
signoff_inputs = git ls-files -z -- . ':!doc' ':!runs' ':!README.md' | xargs -0 md5sum; \
                 md5sum $(foreach level,$(1),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.gds)

$(BUILD)/signoff/shp_sensor.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(call signoff_inputs,shp_sensor); echo 'settings: $(SIGNOFF_FLAGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/signoff/turbot_shp.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(call signoff_inputs,shp_sensor turbot_shp); echo 'settings: $(SIGNOFF_FLAGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/signoff/%.status: $(BUILD)/signoff/%.inputs
	taskset -c $(RUN_CPUS) signoff run signoff/$*.toml -j $(RUN_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/$* > $(BUILD)/signoff/$*.log 2>&1; echo $$? > $@
	cat $(BUILD)/signoff/$*.log

# The layout checks read the routed netlists and extraction that the
# sign-off runs write. They run beside the top's sign-off run, on the
# partition's run and on an extraction of the top of their own.
CHECK_SIGNOFF := $(BUILD)/signoff/checks
CHECK_ARGS    := FLAT_TIMING_ARGS="--signoff-dir $(CHECK_SIGNOFF)" RESET_TIMING_ARGS="--signoff-dir $(CHECK_SIGNOFF)" \
                 VIEW_TIMING_ARGS="--signoff-dir $(CHECK_SIGNOFF)" VIEW_TIMING_JOBS=$(SIDE_JOBS) \
                 CLOCK_ARGS="--partition $(CHECK_SIGNOFF)/shp_sensor --top $(CHECK_SIGNOFF)/turbot_shp"

check-inputs:
	mkdir -p $(CHECK_SIGNOFF)
	ln -sfn ../shp_sensor $(CHECK_SIGNOFF)/shp_sensor
	taskset -c $(RUN_CPUS) signoff run signoff/turbot_shp.toml --only parasitics --out $(CHECK_SIGNOFF)/turbot_shp

wall_time = echo "$(1) $$(date -u +%FT%TZ)" >> $(WALL_TIMES)

signoff:
	mkdir -p $(BUILD)/signoff $(BUILD)/reports
	status=0; \
	$(call wall_time,start); \
	{ $(SIDE_MAKE) synth-turbot_shp && $(SIDE_MAKE) -k $(SIGNOFF_RTL_CHECKS); } \
	    > $(BUILD)/signoff/side_rtl.log 2>&1 & side=$$!; \
	$(MAKE) gds-shp_sensor abstract-shp_sensor || status=1; \
	$(call wall_time,partition layout); \
	$(MAKE) RUN_CPUS=$(SIDE_CPUS) RUN_JOBS=$(SIDE_JOBS) $(BUILD)/signoff/shp_sensor.status \
	    > $(BUILD)/signoff/side_partition.log 2>&1 & part=$$!; \
	wait $$side || status=1; \
	$(MAKE) gds-turbot_shp || status=1; \
	$(call wall_time,top layout); \
	wait $$part || status=1; \
	$(call wall_time,partition sign-off); \
	{ $(MAKE) RUN_CPUS=$(SIDE_CPUS) check-inputs && \
	  $(SIDE_MAKE) -k $(SIGNOFF_LAYOUT_CHECKS) $(CHECK_ARGS); } > $(BUILD)/signoff/side_checks.log 2>&1 & checks=$$!; \
	$(MAKE) RUN_CPUS=$(FLOW_CPUS) RUN_JOBS=$(JOBS) $(BUILD)/signoff/turbot_shp.status || status=1; \
	$(call wall_time,top sign-off); \
	wait $$checks || status=1; \
	$(call wall_time,layout checks); \
	$(MAKE) power-split docs || status=1; \
	$(call wall_time,end); \
	cat $(BUILD)/signoff/side_rtl.log $(BUILD)/signoff/side_partition.log $(BUILD)/signoff/side_checks.log; \
	for level in shp_sensor turbot_shp; do \
	    [ "$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null)" = 0 ] || { echo "not signed off: $$level"; status=1; }; \
	done; \
	cat $(WALL_TIMES); \
	exit $$status

clean:
	rm -rf $(BUILD)/*
