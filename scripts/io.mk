# the sensor's interface arcs and the timing of every port on the routed
# database, with the sign-off command's extraction, one corner per session
# because the forwarded clock's latency would mix corners. Neither has a
# prerequisite on the flow, so that they never rebuild the database that
# they judge; a missing database or SPEF fails them.
.PHONY: sensor-arcs io-timing

SENSOR_LIB_FAST := $(SENSOR_VIEWS)/temp_supply_sensor_fast_1p32V_m40C.lib
SENSOR_ARCS_DIR := $(REPORT_DIR)/sensor
IO_DIR := $(REPORT_DIR)/io
IO_CORNERS := slow_1p08V_125C fast_1p32V_m40C
IO_MODES := func scan
IO_SDC_func := $(SDC_FUNC)
IO_SDC_scan := $(SDC_SCAN)

# the slow view carries the sensor's latest valid time and the fast view its
# earliest change, so every corner reads both
ARCS_RUN = ARCS_ODB=$(BUILD)/6_final.odb ARCS_SENSOR_LATE=$(SENSOR_LIB_SLOW) ARCS_SENSOR_EARLY=$(SENSOR_LIB_FAST) \
	$(OPENROAD) scripts/sensor_arcs.tcl
sensor-arcs:
	@mkdir -p $(SENSOR_ARCS_DIR)
	python3 scripts/check_sensor_views.py --views $(SENSOR_VIEWS) --liberty-only
	status=0; \
	$(foreach corner,$(IO_CORNERS),$(foreach mode,$(IO_MODES),\
	SIGNOFF_CORNER=$(corner) ARCS_CORNER=$(corner) ARCS_SDC=$(IO_SDC_$(mode)) \
		ARCS_LIBS="$(filter-out $(SENSOR_VIEWS)/%,$(LIBS_$(corner)))" ARCS_SPEF=$(SIGNOFF_OUT)/parasitics/$(corner).spef \
		ARCS_REPORT=$(SENSOR_ARCS_DIR)/$(mode)_$(corner).rpt $(ARCS_RUN) > $(SENSOR_ARCS_DIR)/$(mode)_$(corner).log 2>&1 \
		|| status=1; \
	tail -n 24 $(SENSOR_ARCS_DIR)/$(mode)_$(corner).log;)) \
	exit $$status

# raster window at the codes around each corner's calibrated count and at
# both fine taps of its coarse tap, then every port in both modes; the summary
# fails on any miss and on a window report without its fine taps or verdict
IO_RUN = IO_ODB=$(BUILD)/6_final.odb $(OPENROAD) scripts/io_timing.tcl
io-timing:
	@mkdir -p $(IO_DIR)
	status=0; \
	$(foreach corner,$(IO_CORNERS),\
	$(call window_corner,$(corner)) scripts/raster_window.tcl > $(IO_DIR)/raster_window_$(corner).log 2>&1 || status=1; \
	$(foreach mode,$(IO_MODES),\
	SIGNOFF_CORNER=$(corner) IO_MODE=$(mode) IO_SDC=$(IO_SDC_$(mode)) IO_CORNER=$(corner) IO_LIBS="$(LIBS_$(corner))" \
		IO_SPEF=$(SIGNOFF_OUT)/parasitics/$(corner).spef IO_REPORT=$(IO_DIR)/$(mode)_$(corner).rpt \
		$(IO_RUN) > $(IO_DIR)/$(mode)_$(corner).log 2>&1 || status=1;)) \
	python3 scripts/io_summary.py --dir $(IO_DIR) --modes $(IO_MODES) --corners $(IO_CORNERS) || status=1; \
	exit $$status
