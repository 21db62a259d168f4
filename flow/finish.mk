# the stage that writes 6_final.odb, as make target and hash name
FINISH_AFTER ?= route

FINAL_ODB := $(BUILD)/6_final.odb
FINAL_DEF := $(BUILD)/6_final.def
STREAMED_GDS := $(BUILD)/6_streamed.gds
SEAL_RING_GDS := $(BUILD)/6_seal_ring.gds
FINAL_GDS := $(BUILD)/6_final.gds
VIEW_DIR := $(BUILD)/views

# layout sources
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SENSOR_GDS := build/views/temp_supply_sensor.gds
CELL_GDS := $(PDK_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PDK_LIBS)/sg13g2_io/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds \
	$(foreach m,$(MEMORIES),$(PDK_LIBS)/sg13g2_sram/gds/$(m).gds) \
	$(SENSOR_GDS)

# fill settings
SENSOR_KEEP_OUT := 40
FILL_TILE := 400

# die size in um from the DEF, read when the seal ring stage runs
DIE_SIZE = $(shell awk '/^UNITS/ {unit = $$4} /^DIEAREA/ && $$3 == 0 && $$4 == 0 {print $$7 / unit " " $$8 / unit}' $(FINAL_DEF) 2>/dev/null)

.PHONY: gds views final-def stream seal-ring check-views

$(SENSOR_GDS): scripts/make_sensor_gds.py $(SENSOR_VIEWS)/temp_supply_sensor.lef
	$(PYTHON_EXE) scripts/make_sensor_gds.py

final-def: $(FINISH_AFTER)
	$(call stage,final_def,$(FINISH_AFTER),flow/views.tcl $(FINAL_ODB),,\
		$(FINAL_DEF),VIEW=def VIEW_DEF=$(FINAL_DEF) VIEW_LIBS= VIEW_DIR=$(VIEW_DIR) $(OPENROAD) flow/views.tcl)

stream: final-def $(SENSOR_GDS)
	$(call stage,stream,final_def,flow/stream_gds.py $(FINAL_DEF) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS),,\
		$(STREAMED_GDS),$(PYTHON_EXE) flow/stream_gds.py --def $(FINAL_DEF) --top $(TOP) \
		--map $(KLAYOUT_TECH)/tech/sg13g2.map --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --out $(STREAMED_GDS))

# the kit's script takes width as the ring's vertical extent (its PCell's w),
# so the die height goes into width
seal-ring: stream
	$(call stage,seal_ring,stream,$(KLAYOUT_TECH)/tech/scripts/sealring.py $(FINAL_DEF),$(DIE_SIZE),\
		$(SEAL_RING_GDS),PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
		-r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(word 2,$(DIE_SIZE)) \
		-rd height=$(word 1,$(DIE_SIZE)) -rd output=$(SEAL_RING_GDS))

gds: seal-ring
	$(call stage,fill,seal_ring,flow/fill_metal.py $(STREAMED_GDS) $(SEAL_RING_GDS),\
		$(SENSOR_KEEP_OUT) $(FILL_TILE) $(THREADS),$(FINAL_GDS),\
		$(PYTHON_EXE) flow/fill_metal.py --gds $(STREAMED_GDS) --seal-ring $(SEAL_RING_GDS) --top $(TOP) \
		--keep-out $(SENSOR_KEEP_OUT) --tile $(FILL_TILE) --threads $(THREADS) --out $(FINAL_GDS))

# hand-off views
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# the pad ring's corner and filler cells have no timing view either
PHYSICAL_CELLS := sg13g2_fill_* sg13g2_decap_* bondpad_70x70 sg13g2_Corner sg13g2_Filler*
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBS_slow_1p08V_125C := $(LIBS_SLOW)
LIBS_typ_1p20V_25C := $(LIBS_TYP)
# the SRAMs' fast view is characterised at -55 C, the other cells' at -40 C
LIBS_fast_1p32V_m40C := $(LIBS_FAST)
SENSOR_HANDOFF := $(addprefix $(SENSOR_VIEWS)/temp_supply_sensor,.lef .v _model.sv $(CORNERS:%=_%.lib)) $(SENSOR_GDS)

# The func constraints time the delay line at the tap that the calibration
# picks at the corner named by SIGNOFF_CORNER, so every view that reads them
# is written once a corner. A written SDC also names the corner's libraries.

