# functional ECO on a released routed database
# ECO_BASE is the routed build folder of the released commit, and the change
# is this checkout's synthesized netlist. Every stage runs in a make of its
# own with BUILD set to the ECO's folder, so the checkout's synthesis lands
# there and not in the release's build.
ECO_BASE ?=
ECO_BUILD ?= build/wre_chip_change
ECO_PREFIX ?= eco
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) FINISH_AFTER=change_final THREADS=$(THREADS)

# settings of the patch and repair stages, empty unless an ECO needs them
ECO_PLACE ?=
ECO_SIBLINGS ?=
ECO_MATCHED_CELLS ?=
ECO_CASE_PINS ?=
export ECO_BASE ECO_PREFIX ECO_PLACE ECO_SIBLINGS ECO_MATCHED_CELLS ECO_CASE_PINS

.PHONY: eco-change eco-change-final eco-base eco-frozen-table change_netlist change_patch change_route change_repair change_final

eco-base:
	@test -n "$(ECO_BASE)" || { echo "eco: set ECO_BASE to the routed build folder of the released commit"; exit 1; }
	@test -f $(ECO_BASE)/6_final.odb -a -f $(ECO_BASE)/6_final.v -a -f $(ECO_BASE)/1_synth.v \
		|| { echo "eco: $(ECO_BASE) holds no routed build"; exit 1; }

eco-change: eco-base
	$(ECO_MAKE) gds views

eco-change-final: eco-base
	$(ECO_MAKE) change_final

ECO_LIBS := $(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW) $(SENSOR_LIB_SLOW)

change_netlist: synth
	$(call stage,change_netlist,synth,eco/netlist_patch.py $(ECO_BASE)/1_synth.v $(ECO_BASE)/6_final.v $(BUILD)/1_synth.v $(ECO_LIBS),\
		$(ECO_PREFIX),$(BUILD)/change_patch.tcl,python3 eco/netlist_patch.py --old $(ECO_BASE)/1_synth.v --new $(BUILD)/1_synth.v \
		--routed $(ECO_BASE)/6_final.v --liberty $(ECO_LIBS) --stdcell $(STDCELL_LIB_SLOW) --prefix $(ECO_PREFIX) \
		--out $(BUILD)/change_patch.tcl --summary $(REPORT_DIR)/change_patch_summary.txt)

change_patch: change_netlist
	$(call stage,change_patch,change_netlist,eco/apply_patch.tcl $(BUILD)/change_patch.tcl $(ECO_BASE)/6_final.odb \
		$(ECO_BASE)/reports/scan_chains.txt $(COMMON_TCL) $(ECO_PLACE),$(ECO_PREFIX) $(ECO_SIBLINGS),\
		$(BUILD)/change_patch.odb,ECO_PATCH=$(BUILD)/change_patch.tcl $(OPENROAD) eco/apply_patch.tcl)

change_route: change_patch
	$(call stage,change_route,change_patch,eco/route_patch.tcl eco/route_common.tcl flow/reports.tcl $(COMMON_TCL) \
		$(LIBS_FAST) flow/layer_rc.tcl,$(THREADS) $(ECO_MATCHED_CELLS) $(ECO_CASE_PINS),$(BUILD)/change_route.odb,\
		FLOW_CORNERS="slow fast" $(OPENROAD) eco/route_patch.tcl)

# a repair round on the routed patch's own extraction, beside the base's
ECO_RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
change_repair: change_route
	$(call stage,change_repair,change_route,eco/repair_patch.tcl eco/net_caps.tcl eco/route_common.tcl flow/reports.tcl \
		$(COMMON_TCL) $(LIBS_FAST) flow/layer_rc.tcl $(ECO_RCX_RULES) $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef,\
		$(THREADS) $(ECO_PREFIX) $(ECO_MATCHED_CELLS) $(ECO_CASE_PINS),$(BUILD)/5_3_eco.odb,{ \
		NET_CAPS_ODB=$(ECO_BASE)/6_final.odb NET_CAPS_SPEF=$(ECO_BASE)/6_final.spef \
		NET_CAPS_OUT=$(BUILD)/change_base_net_caps.txt $(OPENROAD) eco/net_caps.tcl && \
		NET_CAPS_ODB=$(BUILD)/change_route.odb NET_CAPS_SPEF=$(BUILD)/change_route.spef NET_CAPS_RULES=$(ECO_RCX_RULES) \
		NET_CAPS_OUT=$(BUILD)/change_route_net_caps.txt $(OPENROAD) eco/net_caps.tcl && \
		FLOW_CORNERS="slow fast" $(OPENROAD) eco/repair_patch.tcl; })

change_final: change_repair
	$(call stage,change_final,change_repair,flow/final.tcl flow/reports.tcl $(COMMON_TCL) flow/layer_rc.tcl $(PLATFORM_DIR)/IHP_rcx_patterns.rules,,\
		$(BUILD)/6_final.odb,FINAL_INPUT=$(BUILD)/5_3_eco.odb $(OPENROAD) flow/final.tcl)

# the ECO configuration's frozen table, from the patch stage's lists; the
# committed table must equal the one that the build gives. ECO_FROZEN_CELLS
# names a file of cell patterns that the ECO changes on purpose, one a line
# with its reason.
ECO_FROZEN_TABLE ?= signoff/wre_chip_change.frozen.toml
ECO_FROZEN_CELLS ?=
eco-frozen-table:
	python3 eco/frozen_table.py --reports $(ECO_BUILD)/reports $(if $(ECO_FROZEN_CELLS),--patterns $(ECO_FROZEN_CELLS)) \
		--out $(ECO_FROZEN_TABLE)
