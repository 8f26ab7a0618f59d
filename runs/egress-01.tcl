# STAGE_ODB=4_cts.odb CORNER=slow|fast openroad -no_init -exit runs/egress-01.tcl
# egress output timing at one corner, placement estimates, before and after
# a shorter second delay stage on the egress data lines whose path passes a
# gate and a buffer between the delay line and the scan-out multiplexer
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner $::env(CORNER)
lassign $libs($corner) stdcell io sram
read_liberty $platform_dir/lib/$stdcell.lib
read_liberty $platform_dir/lib/$io.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram.lib
}
read_db $::env(STAGE_ODB)
source $::env(FLOW_DIR)/set_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/func.sdc
set_propagated_clock [all_clocks]
set delay [expr { $corner eq "slow" ? "max" : "min" }]
proc rep { tag } {
  global delay
  estimate_parasitics -placement
  puts "== $tag"
  report_checks -to [get_ports {eg*_frame eg*_data*}] -path_delay $delay -format end -group_path_count 20
}
rep before
# the lines whose pad multiplexer's functional input is not driven by the line
set lines {}
foreach pin [get_pins u_pad_eg*_data_*/c2p] {
  regexp {u_pad_eg(\d)_data_(\d)} [get_full_name $pin] -> output bit
  set mux [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]
  set a0 [get_pins [get_full_name $mux]/A0]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $a0] -filter "direction == output"] 0]
  set master [get_property [$driver instance] ref_name]
  if { ![string match sg13g2_dlygate* $master] } {
    lappend lines "u_core.g_output\\\[$output\\\].u_egress.g_data_delay\\\[$bit\\\].u_data_delay.g_stage\\\[1\\\].u_cell"
    puts "gated line: eg${output}_data\[$bit\], functional input from [get_full_name [$driver instance]] ($master)"
  }
}
foreach cell {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
  foreach name $lines {
    # the delay cells are dont_touch so that repair keeps them; lifted for the swap
    unset_dont_touch [get_cells $name]
    replace_cell [get_cells $name] $cell
    set_dont_touch [get_cells $name]
  }
  rep "second stage $cell on [llength $lines] lines"
}
