# Scan data pins in the functional and memory-test modes, read by sign-off
# after func.sdc or mbist.sdc and by the routed ECO.
# test_mode is 0 by case analysis in these modes, so
# scan_enable = test_mode & spi_mosi is 0, and every SCE pin is on
# scan_enable (make scan-shift fails otherwise); each scan flip-flop then
# loads D and ignores SCD, but the kit's SCD checks carry no condition on
# SCE. The spare flip-flops, the only ones off scan_enable, have every input
# tied.
#
# The SCD setup and hold checks are switched off on every scan flip-flop in
# these modes, as the SCE case would do if the checks carried it. Paths that
# end on SCD then end nowhere: a false path in their place would override
# the crossing bounds of func.sdc and mbist.sdc, since chains stitched by
# location pass between clocks, and the scan inputs' delay cells (Test
# modes, Tester timing) would be judged against the ingress budget.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"]
set_disable_timing -from CLK -to SCD $scan_flops ;# SCD is not selected while SCE is low
