SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# run settings
THREADS ?= 4
DESIGN_JSON ?= design.json
SENSOR_VIEWS ?= views
BUILD ?= build/wre_chip

# kit
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
	RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF := $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEFS := $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(PDK_LIBS)/sg13g2_io/lef/sg13g2_io.lef \
	$(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(foreach m,$(MEMORIES),$(PDK_LIBS)/sg13g2_sram/lef/$(m).lef) \
	$(SENSOR_VIEWS)/temp_supply_sensor.lef
export STDCELL_LIB_SLOW := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export IO_LIB_SLOW := $(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export SRAM_LIBS_SLOW := $(foreach m,$(MEMORIES),$(PDK_LIBS)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export SENSOR_LIB_SLOW := $(SENSOR_VIEWS)/temp_supply_sensor_slow_1p08V_125C.lib
export LIBS_SLOW := $(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW) $(SENSOR_LIB_SLOW)
export LIBS_FAST := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach m,$(MEMORIES),$(PDK_LIBS)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
	$(SENSOR_VIEWS)/temp_supply_sensor_fast_1p32V_m40C.lib
export LIBS_TYP := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach m,$(MEMORIES),$(PDK_LIBS)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
	$(SENSOR_VIEWS)/temp_supply_sensor_typ_1p20V_25C.lib
export PLATFORM_DIR
export QT_QPA_PLATFORM := offscreen

# design
DESIGN_FIELD = python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]] or []; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON)
ifneq ($(wildcard $(DESIGN_JSON)),)
export TOP := $(shell $(DESIGN_FIELD) top)
export RTL_FILES := $(shell $(DESIGN_FIELD) files)
export RTL_INC := $(shell $(DESIGN_FIELD) inc)
endif
export SDC_FUNC := constraints/wre_chip_func.sdc
export SDC_SCAN := constraints/wre_chip_scan.sdc
export PAD_TABLE := flow/pad_table.csv
export STAGE_DIR := $(BUILD)
export REPORT_DIR := $(BUILD)/reports

# synthesis settings
export DONT_USE_CELLS := sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_sighold \
	sg13g2_slgcp_1 sg13g2_dfrbp_2
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 6
export ABC_PERIOD_PS := 8681

# floorplan settings
# the growth allowance covers scan flops, the clock tree and timing repair on
# top of the cell area measured after synthesis. The core height is fixed at
# RTL freeze to the 1,549.8 um that 52% utilization gave for 460,543 um2 of
# synthesized cells, so later netlists no longer move the outline.
export CORE_UTILIZATION := 0.52
export PLACE_GROWTH := 1.35
export CORE_MARGIN := 50
export CORE_HEIGHT ?= 1549.8

# placement settings
export PLACE_DENSITY := 0.60
export PLACE_ROUTABILITY := 1

PYTHON_EXE ?= python3

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys -q

