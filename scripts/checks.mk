# four-state reset check and update latency check, both in Icarus
.PHONY: check-reset-x check-reset-x-netlist check-latency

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
