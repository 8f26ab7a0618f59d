# own checks on the flow's results, after the latest stage that exists
.PHONY: own-checks spare-distance utilization ir-workload antenna-strict fill-timing

CHECKS_WORK = $(PROJECT_DIR)/build/checks
CHECKS_ODB = $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)
CHECKS_SDC = $(firstword $(wildcard $(FLOW_RESULTS)/6_final.sdc) $(FLOW_RESULTS)/3_place.sdc)
CHECKS_SPEF = $(wildcard $(FLOW_RESULTS)/6_final.spef)
CHECKS_NETLIST = $(FLOW_RESULTS)/6_final.v
CHECKS_GDS = $(FLOW_RESULTS)/6_final.gds

# every check runs, and the target fails if any did
own-checks:
	@status=0; \
	for check in spare-distance utilization ir-workload antenna-strict fill-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

spare-distance:
	openroad -python -exit -no_splash $(PROJECT_DIR)/scripts/spare_distance.py $(CHECKS_ODB)

utilization:
	openroad -python -exit -no_splash $(PROJECT_DIR)/scripts/utilization.py $(CHECKS_ODB) \
	  $(FLOW_RESULTS)/2_floorplan.odb

# activity from a window of the bench's workload run on the final netlist
ir-workload:
	$(PROJECT_DIR)/scripts/ir_workload.sh $(CHECKS_ODB) $(CHECKS_SDC) $(CHECKS_NETLIST) $(CHECKS_WORK)/ir $(CHECKS_SPEF)

# the strict deck can take over half an hour on the whole die
antenna-strict:
	$(PROJECT_DIR)/scripts/antenna_strict.sh $(CHECKS_GDS) daphnite $(CHECKS_WORK)/antenna

# the routed database with the fill of the final layout, every mode at the slow and fast corners
fill-timing:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PROJECT_DIR)/scripts/fill_timing.sh \
	  $(FLOW_RESULTS)/6_final.odb $(CHECKS_GDS) $(CHECKS_WORK)/fill $(NUM_CORES)
