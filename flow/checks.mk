CHECKS_GOAL := $(.DEFAULT_GOAL)

CHECKS_BUILD := build/checks

# FOUR-STATE RESET CHECK
reset-x:
	python3 scripts/reset_x_check.py --build $(CHECKS_BUILD)/reset_x

# SCAN FLUSH OF THE PARTITION
scan-flush-port: build/ibuf_port/placed.odb
	python3 scripts/scan_flush.py --db $< --build $(CHECKS_BUILD)/scan_flush_port

# SCAN FLUSH OF THE TOP
# The database is an argument, not a prerequisite, so that this check never starts the top flow.
scan-flush-top:
	python3 scripts/scan_flush_top.py --db build/ibuf_top/final.odb --build $(CHECKS_BUILD)/scan_flush_top

.PHONY: reset-x scan-flush-port scan-flush-top

.DEFAULT_GOAL := $(CHECKS_GOAL)
