# four-state reset check and update latency check, both in Icarus
.PHONY: check-reset-x check-latency

check-reset-x:
	python3 scripts/check_reset_x.py --out build/verif/reset_x

check-latency:
	python3 scripts/check_update_latency.py --out build/verif/update_latency
