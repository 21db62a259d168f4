# four-state reset check, update latency check and host reset crossing check in Icarus, the SRAM
# inputs at rst_n in Verilator
.PHONY: check-reset-x check-reset-x-netlist check-latency check-host-crossing check-sram-reset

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
