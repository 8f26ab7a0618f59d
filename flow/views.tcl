# Runs once per corner, because with several corners loaded the fast model
# takes slow delays and hides its hold misses.
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set sdc_dir $::env(FLOW_DIR)/sdc
source $::env(FLOW_DIR)/views_libs.tcl

# final database, functional constraints, sign-off extraction of this corner
read_db $::env(VIEWS_ODB)
read_sdc $sdc_dir/func.sdc
read_sdc $sdc_dir/func_scan.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

puts "views: $corner corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The forwarded clocks are generated on the egress ports, and the model would
# relate each egI_clk pin to itself, an arc that readers drop. Without them the
# model gives egI_clk and egI_data both against clk_link, so the window at the
# pins follows from the difference.
delete_generated_clock [get_clocks {eg0_clk eg1_clk eg2_clk eg3_clk}]
write_timing_model -library_name daphnite_$corner -cell_name daphnite $views_dir/daphnite_$corner.lib
