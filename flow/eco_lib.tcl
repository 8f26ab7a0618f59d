# procedures shared by the ECO sessions (eco_timing.tcl, eco_test.tcl,
# eco_report.tcl); environment: PLATFORM_DIR, FLOW_DIR, ECO_THREADS

# the slow and fast corners with the macro and pad views
proc eco_read_views {} {
  set_thread_count $::env(ECO_THREADS)
  set platform_dir $::env(PLATFORM_DIR)
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  define_corners slow fast
  foreach {corner stdcell io sram} {
    slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $platform_dir/lib/$stdcell.lib
    read_liberty -corner $corner $platform_dir/lib/$io.lib
    foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
      read_liberty -corner $corner $sram_dir/lib/${macro}_$sram.lib
    }
  }
}

# the database with the flow's layer settings; via resistance per cut as the
# sign-off extraction takes it
proc eco_read_db { odb } {
  read_db $odb
  source $::env(FLOW_DIR)/set_rc.tcl
  foreach {name layer} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if { ![info exists ::env($name)] } {
      set ::env($name) $layer
    }
  }
  source $::env(FLOW_DIR)/fastroute.tcl
  set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_buf_1}]
  set tech [ord::get_db_tech]
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $via] setResistance $ohms
  }
}

# extraction at nominal; wire capacitance 12% up at the slow corner and 12%
# down at the fast one, as the sign-off extraction scales it
proc extract { work tag } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $work/$tag.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $work/$tag.spef]
    set out [open $work/$tag.$corner.spef w]
    set text [read $in]
    close $in
    if { ![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] } {
      error "no C_UNIT line in $work/$tag.spef"
    }
    puts -nonewline $out $text
    close $out
    read_spef -corner $corner $work/$tag.$corner.spef
  }
}

proc report { tag } {
  puts "eco: timing $tag"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end -max_count 20
}

proc cell_places { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# new and resized cells are legalized into room made by taking out the decap
# around each of them; with every cell locked but those, one hold buffer found
# no site (DPL-0036), so the legalizer may shift neighbours too
proc legalize { block places decap_masters } {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $places $name]
         || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName] } {
      lappend moved $inst
    }
  }
  set margin_x [ord::microns_to_dbu 12.0]
  set margin_y [ord::microns_to_dbu 4.0]
  set bucket [ord::microns_to_dbu 50.0]
  set decaps [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $decap_masters } {
      lassign [$inst getLocation] x y
      dict lappend decaps "[expr { $x / $bucket }],[expr { $y / $bucket }]" $inst
    }
  }
  set removed 0
  foreach inst $moved {
    set box [$inst getBBox]
    set x1 [expr { [$box xMin] - $margin_x }]
    set y1 [expr { [$box yMin] - $margin_y }]
    set x2 [expr { [$box xMax] + $margin_x }]
    set y2 [expr { [$box yMax] + $margin_y }]
    for { set bx [expr { $x1 / $bucket - 1 }] } { $bx <= $x2 / $bucket } { incr bx } {
      for { set by [expr { $y1 / $bucket - 1 }] } { $by <= $y2 / $bucket } { incr by } {
        if { ![dict exists $decaps "$bx,$by"] } {
          continue
        }
        set kept {}
        foreach decap [dict get $decaps "$bx,$by"] {
          set decap_box [$decap getBBox]
          if { [$decap_box xMax] > $x1 && [$decap_box xMin] < $x2
               && [$decap_box yMax] > $y1 && [$decap_box yMin] < $y2 } {
            odb::dbInst_destroy $decap
            incr removed
          } else {
            lappend kept $decap
          }
        }
        dict set decaps "$bx,$by" $kept
      }
    }
  }
  detailed_placement
  check_placement
  puts "eco: $removed decap cells taken out, [llength $moved] new or resized cells legalized"
}

# repair_design skips nets that case analysis holds constant, and in the
# functional modes that is the whole test_mode and scan-enable network, whose
# slew sign-off judges in every mode; the design rules are therefore repaired
# with test_mode free, and timing with it held again at the mode's value
proc repair_design_all_nets { test_mode_value } {
  set test_mode [get_ports test_mode]
  unset_case_analysis $test_mode
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set_case_analysis $test_mode_value $test_mode
}

# cells added, resized or moved since places were taken, one name a line,
# for the route of the changed nets
proc write_changed { block places file } {
  set out [open $file w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { [dict exists $places $name] && [dict get $places $name] eq $now } {
      continue
    }
    puts $out $name
    incr count
  }
  close $out
  puts "eco: $count cells added, resized or moved"
}
