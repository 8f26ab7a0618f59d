SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

THREADS ?= 4
SIGNOFF_CONFIG := signoff/daphnite.toml

.PHONY: all test ci early signoff signoff-command project-checks clean

all: test

include flow/flow.mk
-include flow/backend.mk
-include model/model.mk
-include scripts/scan_shift.mk
-include scripts/four_state.mk
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/mbist_final.mk
-include scripts/unit_size.mk
-include formal/formal.mk

NUM_CORES := $(THREADS)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# bench, mutants and coverage on the rtl
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# what every landing runs: the rtl checks, the flow through placement, the
# constraints on the placed database and the floorplan targets
ci: test check-floorplan early

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# every level from the checkout to GDS, then the sign-off command and the
# project's own checks side by side; every one runs to its end, and the
# target fails if any did
SIGNOFF_ARGS ?=

signoff: $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-command project-checks

signoff-command:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

project-checks:
	status=0; \
	for target in scan-shift four-state own-checks; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory clocks STAGE=6_final || status=1; \
	exit $$status

clean:
	rm -rf build/*
