# cells and flip-flops per unit, in the form of the table in the design specification
UNIT_SIZE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: unit-size
unit-size:
	python3 $(PROJECT_DIR)/scripts/unit_size.py $(UNIT_SIZE_NETLIST) --estimate 30000 --rst
