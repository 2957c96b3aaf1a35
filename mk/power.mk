# ----------------------------------------------------------------------
# power.mk   Workload power split of both levels
# ----------------------------------------------------------------------

POWER_CPUS     ?= $(FLOW_CPUS)
POWER_SIGNOFF  ?= $(BUILD)/signoff
POWER_BASELINE ?=

.PHONY: power-split

# Splits each level's sign-off power run into clock network, registers,
# logic, SRAMs and partitions. POWER_BASELINE names the signoff/ folder of
# an earlier build, and each level is then compared with it.
power-split:
	mkdir -p $(BUILD)/reports
	status=0; \
	for level in shp_sensor turbot_shp; do \
	    arguments="$(POWER_SIGNOFF)/$$level"; \
	    if [ $$level = turbot_shp ]; then arguments="$$arguments --partition shp_sensor=$(POWER_SIGNOFF)/shp_sensor"; fi; \
	    if [ -n "$(POWER_BASELINE)" ]; then \
	        arguments="$$arguments --baseline $(POWER_BASELINE)/$$level"; \
	        if [ $$level = turbot_shp ]; then arguments="$$arguments --baseline-partition shp_sensor=$(POWER_BASELINE)/shp_sensor"; fi; \
	    fi; \
	    taskset -c $(POWER_CPUS) $(PYTHON) scripts/power_split.py $$arguments || status=1; \
	    echo; \
	done >$(BUILD)/reports/power_split.txt; \
	echo "report: $(BUILD)/reports/power_split.txt"; \
	exit $$status
