# one corner (CORNER=slow or fast), the stage database, the project SDC and parasitics
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]

array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $corner_libs($corner) stdcell_lib io_lib sram_corner
read_liberty $platform_dir/lib/$stdcell_lib.lib
read_liberty $platform_dir/lib/$io_lib.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_db $::env(STAGE_ODB)

# the SDC measures port budgets from the tree once it exists
set ::clock_tree_built [expr { [llength [get_cells -quiet clkbuf_*]] > 0 }]
# SDC_FILES (names under flow/sdc) stands in for the functional pair, for a test mode
set sdc_files [expr { [info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : {func.sdc flow.sdc} }]
foreach sdc $sdc_files {
  if { [file exists $flow_dir/sdc/$sdc] } {
    read_sdc $flow_dir/sdc/$sdc
  } elseif { [info exists ::env(SDC_FILES)] } {
    error "sta: no flow/sdc/$sdc"
  }
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

source $flow_dir/set_rc.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}

# routed wires are extracted with the sign-off extraction's via resistance and
# its corner scaling of wire capacitance; the extracted values reach timing only
# through a SPEF file
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
  set parasitics "spef $::env(SPEF)"
} elseif { $routed } {
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef_file [file join [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }] sta_load_[pid].spef]
  write_spef $spef_file
  set scale [expr { $corner eq "slow" ? 1.12 : 0.88 }]
  set in [open $spef_file]
  set text [read $in]
  close $in
  if { ![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] } {
    error "no C_UNIT line in $spef_file"
  }
  set out [open $spef_file w]
  puts -nonewline $out $text
  close $out
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted, wire capacitance x $scale"
} elseif { [info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) } {
  # a global route in this session, with the flow's layer settings, before
  # detailed routing
  foreach {name layer} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if { ![info exists ::env($name)] } {
      set ::env($name) $layer
    }
  }
  source $flow_dir/fastroute.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global routing of this session"
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "sta: [file tail $::env(STAGE_ODB)], $corner corner, $parasitics parasitics,\
  [expr { $::clock_tree_built ? {propagated} : {ideal} }] clocks"
