# fine delay stage as an ECO on the routed database of $(BUILD)
# Every stage runs in a make of its own with BUILD set to the ECO's folder,
# the design file and constraints of the patched copy, and the base build's
# folder as ECO_BASE.
ECO_BUILD ?= build/wre_chip_eco1
ECO_SOURCE ?= build/eco/source
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD) DESIGN_JSON=$(ECO_SOURCE)/design.json \
	SDC_FUNC=$(ECO_SOURCE)/constraints/wre_chip_func.sdc SDC_SCAN=$(ECO_SOURCE)/constraints/wre_chip_scan.sdc \
	FINISH_AFTER=eco1_final THREADS=$(THREADS)

.PHONY: eco1 eco1-final eco1-frozen-table eco1_netlist eco1_patch eco1_route eco1_repair eco1_final

eco1: final eco-source
	$(ECO_MAKE) gds views

eco1-final: final eco-source
	$(ECO_MAKE) eco1_final

ECO_LIBS := $(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW) $(SENSOR_LIB_SLOW)

eco1_netlist: synth
	$(call stage,eco1_netlist,synth,eco/netlist_patch.py $(ECO_BASE)/1_synth.v $(ECO_BASE)/6_final.v $(BUILD)/1_synth.v $(ECO_LIBS),,\
		$(BUILD)/eco1_patch.tcl,python3 eco/netlist_patch.py --old $(ECO_BASE)/1_synth.v --new $(BUILD)/1_synth.v \
		--routed $(ECO_BASE)/6_final.v --liberty $(ECO_LIBS) --stdcell $(STDCELL_LIB_SLOW) \
		--out $(BUILD)/eco1_patch.tcl --summary $(REPORT_DIR)/eco1_patch_summary.txt)

eco1_patch: eco1_netlist
	$(call stage,eco1_patch,eco1_netlist,eco/apply_patch.tcl $(BUILD)/eco1_patch.tcl $(ECO_BASE)/6_final.odb \
		$(ECO_BASE)/reports/scan_chains.txt $(COMMON_TCL),,\
		$(BUILD)/eco1_patch.odb,ECO_BASE=$(ECO_BASE) ECO_PATCH=$(BUILD)/eco1_patch.tcl $(OPENROAD) eco/apply_patch.tcl)

eco1_route: eco1_patch
	$(call stage,eco1_route,eco1_patch,eco/route_patch.tcl eco/route_common.tcl flow/reports.tcl $(COMMON_TCL) \
		$(LIBS_FAST) flow/layer_rc.tcl,$(THREADS),$(BUILD)/eco1_route.odb,\
		FLOW_CORNERS="slow fast" ECO_BASE=$(ECO_BASE) $(OPENROAD) eco/route_patch.tcl)

# a repair round on the routed patch's own extraction, beside the release's
ECO_RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
eco1_repair: eco1_route
	$(call stage,eco1_repair,eco1_route,eco/repair_patch.tcl eco/net_caps.tcl eco/route_common.tcl flow/reports.tcl \
		$(COMMON_TCL) $(LIBS_FAST) flow/layer_rc.tcl $(ECO_RCX_RULES) $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef,\
		$(THREADS),$(BUILD)/5_3_eco.odb,{ \
		NET_CAPS_ODB=$(ECO_BASE)/6_final.odb NET_CAPS_SPEF=$(ECO_BASE)/6_final.spef \
		NET_CAPS_OUT=$(BUILD)/eco1_base_net_caps.txt $(OPENROAD) eco/net_caps.tcl && \
		NET_CAPS_ODB=$(BUILD)/eco1_route.odb NET_CAPS_SPEF=$(BUILD)/eco1_route.spef NET_CAPS_RULES=$(ECO_RCX_RULES) \
		NET_CAPS_OUT=$(BUILD)/eco1_route_net_caps.txt $(OPENROAD) eco/net_caps.tcl && \
		FLOW_CORNERS="slow fast" $(OPENROAD) eco/repair_patch.tcl; })

eco1_final: eco1_repair
	$(call stage,eco1_final,eco1_repair,flow/final.tcl flow/reports.tcl $(COMMON_TCL) flow/layer_rc.tcl $(PLATFORM_DIR)/IHP_rcx_patterns.rules,,\
		$(BUILD)/6_final.odb,$(OPENROAD) flow/final.tcl)

# the ECO configuration's frozen table, from the patch stage's lists; the
# committed table must equal the one that the build gives
eco1-frozen-table:
	python3 eco/frozen_table.py --reports $(ECO_BUILD)/reports --out signoff/wre_chip_eco1.frozen.toml
