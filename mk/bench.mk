# ----------------------------------------------------------------------
# bench.mk   Coverage and stop/restart report targets
# ----------------------------------------------------------------------

.PHONY: coverage coverage-shp_sensor coverage-turbot_shp stop-restart-report

# Coverage of all bench runs, per level
coverage: coverage-shp_sensor coverage-turbot_shp

coverage-shp_sensor:
	signoff run signoff/shp_sensor.toml -j $(JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/shp_sensor.coverage

coverage-turbot_shp:
	signoff run signoff/turbot_shp.toml -j $(JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/turbot_shp.coverage

# Stop and restart report from the stop_fe2 run
stop-restart-report:
	$(PYTHON) scripts/stop_restart_report.py --jobs $(JOBS)
