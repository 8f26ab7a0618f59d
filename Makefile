SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

THREADS ?= 4
SIGNOFF_CONFIG := signoff/daphnite.toml

.PHONY: all test ci early signoff views clean

all: test

include flow/flow.mk
-include flow/backend.mk
-include model/model.mk
-include scripts/scan_shift.mk
-include scripts/four_state.mk
-include scripts/checks.mk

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
# project's own checks
signoff: $(FLOW_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) scan-shift four-state own-checks
	$(MAKE) clocks STAGE=6_final

# hand-off views, one session per corner
VIEWS_DIR := build/views

views: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/daphnite.gds
	STAGE_ODB=$(FLOW_RESULTS)/6_final.odb CORNER=slow VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -exit flow/views.tcl
	STAGE_ODB=$(FLOW_RESULTS)/6_final.odb CORNER=fast VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -exit flow/views.tcl

clean:
	rm -rf build/*
