# the final database once it exists, else the placed one
SCAN_SHIFT_DESIGN ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)

.PHONY: scan-shift
scan-shift: $(SCAN_SHIFT_DESIGN)
	python3 scripts/scan_shift.py $(SCAN_SHIFT_DESIGN)
