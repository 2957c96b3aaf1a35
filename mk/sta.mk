# ----------------------------------------------------------------------
# sta.mk   Flat, view and reset timing across both levels
# ----------------------------------------------------------------------

STA_CPUS          ?= $(FLOW_CPUS)
FLAT_TIMING_ARGS  ?=
RESET_TIMING_ARGS ?=

VIEW_TIMING_JOBS  ?= 2
VIEW_TIMING_ARGS  ?=

.PHONY: flat-timing reset-timing reset-tables reset-tables-case view-timing

# Both read the routed netlists and SPEF files of the sign-off runs and
# fail without them. With --estimate they take the netlist of a flow
# database instead (--database, 3_place by default) and no parasitics.
flat-timing:
	taskset -c $(STA_CPUS) $(PYTHON) scripts/flat_timing.py --report $(BUILD)/reports/flat_timing.txt $(FLAT_TIMING_ARGS)

reset-timing:
	taskset -c $(STA_CPUS) $(PYTHON) scripts/reset_timing.py --report $(BUILD)/reports/reset_timing.txt $(RESET_TIMING_ARGS)

# The overlap tables' part of reset-timing alone, on the synthesized
# partition, which it synthesizes when out of date
reset-tables: $(BUILD)/shp_sensor/synth.v
	taskset -c $(STA_CPUS) $(PYTHON) scripts/reset_timing.py --tables-netlist $< \
	    --work $(BUILD)/reset_tables --report $(BUILD)/reports/reset_tables.txt

# The same check on the case's overlap stage, which it must fail
reset-tables-case:
	taskset -c $(STA_CPUS) bash tests/cases/overlap_pin_reset/run_case.sh $(BUILD)/cases/overlap_pin_reset

# The top on the hand-off views of make views, the partition as its LEF
# abstract and Liberty, against flat timing on the sign-off runs' netlists
# and SPEF files. Every mode and corner is timed in a session of its own,
# once on the views and once flat. It fails on a missing or empty view,
# and where the views are optimistic beyond the limit.
view-timing:
	taskset -c $(STA_CPUS) $(PYTHON) scripts/view_timing.py --jobs $(VIEW_TIMING_JOBS) \
	    --report $(BUILD)/reports/view_timing.txt $(VIEW_TIMING_ARGS)
