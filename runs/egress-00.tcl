# STAGE_ODB=4_cts.odb FLOW_DIR=flow openroad -no_init -exit runs/egress-00.tcl
# egress output timing, slow corner, placement estimates, before and after
# moving each delay line's first stage beside its second
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} { read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib }
read_db $::env(STAGE_ODB)
source $::env(FLOW_DIR)/set_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/func.sdc
set_propagated_clock [all_clocks]
proc rep {tag} {
  estimate_parasitics -placement
  puts "== $tag"
  report_checks -to [get_ports {eg*_frame eg*_data*}] -path_delay max -format end -group_path_count 20
  report_checks -to [get_ports {eg*_frame eg*_data*}] -path_delay min -format end -group_path_count 20
}
rep before
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(u_core\.g_output\\\[\d\\\]\.u_egress\.(u_frame_delay|g_data_delay\\\[\d\\\]\.u_data_delay))\.g_stage\\\[0\\\]\.u_cell$} $name -> line] } { continue }
  set next [$block findInst "$line.g_stage\\\[1\\\].u_cell"]
  if { $next eq "NULL" } { puts "missing $line"; continue }
  lassign [$inst getLocation] x0 y0
  lassign [$next getLocation] x1 y1
  set distance [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0 }]
  puts "$line $distance um"
  if { $distance > 100 } {
    $inst setLocation $x1 $y1
    incr moved
  }
}
puts "stage0 moved $moved"
detailed_placement
rep after
