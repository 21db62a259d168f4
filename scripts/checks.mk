# four-state reset check, update latency check and host reset crossing check in Icarus, the SRAM
# inputs at rst_n in Verilator, and the reset assertion paths on the routed database
.PHONY: check-reset-x check-reset-x-netlist check-latency check-host-crossing check-sram-reset check-reset-paths check-reset-paths-netlist

check-reset-x:
	python3 scripts/check_reset_x.py --out build/verif/reset_x

# the netlists of $(BUILD) as they are: no prerequisite, so the check never rebuilds what it judges
RESET_X_SYNTH ?= $(BUILD)/1_synth.v
RESET_X_FINAL ?= $(BUILD)/6_final.v

check-reset-x-netlist:
	status=0; \
	python3 scripts/check_reset_x.py --netlist $(RESET_X_SYNTH) --out build/verif/reset_x_synth || status=1; \
	python3 scripts/check_reset_x.py --netlist $(RESET_X_FINAL) --out build/verif/reset_x_final || status=1; \
	exit $$status

check-latency:
	python3 scripts/check_update_latency.py --out build/verif/update_latency

check-host-crossing:
	python3 scripts/check_host_crossing.py --out build/verif/host_crossing

check-sram-reset:
	python3 scripts/check_sram_reset.py --out build/verif/sram_reset --threads $(THREADS)

# reset assertion from the synchronizers to the SRAM inputs on the routed
# database, one corner per session as for the port timing; no prerequisite on
# the flow, and a missing database or SPEF fails it
RESET_PATHS_DIR := $(REPORT_DIR)/reset_paths
RESET_PATHS_CORNERS := slow_1p08V_125C fast_1p32V_m40C

check-reset-paths:
	@mkdir -p $(RESET_PATHS_DIR)
	status=0; \
	$(foreach corner,$(RESET_PATHS_CORNERS),\
	RESET_ODB=$(BUILD)/6_final.odb RESET_SDC=$(SDC_FUNC) RESET_CORNER=$(corner) RESET_LIBS="$(LIBS_$(corner))" \
		RESET_SPEF=$(SIGNOFF_OUT)/parasitics/$(corner).spef RESET_REPORT=$(RESET_PATHS_DIR)/$(corner).rpt \
		$(OPENROAD) scripts/reset_paths.tcl > $(RESET_PATHS_DIR)/$(corner).log 2>&1 || status=1; \
	tail -n 24 $(RESET_PATHS_DIR)/$(corner).log;) \
	exit $$status

# the same on the synthesized netlist with ideal clocks, slow corner, as a
# check of the RTL's structure ahead of a layout
check-reset-paths-netlist:
	@mkdir -p $(RESET_PATHS_DIR)
	RESET_NETLIST=$(BUILD)/1_synth.v RESET_SDC=$(SDC_FUNC) RESET_CORNER=slow_1p08V_125C \
		RESET_LIBS="$(LIBS_slow_1p08V_125C)" RESET_REPORT=$(RESET_PATHS_DIR)/netlist.rpt \
		$(OPENROAD) scripts/reset_paths.tcl > $(RESET_PATHS_DIR)/netlist.log 2>&1 || \
		{ tail -n 40 $(RESET_PATHS_DIR)/netlist.log; exit 1; }
	@cat $(RESET_PATHS_DIR)/netlist.rpt

# the kit's TopMetal2 rules with its recommended rules on, TM2.bR among them,
# on the chip's GDS as it is (no prerequisite): the sign-off command's DRC does
# not report TM2.bR on this chip, so this check stands in for that rule
TOPMETAL2_GDS ?= $(BUILD)/6_final.gds
.PHONY: check-topmetal2

check-topmetal2:
	python3 scripts/check_topmetal2.py --gds $(TOPMETAL2_GDS) --top $(TOP) --out $(REPORT_DIR)/topmetal2

# the same on the power grid of the placed database (ring and stripes, which
# the pdn stage draws), so that CI sees the ring before there is a GDS
TOPMETAL2_GRID_ODB ?= $(BUILD)/4_place.odb
TOPMETAL2_GRID_DIR := $(REPORT_DIR)/topmetal2_grid
.PHONY: check-topmetal2-grid

check-topmetal2-grid:
	@mkdir -p $(TOPMETAL2_GRID_DIR)
	GRID_ODB=$(TOPMETAL2_GRID_ODB) GRID_OUT=$(TOPMETAL2_GRID_DIR)/boxes.txt $(OPENROAD) -python scripts/grid_topmetal2.py
	python3 scripts/check_topmetal2.py --boxes $(TOPMETAL2_GRID_DIR)/boxes.txt --gds $(TOPMETAL2_GRID_DIR)/grid.gds \
		--top $(TOP)_grid --out $(TOPMETAL2_GRID_DIR)
