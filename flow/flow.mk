FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
override FLOW_WORK := $(abspath $(FLOW_WORK))
RTL_DIR ?= $(PROJECT_DIR)/rtl
override RTL_DIR := $(abspath $(RTL_DIR))
NUM_CORES = 8

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/daphnite/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_SDC = $(FLOW_WORK)/sdc/daphnite.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_WORK=$(FLOW_WORK) RTL_DIR=$(RTL_DIR) \
  NUM_CORES=$(NUM_CORES)

# func.sdc with flow.sdc after it; SDC_SOURCES on the command line stands in until they exist
SDC_SOURCES ?= $(wildcard $(FLOW_DIR)/sdc/func.sdc $(FLOW_DIR)/sdc/flow.sdc)

# each stage reruns when the content of one of its inputs, or a setting given on the
# command line, changes
STAGE_INPUTS_synth = $(FLOW_DIR)/config.mk $(sort $(wildcard $(RTL_DIR)/*.sv)) $(SDC_SOURCES)
STAGE_INPUTS_floorplan = $(FLOW_DIR)/config.mk $(addprefix $(FLOW_DIR)/, \
  floorplan.tcl pads.tcl scan_replace.tcl macros.tcl tapcell.tcl pdn.tcl pdn_pads.tcl \
  tracks.tcl fastroute.tcl)
STAGE_INPUTS_place = $(FLOW_DIR)/config.mk $(FLOW_DIR)/set_rc.tcl $(FLOW_DIR)/global_place_post.tcl \
  $(FLOW_DIR)/resize_pre.tcl $(FLOW_DIR)/place_repair.tcl \
  $(wildcard $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl)
EGRESS_CHECK_INPUTS = $(addprefix $(FLOW_DIR)/, egress_check.tcl egress_checks.sh sdc/func.sdc)
STAGE_INPUTS_cts = $(FLOW_DIR)/config.mk $(FLOW_DIR)/backend.mk $(FLOW_DIR)/cts_pre.tcl \
  $(FLOW_DIR)/cts_post.tcl $(addprefix $(FLOW_DIR)/, clock_edits.tcl cts_test.tcl eco_lib.tcl eco_edits.tcl set_rc.tcl \
  fastroute.tcl sdc/capture.sdc) $(EGRESS_CHECK_INPUTS)
STAGE_INPUTS_grt = $(FLOW_DIR)/config.mk $(FLOW_DIR)/backend.mk $(FLOW_DIR)/fastroute.tcl \
  $(FLOW_DIR)/clock_edits.tcl $(wildcard $(FLOW_DIR)/grt_*.tcl) $(EGRESS_CHECK_INPUTS)
STAGE_INPUTS_route = $(FLOW_DIR)/config.mk $(FLOW_DIR)/backend.mk $(wildcard $(FLOW_DIR)/route_*.tcl)
STAGE_INPUTS_eco = $(FLOW_DIR)/config.mk $(addprefix $(FLOW_DIR)/, eco_lib.tcl eco_edits.tcl \
  eco_timing.tcl eco_test.tcl eco_report.tcl eco_rounds.sh hold_slack.tcl hold_recovery.py set_rc.tcl fastroute.tcl sdc/flow.sdc \
  sdc/func_scan.sdc sdc/capture.sdc sdc/shift.sdc) $(EGRESS_CHECK_INPUTS)
STAGE_INPUTS_final = $(FLOW_DIR)/config.mk $(FLOW_DIR)/backend.mk $(wildcard $(FLOW_DIR)/final_*.tcl) \
  $(wildcard $(FLOW_DIR)/gds_*.py)

.PHONY: synth floorplan place cts grt route eco eco-report final timing clocks port-skew clock-branches census check-floorplan layout-png \
  clean-flow flow-force

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route_base.odb
eco: $(FLOW_RESULTS)/5_eco.odb
final: $(FLOW_RESULTS)/6_final.gds

# A stage's stamp holds its inputs' content and the command-line variables,
# sorted, since a sub-make sees them in another order than its parent, and
# without SIGNOFF_ARGS, which no stage reads. Unsorted, the project checks
# that 'make signoff' runs in sub-makes saw every stamp change and began the
# flow again from synthesis under the finished layout.
FLOW_COMMAND_VARIABLES = $(sort $(filter-out SIGNOFF_ARGS=%,$(-*-command-variables-*-)))

$(FLOW_STAMPS)/%.sum: flow-force
	@mkdir -p $(@D)
	@{ sha256sum $(STAGE_INPUTS_$*); echo '$(FLOW_COMMAND_VARIABLES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_SDC): flow-force
	@test -n "$(SDC_SOURCES)" || { echo "flow: no flow/sdc/func.sdc, give SDC_SOURCES" >&2; exit 1; }
	@mkdir -p $(@D)
	@cat $(SDC_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum $(FLOW_SDC)
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sum
	$(ORFS) do-place

# the tree, then the test-mode edits and hold of cts_test.tcl in a session of
# their own, which global routing reads as 4_cts.odb; the egress outputs, which
# the flow's own repair does not time (flow.sdc), are held to the plan's margins
# one corner a session, here and after global routing
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sum
	$(ORFS) do-cts
	mv $@ $(FLOW_RESULTS)/4_cts_tree.odb
	ECO_IN=$(FLOW_RESULTS)/4_cts_tree.odb ECO_OUT=$@ $(ECO_ENV) \
	  openroad -no_init -exit $(FLOW_DIR)/cts_test.tcl > $(FLOW_WORK)/cts_test.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/cts_test.log; exit 1; }
	grep "^eco:\|^worst slack\|^tns" $(FLOW_WORK)/cts_test.log
	$(ECO_ENV) $(FLOW_DIR)/egress_checks.sh $@ placement placement $(FLOW_WORK)/egress_4_cts \
	  || { rm -f $@; exit 1; }

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sum
	$(ORFS) do-5_1_grt
	$(ECO_ENV) $(FLOW_DIR)/egress_checks.sh $@ global_routing global_routing $(FLOW_WORK)/egress_5_1_grt \
	  || { rm -f $@; exit 1; }

$(FLOW_RESULTS)/5_route_base.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# repair on the extraction of the route, in rounds of two sessions each
# (eco_rounds.sh): functional setup, hold and design rules, then test-mode
# hold and a route of the changed nets only; each round ends with the timing
# of every mode on the extraction of its own route, and the rounds stop once
# it is met, at most six. sign-07 stopped after three with one output that
# its third route had put 0.02 pF over its limit, and a fourth round met every
# margin (runs/sign-07.rst). In sign-12 (runs/sign-12.rst) rounds 3 and 4 met
# timing with no design-rule miss but each missed one margin by a few
# picoseconds (hold 0.048 ns, then setup 0.092 ns): each round repairs to the
# margins on the extraction of the route before it, and its own full route
# moves the paths left at a margin. The cap only ends a run that has not met;
# the rounds before it are the same at any cap. The flow's final steps then
# read the result as 5_route.odb.
# A run stopped in round N resumes there with ECO_FROM_ROUND=N in the environment
# (eco_rounds.sh), which no stage stamp holds
ECO_ROUNDS = 6
# hold recovery ahead of round 1 (eco_rounds.sh, runs/hold-recovery.rst): hold
# cells with slack to spare over their own delay are taken out before the repair
ECO_HOLD_RECOVERY = 1
ECO_ENV = ECO_THREADS=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) ECO_WORK=$(FLOW_WORK)/eco \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
ECO_FUNC_SDC = $(FLOW_RESULTS)/5_route.sdc

$(FLOW_RESULTS)/5_eco.odb: $(FLOW_RESULTS)/5_route_base.odb $(FLOW_STAMPS)/eco.sum
	ECO_SDC=$(ECO_FUNC_SDC) ECO_ROUNDS=$(ECO_ROUNDS) ECO_HOLD_RECOVERY=$(ECO_HOLD_RECOVERY) \
	  $(ECO_ENV) $(FLOW_DIR)/eco_rounds.sh $< $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

# timing of the routed ECO database in each mode on its own extraction, four
# threads a mode: make eco-report
eco-report: $(FLOW_RESULTS)/5_eco.odb
	for mode in func capture shift; do \
	  ECO_IN=$< ECO_MODE=$$mode ECO_SDC=$(ECO_FUNC_SDC) $(ECO_ENV) ECO_THREADS=4 \
	    openroad -no_init -exit $(FLOW_DIR)/eco_report.tcl > $(FLOW_WORK)/eco_report_$$mode.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in func capture shift; do grep "^eco:\|^worst slack\|^tns" $(FLOW_WORK)/eco_report_$$mode.log; done; \
	exit $$status

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_eco.odb $(FLOW_STAMPS)/final.sum
	$(ORFS) do-final
	cp $@ $(FLOW_RESULTS)/6_final_pre_eco.odb
	ECO_IN=$(FLOW_RESULTS)/6_final_pre_eco.odb ECO_OUT=$@ openroad -no_init -exit $(FLOW_DIR)/eco_connect.tcl

# seal ring from the kit's PCell, merged by the flow, then the kit's metal fill on the
# merged layout without its Activ and GatPoly step, which does not finish on this die;
# gds_fill.py adds Activ and GatPoly fill in tiles and tops up Metal2 to Metal5 where
# the kit's fixed grid leaves 100 um tiles short
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
SEAL_RING = $(FLOW_WORK)/objects/sealring.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(FLOW_RESULTS)/6_final.def) \
	  -rd height=$$(awk '/^DIEAREA/ { print $$8 / 1000 }' $(FLOW_RESULTS)/6_final.def) \
	  -rd output=$(SEAL_RING)
	$(ORFS) SEAL_GDS=$(SEAL_RING) do-gds
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$(FLOW_RESULTS)/6_2_filled.gds -rd no_activ $(FLOW_RESULTS)/6_1_merged.gds
	klayout -zz -r $(FLOW_DIR)/gds_fill.py -rd input=$(FLOW_RESULTS)/6_2_filled.gds \
	  -rd output=$(FLOW_RESULTS)/6_3_fill.gds -rd threads=4
	mv $(FLOW_RESULTS)/6_3_fill.gds $@

# slow-corner timing and clock arrivals of any stage: make -f flow/flow.mk timing STAGE=4_cts
STAGE ?= 3_place
timing:
	STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb openroad -exit -no_splash -threads 4 \
	  $(FLOW_DIR)/report_timing.tcl | tee $(FLOW_WORK)/timing_$(STAGE).txt

clocks:
	STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb openroad -exit -no_splash -threads 4 \
	  $(FLOW_DIR)/clock_report.tcl | tee $(FLOW_WORK)/clocks_$(STAGE).txt

# clock arrival at the registers on port paths in a test mode, against their mean:
# make port-skew STAGE=4_cts SKEW_MODE=capture (or shift)
SKEW_MODE ?= capture
port-skew:
	STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb SDC_FILES=$(SKEW_MODE).sdc openroad -exit -no_splash -threads 4 \
	  $(FLOW_DIR)/port_skew.tcl | tee $(FLOW_WORK)/port_skew_$(SKEW_MODE)_$(STAGE).txt

# the tree cells ahead of the earliest and latest registers, and arrivals by branch kind
clock-branches:
	STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb openroad -exit -no_splash -threads 4 \
	  $(FLOW_DIR)/clock_branches.tcl | tee $(FLOW_WORK)/clock_branches_$(STAGE).txt

# clock network and hold cells by kind and master
census:
	STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb openroad -no_init -exit -no_splash \
	  $(FLOW_DIR)/cell_census.tcl | tee $(FLOW_WORK)/census_$(STAGE).txt

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	openroad -python -exit -no_splash $(FLOW_DIR)/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

layout-png: $(FLOW_RESULTS)/3_place.odb
	openroad -python -exit -no_splash $(FLOW_DIR)/layout_png.py $< $(FLOW_WORK)/3_place.png

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_STAMPS)