# $(1) corner
define timing_view
	$(call stage,views_$(1),final_def,flow/views.tcl $(FINAL_ODB) $(SDC_FUNC) $(RCX_RULES) $(LIBS_$(1)),,\
		$(VIEW_DIR)/$(TOP)_$(1).lib,VIEW=timing VIEW_CORNER=$(1) SIGNOFF_CORNER=$(1) VIEW_LIBS="$(LIBS_$(1))" \
		VIEW_DIR=$(VIEW_DIR) RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/views.tcl)
endef

# $(1) mode, $(2) its SDC, $(3) corner
define mode_view
	$(call stage,views_$(1)_$(3),final_def,flow/views.tcl $(FINAL_ODB) $(2) $(LIBS_$(3)),,\
		$(VIEW_DIR)/$(TOP)_$(1)_$(3).sdc,VIEW=sdc VIEW_SDC=$(2) VIEW_MODE=$(1) VIEW_CORNER=$(3) SIGNOFF_CORNER=$(3) \
		VIEW_LIBS="$(LIBS_$(3))" VIEW_DIR=$(VIEW_DIR) $(OPENROAD) flow/views.tcl)
endef

views: gds
	@mkdir -p $(VIEW_DIR)
	cp -u $(FINAL_GDS) $(VIEW_DIR)/$(TOP).gds
	cp $(SENSOR_HANDOFF) $(PAD_TABLE) $(VIEW_DIR)
	$(call stage,views_netlist,final_def,flow/views.tcl $(FINAL_ODB),$(PHYSICAL_CELLS),\
		$(VIEW_DIR)/$(TOP).v,VIEW=netlist VIEW_PHYSICAL_CELLS="$(PHYSICAL_CELLS)" VIEW_LIBS= VIEW_DIR=$(VIEW_DIR) \
		$(OPENROAD) flow/views.tcl)
	$(call stage,views_spares,final_def,scripts/spare_list.tcl $(FINAL_ODB),,\
		$(VIEW_DIR)/$(TOP)_spares.csv,SPARE_ODB=$(FINAL_ODB) SPARE_OUT=$(VIEW_DIR)/$(TOP)_spares.csv \
		$(OPENROAD) scripts/spare_list.tcl)
	$(call mode_view,func,$(SDC_FUNC),slow_1p08V_125C)
	$(call mode_view,func,$(SDC_FUNC),typ_1p20V_25C)
	$(call mode_view,func,$(SDC_FUNC),fast_1p32V_m40C)
	$(call mode_view,scan,$(SDC_SCAN),slow_1p08V_125C)
	$(call mode_view,scan,$(SDC_SCAN),typ_1p20V_25C)
	$(call mode_view,scan,$(SDC_SCAN),fast_1p32V_m40C)
	$(call timing_view,slow_1p08V_125C)
	$(call timing_view,typ_1p20V_25C)
	$(call timing_view,fast_1p32V_m40C)

# each view read back by the tool that consumes it, on the views of this
# build or on CHECKED_VIEWS
CHECKED_VIEWS ?= $(VIEW_DIR)
VIEW_CHECK := CHECK_VIEW_DIR=$(CHECKED_VIEWS) PAD_TABLE=$(PAD_TABLE) sta -no_init -no_splash -exit scripts/check_views.tcl
check-views: views
	status=0; \
	$(foreach corner,$(CORNERS),CHECK_CORNER=$(corner) CHECK_LIBS="$(LIBS_$(corner))" \
		CHECK_SDC=$(CHECKED_VIEWS)/$(TOP)_func_$(corner).sdc CHECK_SPEF=$(CHECKED_VIEWS)/$(TOP)_$(corner).spef \
		CHECK_LIBERTY=$(CHECKED_VIEWS)/$(TOP)_$(corner).lib $(VIEW_CHECK) || status=1; \
		CHECK_CORNER=$(corner) CHECK_LIBS="$(LIBS_$(corner))" CHECK_SDC=$(CHECKED_VIEWS)/$(TOP)_scan_$(corner).sdc \
		$(VIEW_CHECK) || status=1;) \
	$(PYTHON_EXE) scripts/check_views_layout.py --lef $(CHECKED_VIEWS)/$(TOP).lef --gds $(CHECKED_VIEWS)/$(TOP).gds \
		--tech-lef $(TECH_LEF) --map $(KLAYOUT_TECH)/tech/sg13g2.map --pad-table $(PAD_TABLE) || status=1; \
	$(PYTHON_EXE) scripts/check_sensor_views.py --views $(CHECKED_VIEWS) \
		--gds $(CHECKED_VIEWS)/temp_supply_sensor.gds || status=1; \
	exit $$status
