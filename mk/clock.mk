# ----------------------------------------------------------------------
# clock.mk   Clock tree report and TopMetal2 spacing check
# ----------------------------------------------------------------------

CLOCK_CPUS     ?= 14
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
REPORTS        := $(BUILD)/reports
CLOCK_BUILD    ?= $(BUILD)/clock

.PHONY: clock-report check-tm2 check-tm2-placed

# Insertion, skew and tree slew on the signed-off layouts of both levels;
# CLOCK_ARGS=--estimate runs where a SPEF is still missing
clock-report:
	taskset -c $(CLOCK_CPUS) $(PYTHON) scripts/clock_report.py \
	    --work $(CLOCK_BUILD)/sessions --report $(REPORTS)/clock_report.txt $(CLOCK_ARGS)

# ----------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------

# TM2.bR on the top's final GDS, and no TopMetal2 in the partition's
check-tm2:
	taskset -c $(CLOCK_CPUS) $(KLAYOUT_PYTHON) scripts/check_tm2.py \
	    --report $(REPORTS)/tm2_spacing.txt

# The same on the placed databases, whose power grid already holds every
# TopMetal2 strap, so that a grid change is caught before routing
TM2_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_1024x32_c2_bm_bist.lef) \
            $(BUILD)/shp_sensor/shp_sensor.lef

# The databases are read as they stand and never rebuilt from here. The
# straps exist from the power grid stage on (TM2_STAGE=2_5_pdn).
TM2_STAGE ?= 3_place

check-tm2-placed:
	mkdir -p $(CLOCK_BUILD)
	for level in turbot_shp shp_sensor; do \
	    IN_DB=$(BUILD)/$$level/$(TM2_STAGE).odb OUT_DEF=$(CLOCK_BUILD)/$${level}_$(TM2_STAGE).def \
	        taskset -c $(CLOCK_CPUS) openroad -no_init -no_splash -threads 1 -exit \
	        -log $(CLOCK_BUILD)/$${level}_def.log scripts/placed_def.tcl || exit 1; \
	done
	taskset -c $(CLOCK_CPUS) $(KLAYOUT_PYTHON) scripts/check_tm2.py \
	    --top $(CLOCK_BUILD)/turbot_shp_$(TM2_STAGE).def --partition $(CLOCK_BUILD)/shp_sensor_$(TM2_STAGE).def \
	    --lef $(TM2_LEFS) --report $(REPORTS)/tm2_spacing_placed.txt
