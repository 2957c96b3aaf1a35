# ----------------------------------------------------------------------
# clock.mk   Clock tree report and TopMetal2 spacing check
# ----------------------------------------------------------------------

CLOCK_CPUS     ?= 14
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
REPORTS        := $(BUILD)/reports

.PHONY: clock-report check-tm2

# Insertion, skew and tree slew on the signed-off layouts of both levels;
# CLOCK_ARGS=--estimate runs where a SPEF is still missing
clock-report:
	taskset -c $(CLOCK_CPUS) $(PYTHON) scripts/clock_report.py \
	    --report $(REPORTS)/clock_report.txt $(CLOCK_ARGS)

# TM2.bR on the top's final GDS, and none on the partition's
check-tm2:
	taskset -c $(CLOCK_CPUS) $(KLAYOUT_PYTHON) scripts/check_tm2.py \
	    --report $(REPORTS)/tm2_spacing.txt $(TM2_ARGS)
