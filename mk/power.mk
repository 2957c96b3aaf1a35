# ----------------------------------------------------------------------
# power.mk   Workload power split and the top's feed points
# ----------------------------------------------------------------------

POWER_CPUS     ?= $(FLOW_CPUS)
POWER_SIGNOFF  ?= $(BUILD)/signoff
POWER_BASELINE ?=

.PHONY: power-split feed-points check-feed-points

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

# ----------------------------------------------------------------------
# Feed points of the top's IR-drop analysis
# ----------------------------------------------------------------------

# Both ends of every TopMetal2 strap of the top's power grid stage, written
# into its sign-off configuration, and the committed list held to that
# database. Run both on partition views from the clock tree stage on
# (ABSTRACT_STAGE=4_cts or final). The obstructions of the placed stage's
# views reach 31.6 um past the partition's east edge, and pdngen then
# leaves out the VDD strap between the partitions and the strip.
feed-points: $(BUILD)/turbot_shp/2_5_pdn.odb
	LEVEL=turbot_shp BUILD_DIR=$(BUILD)/turbot_shp IN_DB=$< \
	    $(ORPYTHON) scripts/feed_points.py --config signoff/turbot_shp.toml

check-feed-points: $(BUILD)/turbot_shp/2_5_pdn.odb
	LEVEL=turbot_shp BUILD_DIR=$(BUILD)/turbot_shp IN_DB=$< \
	    $(ORPYTHON) scripts/feed_points.py --config signoff/turbot_shp.toml --check
