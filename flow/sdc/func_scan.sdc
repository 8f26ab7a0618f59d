# Scan data pins in the functional and memory-test modes, read by sign-off
# after func.sdc or mbist.sdc and by the routed ECO.
# test_mode is 0 by case analysis in these modes, so
# scan_enable = test_mode & spi_mosi is 0, and every SCE pin is on
# scan_enable (make scan-shift fails otherwise); each scan flip-flop then
# loads D and ignores SCD, but the kit's SCD checks carry no condition on
# SCE. The spare flip-flops, the only ones off scan_enable, have every input
# tied. The scan inputs carry delay cells on their SCD branches for the
# test-mode hold (Test modes, Tester timing), which the functional limits on
# inI_data would otherwise judge.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"]
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"] ;# SCD is not selected while SCE is low
