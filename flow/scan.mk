# scan insertion, run between the floorplan and the power grid because
# scan_replace crashes once the grid is built
.PHONY: scan scan-shift

scan: floorplan
	$(call stage,scan,floorplan,flow/scan_insert.tcl $(COMMON_TCL),\
		$(DONT_USE_CELLS),\
		$(BUILD)/2_1_scan.odb,$(OPENROAD) flow/scan_insert.tcl)

# shift through every chain of the placed netlist
SCAN_ODB ?= $(BUILD)/4_place.odb
SCAN_CHAINS ?= $(REPORT_DIR)/scan_chains.txt
SCAN_WORK ?= $(BUILD)/scan_shift
scan-shift: place
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) \
		--work $(SCAN_WORK) --threads $(THREADS) | tee $(REPORT_DIR)/scan_shift.txt
