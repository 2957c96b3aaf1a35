# ----------------------------------------------------------------------
# sta.mk   Flat timing and reset timing across both levels
# ----------------------------------------------------------------------

STA_CPUS          ?= $(FLOW_CPUS)
FLAT_TIMING_ARGS  ?=
RESET_TIMING_ARGS ?=

.PHONY: flat-timing reset-timing

# Both read the sign-off runs' routed netlists and SPEF files, and fail
# without them unless given --estimate (placed netlists, no parasitics)
flat-timing:
	taskset -c $(STA_CPUS) $(PYTHON) scripts/flat_timing.py --report $(BUILD)/reports/flat_timing.txt $(FLAT_TIMING_ARGS)

reset-timing:
	taskset -c $(STA_CPUS) $(PYTHON) scripts/reset_timing.py --report $(BUILD)/reports/reset_timing.txt $(RESET_TIMING_ARGS)
