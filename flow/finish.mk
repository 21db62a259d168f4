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

.PHONY: gds views final-def stream seal-ring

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
PHYSICAL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8 bondpad_70x70
SRAM_LIBS = $(foreach m,$(MEMORIES),$(PDK_LIBS)/sg13g2_sram/lib/$(m)_$(1).lib)
LIBS_slow_1p08V_125C := $(LIBS_SLOW)
LIBS_typ_1p20V_25C := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(call SRAM_LIBS,typ_1p20V_25C) $(SENSOR_VIEWS)/temp_supply_sensor_typ_1p20V_25C.lib
# the SRAMs' fast view is characterised at -55 C, the other cells' at -40 C
LIBS_fast_1p32V_m40C := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(call SRAM_LIBS,fast_1p32V_m55C) $(SENSOR_VIEWS)/temp_supply_sensor_fast_1p32V_m40C.lib

# $(1) corner
define timing_view
	$(call stage,views_$(1),final_def,flow/views.tcl $(FINAL_ODB) $(SDC_FUNC) $(RCX_RULES) $(LIBS_$(1)),,\
		$(VIEW_DIR)/$(TOP)_$(1).lib,VIEW=timing VIEW_CORNER=$(1) VIEW_LIBS="$(LIBS_$(1))" VIEW_DIR=$(VIEW_DIR) \
		RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/views.tcl)
endef

# $(1) mode, $(2) its SDC
define mode_view
	$(call stage,views_$(1),final_def,flow/views.tcl $(FINAL_ODB) $(2) $(LIBS_SLOW),,\
		$(VIEW_DIR)/$(notdir $(2)),VIEW=sdc VIEW_SDC=$(2) VIEW_LIBS="$(LIBS_SLOW)" VIEW_DIR=$(VIEW_DIR) \
		$(OPENROAD) flow/views.tcl)
endef

views: gds
	@mkdir -p $(VIEW_DIR)
	cp -u $(FINAL_GDS) $(VIEW_DIR)/$(TOP).gds
	$(call stage,views_netlist,final_def,flow/views.tcl $(FINAL_ODB),$(PHYSICAL_CELLS),\
		$(VIEW_DIR)/$(TOP).v,VIEW=netlist VIEW_PHYSICAL_CELLS="$(PHYSICAL_CELLS)" VIEW_LIBS= VIEW_DIR=$(VIEW_DIR) \
		$(OPENROAD) flow/views.tcl)
	$(call mode_view,func,$(SDC_FUNC))
	$(call mode_view,scan,$(SDC_SCAN))
	$(call timing_view,slow_1p08V_125C)
	$(call timing_view,typ_1p20V_25C)
	$(call timing_view,fast_1p32V_m40C)
