# ----------------------------------------------------------------------
# bench.mk   Coverage, mutants, stop/restart and random start targets
# ----------------------------------------------------------------------

.PHONY: coverage coverage-shp_sensor coverage-turbot_shp stop-restart-report random-start \
        mutants-coverage-shp_sensor mutants-coverage-turbot_shp long-runs

# Coverage of all bench runs, per level
coverage: coverage-shp_sensor coverage-turbot_shp

coverage-shp_sensor:
	signoff run signoff/shp_sensor.toml -j $(JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/shp_sensor.coverage

coverage-turbot_shp:
	signoff run signoff/turbot_shp.toml -j $(JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/turbot_shp.coverage

# Mutants and coverage on one bench run, as CI takes them
mutants-coverage-shp_sensor:
	signoff run signoff/shp_sensor.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/shp_sensor.mutants_coverage

mutants-coverage-turbot_shp:
	signoff run signoff/turbot_shp.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/turbot_shp.mutants_coverage

# Stop and restart report from the stop_fe2 run
stop-restart-report:
	$(PYTHON) scripts/stop_restart_report.py --jobs $(JOBS)

# RTL bench of both levels from random starts
random-start:
	$(PYTHON) scripts/random_start.py --jobs $(JOBS) --work $(BUILD)/random_start \
	    --report $(BUILD)/reports/random_start.txt

# Cases too long for the sign-off bench's budget, run outside CI
long-runs:
	$(PYTHON) scripts/long_runs.py --jobs $(JOBS) --work $(BUILD)/long_runs
