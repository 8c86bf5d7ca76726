CHECKS_GOAL := $(.DEFAULT_GOAL)

CHECKS_BUILD := build/checks

# FOUR-STATE RESET CHECK
reset-x:
	python3 scripts/reset_x_check.py --build $(CHECKS_BUILD)/reset_x

# SCAN FLUSH OF THE PARTITION
scan-flush-port: build/ibuf_port/placed.odb
	python3 scripts/scan_flush.py --db $< --build $(CHECKS_BUILD)/scan_flush_port

.PHONY: reset-x scan-flush-port

.DEFAULT_GOAL := $(CHECKS_GOAL)
