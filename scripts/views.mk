# hand-off views of the final layout, each read back by the tool that uses it
.PHONY: views views-build views-check pad-map views-chains

VIEWS_DIR ?= $(PROJECT_DIR)/build/views
override VIEWS_DIR := $(abspath $(VIEWS_DIR))
VIEWS_WORK = $(VIEWS_DIR)/logs
SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff/daphnite
override SIGNOFF_DIR := $(abspath $(SIGNOFF_DIR))
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS = $(FLOW_RESULTS)/6_final.gds
VIEWS_DOC = $(PROJECT_DIR)/doc/integration.rst

# sign-off corner of each view corner
VIEWS_CORNERS = slow typ fast
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
VIEWS_MODES = func mbist shift capture

VIEWS = daphnite.gds daphnite.lef daphnite.pg.v daphnite.v \
  $(foreach corner,$(VIEWS_CORNERS),daphnite_$(corner).lib daphnite_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),daphnite_$(mode).sdc)

VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_ODB=$(VIEWS_ODB) \
  FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME)

# $(call views_run,log,command): the log goes to VIEWS_WORK, and a non-zero
# exit or an error line in the log fails the step
views_run = $(2) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; echo "views: $(1) failed"; exit 1; }; \
  if grep -E '^(Error|\[ERROR)' $(VIEWS_WORK)/$(1).log; then echo "views: $(1) has errors"; exit 1; fi

# $(call views_read,log,command): as views_run, and the reader must print its result line
views_read = $(call views_run,$(1),$(2)); \
  grep '^views: read' $(VIEWS_WORK)/$(1).log || { echo "views: $(1) gave no result"; exit 1; }

# The views take the flow's results and the sign-off's output as they are and
# never name flow stages as prerequisites: a stage stamp records the command
# line, so VIEWS_DIR or FLOW_WORK given there would rebuild the whole flow.
views:
	$(MAKE) --no-print-directory views-build
	$(MAKE) --no-print-directory views-check

views-build:
	@for input in $(VIEWS_ODB) $(VIEWS_GDS) $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/layout/final.v \
	    $(SIGNOFF_DIR)/layout/final.pg.v $(foreach corner,$(VIEWS_CORNERS),$(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef); do \
	  test -s $$input || { echo "views: $$input missing or empty; run make final and make signoff first"; exit 1; }; \
	done
	python3 $(PROJECT_DIR)/scripts/views_manifest.py inputs $(SIGNOFF_DIR)/report.json $(VIEWS_ODB) $(VIEWS_GDS)
	rm -rf $(VIEWS_WORK) $(addprefix $(VIEWS_DIR)/,$(VIEWS) SHA256SUMS)
	mkdir -p $(VIEWS_WORK)

	cp $(VIEWS_GDS) $(VIEWS_DIR)/daphnite.gds
	cp $(SIGNOFF_DIR)/layout/final.pg.v $(VIEWS_DIR)/daphnite.pg.v
	cp $(SIGNOFF_DIR)/layout/final.v $(VIEWS_DIR)/daphnite.v
	$(foreach corner,$(VIEWS_CORNERS),cp $(SIGNOFF_DIR)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(VIEWS_DIR)/daphnite_$(corner).spef;)

	@$(call views_run,lef,$(VIEWS_ENV) openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/views_lef.tcl)
	@set -e; for mode in $(VIEWS_MODES); do \
	  sdc=$$(python3 -c 'import sys, tomllib; modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; print(" ".join(modes[sys.argv[2]]))' \
	    $(PROJECT_DIR)/$(SIGNOFF_CONFIG) $$mode); \
	  echo "views: $$mode mode from $$sdc"; \
	  $(call views_run,sdc_$$mode,$(VIEWS_ENV) VIEWS_CORNER=typ VIEWS_MODE=$$mode \
	    VIEWS_SDC="$$(cd $(PROJECT_DIR) && realpath $$sdc | tr '\n' ' ')" \
	    openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/views_sdc.tcl); \
	done
	@set -e; for corner in $(VIEWS_CORNERS); do \
	  $(call views_run,lib_$$corner,$(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_DIR)/daphnite_$$corner.spef \
	    openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/views.tcl); \
	  grep -A2 '^views: ' $(VIEWS_WORK)/lib_$$corner.log; \
	done
	python3 $(PROJECT_DIR)/scripts/views_manifest.py sums $(VIEWS_DIR) $(VIEWS)

# each view read once by its consumer, and the tables of the integration
# notes against the final database and netlist
views-check:
	@test -d $(VIEWS_DIR) || { echo "views: no $(VIEWS_DIR); run make views"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	@for view in $(VIEWS); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views: $(VIEWS_DIR)/$$view missing or empty"; exit 1; }; \
	done
	@$(call views_read,read_gds,klayout -b -r $(PROJECT_DIR)/scripts/views_gds.py \
	  -rd gds=$(VIEWS_DIR)/daphnite.gds -rd die_um=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(FLOW_RESULTS)/6_final.def))
	@$(call views_read,read_lef,$(VIEWS_ENV) openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/views_lef_check.tcl)
	@$(call views_read,read_lvs_netlist,$(VIEWS_ENV) openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/views_lvs_check.tcl)
	@set -e; for corner in $(VIEWS_CORNERS); do \
	  $(call views_read,read_lib_$$corner,$(VIEWS_ENV) VIEWS_CORNER=$$corner sta -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/views_model.tcl); \
	  if grep '^Warning' $(VIEWS_WORK)/read_lib_$$corner.log; then echo "views: daphnite_$$corner.lib reads with warnings"; exit 1; fi; \
	done
	@set -e; for pair in func:slow func:typ func:fast mbist:typ shift:typ capture:typ; do \
	  mode=$${pair%:*}; corner=$${pair#*:}; \
	  $(call views_read,read_$${mode}_$$corner,$(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	    sta -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/views_check.tcl); \
	  grep -A2 '^views: read' $(VIEWS_WORK)/read_$${mode}_$$corner.log | tail -2; \
	done
	openroad -python -threads 4 -exit -no_splash $(PROJECT_DIR)/scripts/pad_map.py --check $(VIEWS_ODB) $(VIEWS_DOC)
	python3 $(PROJECT_DIR)/scripts/views_chains.py --check $(VIEWS_DIR)/daphnite.v $(VIEWS_DOC)

pad-map:
	openroad -python -threads 4 -exit -no_splash $(PROJECT_DIR)/scripts/pad_map.py $(VIEWS_ODB) $(VIEWS_DOC)

views-chains:
	python3 $(PROJECT_DIR)/scripts/views_chains.py $(SIGNOFF_DIR)/layout/final.v $(VIEWS_DOC)
