# memory BIST of the final netlist in Icarus, with slow-corner SDF from
# sign-off's extraction
MBIST_WORK ?= $(PROJECT_DIR)/build/mbist_final
MBIST_ODB ?= $(FLOW_RESULTS)/6_final.odb
MBIST_NETLIST ?= $(FLOW_RESULTS)/6_final.v
MBIST_SPEF ?= $(PROJECT_DIR)/build/signoff/daphnite/parasitics/slow_1p08V_125C.spef
MBIST_SRAM_MODELS ?=

.PHONY: mbist-final
mbist-final:
	python3 $(PROJECT_DIR)/scripts/mbist_final.py --odb $(MBIST_ODB) --netlist $(MBIST_NETLIST) \
	  --spef $(MBIST_SPEF) --work $(MBIST_WORK) $(addprefix --sram-model ,$(MBIST_SRAM_MODELS))
