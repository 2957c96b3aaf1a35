# ----------------------------------------------------------------------
# sta.mk   Flat timing and reset timing across both levels
# ----------------------------------------------------------------------

STA_CPUS          ?= $(FLOW_CPUS)
FLAT_TIMING_ARGS  ?=
RESET_TIMING_ARGS ?=

.PHONY: flat-timing reset-timing

# Both read the routed netlists and SPEF files of the sign-off runs and
# fail without them. With --estimate they take the netlist of a flow
# database instead (--database, 3_place by default) and no parasitics.
flat-timing:
	taskset -c $(STA_CPUS) $(PYTHON) scripts/flat_timing.py --report $(BUILD)/reports/flat_timing.txt $(FLAT_TIMING_ARGS)

reset-timing:
	taskset -c $(STA_CPUS) $(PYTHON) scripts/reset_timing.py --report $(BUILD)/reports/reset_timing.txt $(RESET_TIMING_ARGS)
