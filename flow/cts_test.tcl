# Test-mode structure and hold, between the tree and global routing, so that
# the flow's own route carries them: the rule edits of eco_edits.tcl that need
# no routed wire, then hold in both test modes on placement estimates. In
# the earlier flow these ran on the routed database and cost two full
# reroutes (1,534 hold buffers in route-03's second ECO session).
# environment: ECO_IN, ECO_OUT, PLATFORM_DIR, FLOW_DIR, ECO_THREADS
set flow_dir $::env(FLOW_DIR)
source $flow_dir/eco_lib.tcl
source $flow_dir/eco_edits.tcl

eco_read_views
eco_read_db $::env(ECO_IN)
set block [ord::get_db_block]

egress_drive
egress_delay_placement
egress_gated_lines
test_input_delays
spi_miso_clock_tap
sram_input_buffers
detailed_placement
check_placement

# hold of shift and capture at once, with the scan enable free and SCD timed
read_sdc $flow_dir/sdc/capture.sdc
set_propagated_clock [all_clocks]
# the synchronizer's clock delay against the capture mode's port registers
link_reset_clock_delay
detailed_placement
check_placement
unset_case_analysis [get_ports spi_mosi]
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"]
unset_path_exceptions -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"]
estimate_parasitics -placement
report "test-mode hold, before"

clock_pin_buffers
repair_timing -hold -hold_margin 0.1 -verbose
repair_design_all_nets 1
detailed_placement
check_placement
estimate_parasitics -placement
report "test-mode hold, after"

write_db $::env(ECO_OUT)