# a stage reruns when the hash of its inputs, its scripts, its settings and
# the previous stage's hash differs from the one stored with its result.
# Synthesis takes the top and the RTL files from the design file, and not
# the file itself, whose bench settings would otherwise rebuild the chip.
# $(1) stage, $(2) previous stage, $(3) inputs, $(4) settings, $(5) result, $(6) command
define stage
	@mkdir -p $(REPORT_DIR)
	@inputs=$$(sha256sum $(3)) || { echo "$(1): missing input"; exit 1; }; \
	previous=$$(cat $(BUILD)/$(2).hash 2>/dev/null || true); \
	hash=$$(printf '%s\n%s\n%s\n' "$$inputs" "$$previous" '$(4)' | sha256sum | cut -c1-64); \
	if [ -f $(5) ] && [ "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(BUILD)/$(1).hash; \
		start=$$(date +%s); \
		echo "$(1): running"; \
		if ! $(6) > $(BUILD)/$(1).log 2>&1; then \
			tail -n 30 $(BUILD)/$(1).log; \
			echo "$(1): FAILED, see $(BUILD)/$(1).log"; \
			exit 1; \
		fi; \
		echo "$$hash" > $(BUILD)/$(1).hash; \
		echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(REPORT_DIR)/$(1)_runtime.txt; \
	fi
endef

COMMON_TCL := flow/load.tcl flow/supplies.tcl $(TECH_LEF) $(CELL_LEFS) $(LIBS_SLOW) $(SDC_FUNC)

.PHONY: synth floorplan pdn place cts grt route eco skew_eco final fit-layer-rc layout-picture area-report check-floorplan-final check-columns check-taps check-raster-window raster-codes raster-budget node-paths path-excerpts signoff check-floorplan check-constraints ci-flow clean-flow

synth:
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	$(call stage,synth,none,$(RTL_FILES) $(if $(RTL_INC),$(shell find $(RTL_INC) -type f)) flow/synth.tcl \
		$(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW) $(SENSOR_LIB_SLOW),\
		$(TOP) $(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) $(ABC_PERIOD_PS),\
		$(BUILD)/1_synth.v,$(YOSYS) -l $(BUILD)/synth.yosys.log -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,synth,flow/floorplan.tcl $(PAD_TABLE) $(COMMON_TCL),\
		$(CORE_UTILIZATION) $(PLACE_GROWTH) $(CORE_MARGIN) $(CORE_HEIGHT),\
		$(BUILD)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: scan
	$(call stage,pdn,scan,flow/pdn.tcl $(COMMON_TCL),,\
		$(BUILD)/3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,pdn,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(COMMON_TCL) flow/layer_rc.tcl,\
		$(PLACE_DENSITY) $(PLACE_ROUTABILITY) $(THREADS),\
		$(BUILD)/4_place.odb,$(OPENROAD) flow/place.tcl)

include flow/scan.mk

cts: place
	$(call stage,cts,place,flow/cts.tcl flow/reports.tcl $(COMMON_TCL) $(LIBS_FAST) flow/layer_rc.tcl,\
		$(THREADS),$(BUILD)/5_cts.odb,FLOW_CORNERS="slow fast" $(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,grt,cts,flow/grt.tcl flow/reports.tcl $(COMMON_TCL) $(LIBS_FAST) flow/layer_rc.tcl,\
		$(THREADS),$(BUILD)/5_1_grt.odb,FLOW_CORNERS="slow fast" $(OPENROAD) flow/grt.tcl)

route: grt
	$(call stage,route,grt,flow/route.tcl $(COMMON_TCL) flow/layer_rc.tcl,\
		$(THREADS),$(BUILD)/5_2_route.odb,$(OPENROAD) flow/route.tcl)

# antenna repair after detailed routing
eco: route
	$(call stage,eco,route,flow/eco.tcl flow/extract.tcl $(COMMON_TCL) flow/layer_rc.tcl $(PLATFORM_DIR)/IHP_rcx_patterns.rules,\
		$(THREADS),$(BUILD)/5_3_eco.odb,$(OPENROAD) flow/eco.tcl)

# clock skew for the registers that the eco stage's sizing leaves below the
# margin, which covers the sign-off extraction's 0.075 ns on the node SRAM read
SKEW_ECO_MARGIN := 0.12

skew_eco: eco
	$(call stage,skew_eco,eco,flow/skew_eco.tcl flow/extract.tcl flow/reports.tcl $(COMMON_TCL) $(LIBS_FAST) flow/layer_rc.tcl \
		$(PLATFORM_DIR)/IHP_rcx_patterns.rules,$(THREADS) $(SKEW_ECO_MARGIN),$(BUILD)/5_4_skew_eco.odb,\
		FLOW_CORNERS="slow fast" SKEW_ECO_MARGIN=$(SKEW_ECO_MARGIN) $(OPENROAD) flow/skew_eco.tcl)

final: skew_eco
	$(call stage,final,skew_eco,flow/final.tcl flow/reports.tcl $(COMMON_TCL) flow/layer_rc.tcl $(PLATFORM_DIR)/IHP_rcx_patterns.rules,,\
		$(BUILD)/6_final.odb,FINAL_INPUT=$(BUILD)/5_4_skew_eco.odb $(OPENROAD) flow/final.tcl)

FINISH_AFTER := final
include flow/finish.mk

# checks for CI, each failing on its own
check-constraints: synth
	@mkdir -p $(REPORT_DIR)
	SDC_CHECK=$(SDC_FUNC) $(OPENROAD) flow/check_constraints.tcl
	SDC_CHECK=$(SDC_SCAN) $(OPENROAD) flow/check_constraints.tcl

CHECK_ODB ?= $(BUILD)/4_place.odb
check-floorplan: place
	FLOORPLAN_PENDING_CHECK=check-floorplan CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-final: final
	CHECK_ODB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# the raster data columns alike in cells, masters and placement
check-columns: final
	COLUMNS_ODB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_columns.tcl

# the constraints time each corner at the replica count that the routed
# layout gives on the sign-off command's own extraction, and the calibration
# must put each corner's position within the specification's fit residual of
# the balance that the raster budget finds
SIGNOFF_OUT ?= build/signoff/wre_chip
TAP_RESIDUAL_NS := 0.020
TAP_CHECK = TAP_ODB=$(BUILD)/6_final.odb TAP_SDC=$(SDC_FUNC) TAP_RESIDUAL_NS=$(TAP_RESIDUAL_NS) \
	$(OPENROAD) scripts/calibrated_taps.tcl
check-taps: final raster-budget
	status=0; \
	$(foreach corner,$(WINDOW_CORNERS),TAP_CORNER=$(corner) TAP_LIBS="$(LIBS_$(corner))" \
		TAP_SPEF=$(SIGNOFF_OUT)/parasitics/$(corner).spef TAP_BUDGET=$(REPORT_DIR)/raster_budget_$(corner).txt \
		$(TAP_CHECK) | tee $(REPORT_DIR)/calibrated_taps_$(corner).txt || status=1;) \
	counts=""; \
	for corner in $(WINDOW_CORNERS); do \
		count=$$(sed -n 's/^replica count //p' $(REPORT_DIR)/calibrated_taps_$$corner.txt); \
		counts="$$counts $$corner $${count:-none}"; \
	done; \
	echo "measured: set calibrated_counts {$${counts# }}"; \
	exit $$status

# the raster window at the codes of every replica count from 5% below each
# corner's calibrated count less one to 5% above it plus one, and at both
# fine taps of its coarse tap, one corner a session
WINDOW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBS_slow_1p08V_125C = $(LIBS_SLOW)
LIBS_typ_1p20V_25C = $(LIBS_TYP)
LIBS_fast_1p32V_m40C = $(LIBS_FAST)
window_corner = WINDOW_ODB=$(BUILD)/6_final.odb WINDOW_CORNER=$(1) WINDOW_LIBS="$(LIBS_$(1))" \
	WINDOW_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef $(OPENROAD)
check-raster-window: final
	@mkdir -p $(REPORT_DIR)
	status=0; \
	$(foreach corner,$(WINDOW_CORNERS),$(call window_corner,$(corner)) scripts/raster_window.tcl \
		| tee $(REPORT_DIR)/raster_window_$(corner).txt || status=1;) \
	exit $$status

# every code's setup and hold at the raster pads, and the codes inside the
# window at each corner, for the override table of the integration notes
ALL_CODES := $(foreach coarse,$(shell seq 0 31),$(coarse)/0 $(coarse)/1)
raster-codes: final
	@mkdir -p $(REPORT_DIR)
	$(foreach corner,$(WINDOW_CORNERS),WINDOW_ODB=$(BUILD)/6_final.odb WINDOW_CORNER=$(corner) WINDOW_CODES="$(ALL_CODES)" \
		WINDOW_LIBS="$(LIBS_$(corner))" WINDOW_SPEF=$(SIGNOFF_OUT)/parasitics/$(corner).spef \
		$(OPENROAD) scripts/raster_window.tcl > $(REPORT_DIR)/raster_codes_$(corner).txt || true;)
	python3 scripts/raster_codes.py --out $(REPORT_DIR)/raster_codes.txt \
		$(foreach corner,$(WINDOW_CORNERS),$(corner)=$(REPORT_DIR)/raster_codes_$(corner).txt)

# the stages of the worst raster paths at each calibrated code, the balance
# of setup and hold and the coarse and fine steps
raster-budget: final
	@mkdir -p $(REPORT_DIR)
	status=0; \
	$(foreach corner,$(WINDOW_CORNERS),$(call window_corner,$(corner)) scripts/raster_budget.tcl \
		> $(REPORT_DIR)/raster_budget_$(corner).txt || status=1; \
		grep -E '^(FAIL|$(corner):|balance|fine step|code [0-9]|one count)' $(REPORT_DIR)/raster_budget_$(corner).txt;) \
	exit $$status

# the worst core_clk path and the node SRAM read and address paths at the
# slow corner on the sign-off extraction, with the Liberty files that the
# sign-off command read there
NODE_STA = $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tcl
node-paths: final
	@mkdir -p $(REPORT_DIR)
	@test -f $(NODE_STA) || { echo "node-paths: $(NODE_STA) is missing"; exit 1; }
	WINDOW_ODB=$(BUILD)/6_final.odb WINDOW_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		WINDOW_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(NODE_STA) | tr -d '"' \
			| sed "s|$$(sed -n 's/^set ::so::root "\(.*\)"$$/\1/p' $(NODE_STA))/||g")" \
		$(OPENROAD) scripts/node_paths.tcl > $(REPORT_DIR)/node_paths_slow.txt

# the worst setup and hold path of every mode and corner in the sign-off
# command's reports
EXCERPT_RUN ?= signoff
EXCERPT_OUT ?= $(REPORT_DIR)/paths
path-excerpts:
	EXCERPT_SIGNOFF=$(SIGNOFF_OUT) EXCERPT_OUT=$(EXCERPT_OUT) EXCERPT_RUN=$(EXCERPT_RUN) python3 scripts/path_excerpts.py

# the estimation stages' layer RC, fitted to the routed wires and the
# extraction of the last final stage; writes flow/layer_rc.tcl, so every
# stage from placement on runs again after it
RC_RUN ?= flow-08
fit-layer-rc: final
	WIRE_ODB=$(BUILD)/6_final.odb WIRE_OUT=$(REPORT_DIR)/wire_lengths.txt $(OPENROAD) -python scripts/wire_lengths.py
	python3 scripts/fit_layer_rc.py --lengths $(REPORT_DIR)/wire_lengths.txt --spef $(BUILD)/6_final.spef \
		--run $(RC_RUN) --out flow/layer_rc.tcl

# the README's picture, made from the final stage's screenshot
layout-picture: final
	convert $(REPORT_DIR)/final.png -resize 900x -colors 128 doc/layout.png

# cell area by stage and kind, and the units that own the buffers, long
# nets and hold cells of the global route stage with their slack and skew;
# AREA_LAST=grt stops the first table there
AREA_LAST ?= final
area-report:
	@mkdir -p $(REPORT_DIR)
	AREA_BUILD=$(BUILD) AREA_LAST=$(AREA_LAST) AREA_OUT=$(REPORT_DIR)/area_breakdown.txt \
		$(OPENROAD) -python scripts/area_breakdown.py
	OWNERS_ODB=$(BUILD)/5_1_grt.odb OWNERS_OUT=$(REPORT_DIR)/area_owners.txt \
		OWNERS_HOLD_PINS=$(REPORT_DIR)/hold_pins.txt OWNERS_LONG_PINS=$(REPORT_DIR)/long_pins.txt \
		$(OPENROAD) -python scripts/area_owners.py
	SLACK_ODB=$(BUILD)/5_1_grt.odb SLACK_OUT=$(REPORT_DIR)/repair_slack.txt \
		SLACK_HOLD_PINS=$(REPORT_DIR)/hold_pins.txt SLACK_LONG_PINS=$(REPORT_DIR)/long_pins.txt \
		FLOW_CORNERS="slow fast" $(OPENROAD) scripts/repair_slack.tcl
	@cat $(REPORT_DIR)/area_breakdown.txt $(REPORT_DIR)/area_owners.txt $(REPORT_DIR)/repair_slack.txt

# rebuilds the chip to GDS and runs the sign-off command and the own checks
signoff:
	BUILD=$(BUILD) bash scripts/run_signoff.sh

ci-flow: check-constraints place check-floorplan
	COLUMNS_ODB=$(BUILD)/4_place.odb $(OPENROAD) scripts/check_columns.tcl
	$(MAKE) --no-print-directory check-topmetal2-grid
	@cat $(REPORT_DIR)/*_runtime.txt

clean-flow:
	rm -rf $(BUILD)

# models, views and checks outside the flow
.PHONY: model sensor-gds check-sensor pad-doc check-pad-doc function early ci

model:
	$(MAKE) -C model model

sensor-gds:
	@mkdir -p build/views
	$(PYTHON_EXE) scripts/make_sensor_gds.py

check-sensor: sensor-gds
	$(PYTHON_EXE) scripts/check_sensor_views.py

# the specification's pad table, generated from the flow's
PAD_DOC := doc/specification.rst
pad-doc:
	tclsh scripts/pad_table_doc.tcl $(PAD_TABLE) $(PAD_DOC)

check-pad-doc:
	tclsh scripts/pad_table_doc.tcl -check $(PAD_TABLE) $(PAD_DOC)

FUNCTION_CHECKS ?= lock,design,bench,mutants
function:
	signoff run signoff/wre_chip.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function

early: place
	signoff run signoff/wre_chip.toml -j $(THREADS) --early $(BUILD)/4_place.odb --out build/signoff/early

ci:
	THREADS=$(THREADS) scripts/run_ci.sh

include scripts/checks.mk
include scripts/spares.mk
include scripts/ir.mk
include scripts/gatesim.mk
include scripts/io.mk
include eco/eco.mk
