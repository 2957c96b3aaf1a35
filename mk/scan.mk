# ----------------------------------------------------------------------
# scan.mk   Scan shift simulation and four-state run
# ----------------------------------------------------------------------

# SCAN_STAGE=3_place runs the scan simulation on the placed databases, and
# SCAN_SHIFT_TEST_MODE=0 shifts with the reset requests unblocked
SCAN_STAGE           ?= final
SCAN_ODB_shp_sensor  ?= $(BUILD)/shp_sensor/$(SCAN_STAGE).odb
SCAN_ODB_turbot_shp  ?= $(BUILD)/turbot_shp/$(SCAN_STAGE).odb
SCAN_BUILD           ?= $(BUILD)/scan
SCAN_CPUS            ?= 0
SCAN_SHIFT_TEST_MODE ?= 1
REPORTS              ?= $(BUILD)/reports
XCHECK_DEFINES       ?=

SCAN_PIN := taskset -c $(SCAN_CPUS)

.PHONY: scan-sim scan-sim-shp_sensor scan-sim-turbot_shp xcheck icarus-case

# ----------------------------------------------------------------------
# Scan shift through every chain of the stitched netlist
# ----------------------------------------------------------------------

scan-sim-shp_sensor:
	$(SCAN_PIN) $(PYTHON) scripts/scan_sim.py --level shp_sensor \
	    --odb $(SCAN_ODB_shp_sensor) \
	    --shift-test-mode $(SCAN_SHIFT_TEST_MODE) \
	    --work $(SCAN_BUILD) --report $(REPORTS)/scan_sim_shp_sensor.txt

scan-sim-turbot_shp:
	$(SCAN_PIN) $(PYTHON) scripts/scan_sim.py --level turbot_shp \
	    --odb $(SCAN_ODB_turbot_shp) --partition-odb $(SCAN_ODB_shp_sensor) \
	    --shift-test-mode $(SCAN_SHIFT_TEST_MODE) \
	    --work $(SCAN_BUILD) --report $(REPORTS)/scan_sim_turbot_shp.txt

scan-sim: scan-sim-shp_sensor scan-sim-turbot_shp

# ----------------------------------------------------------------------
# Four-state RTL run of the top
# ----------------------------------------------------------------------

# XCHECK_DEFINES=XCHECK_NO_RESET=u_outbuf keeps one module out of the pin reset
xcheck: icarus-case
	$(SCAN_PIN) $(PYTHON) scripts/xcheck.py --work $(SCAN_BUILD)/xcheck \
	    --report $(REPORTS)/xcheck.txt $(addprefix --define ,$(XCHECK_DEFINES))

# Icarus 13 must drive the delayed nets of a timing check
icarus-case:
	$(SCAN_PIN) bash tests/cases/icarus12/run_case.sh
