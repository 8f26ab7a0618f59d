# clocks: every domain runs from the clk_core pad through its test multiplexer
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# egI_clk forwards the clk_core pad clock in test mode and the tester does not
# compare it, so it is timed as a clock and not as a data output.
create_generated_clock -name eg0_clk -source [get_ports clk_core] -divide_by 1 [get_ports eg0_clk]
create_generated_clock -name eg1_clk -source [get_ports clk_core] -divide_by 1 [get_ports eg1_clk]
create_generated_clock -name eg2_clk -source [get_ports clk_core] -divide_by 1 [get_ports eg2_clk]
create_generated_clock -name eg3_clk -source [get_ports clk_core] -divide_by 1 [get_ports eg3_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode, scan enable on spi_mosi
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports spi_mosi]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# every pin against the test clock, the reset pads included
set test_inputs [get_ports {in*_clk in*_frame in*_data[*] eg*_credit clk_link spi_sclk spi_cs_n rst_core_n rst_link_n rst_spi_n}]
set_input_delay -clock clk_core -max 10.0 $test_inputs
set_input_delay -clock clk_core -min 0.0 $test_inputs

set test_outputs [get_ports {eg*_data[*] eg*_frame spi_miso}]
set_output_delay -clock clk_core -max 10.0 $test_outputs
set_output_delay -clock clk_core -min 0.0 $test_outputs

# With the scan enable at 0 every scan flip-flop loads D and ignores SCD, but
# the kit's SCD checks carry no condition on SCE, so they are cut here.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"]
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"] ;# SCD is not selected while SCE is low
