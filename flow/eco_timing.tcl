# timing and design-rule ECO on the routed database, repaired on extracted
# parasitics and routed again incrementally
# environment: ECO_IN, ECO_SDC, ECO_OUT, ECO_WORK, PLATFORM_DIR, FLOW_DIR, ECO_THREADS
set flow_dir $::env(FLOW_DIR)
set work $::env(ECO_WORK)
file mkdir $work
set_thread_count $::env(ECO_THREADS)

# both corners with the macro and pad views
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
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
read_sdc $flow_dir/sdc/flow.sdc
set_propagated_clock [all_clocks]
source $flow_dir/set_rc.tcl
foreach {name layer} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $layer
  }
}
source $flow_dir/fastroute.tcl
set_dont_use [get_lib_cells {*/sg13g2_IOPad* */sg13g2_buf_1}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# via resistance per cut as the sign-off extraction takes it
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $via] setResistance $ohms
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

extract $work before
report before

# plain fill out, decap kept where no new cell needs the room
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set decap_masters {sg13g2_decap_4 sg13g2_decap_8}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
set places_before [cell_places $block]

repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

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
legalize $block $places_before $decap_masters

# the repair above saw its own new nets without wire, so the design rules are
# repaired once more on placement estimates; the global routes of nets whose
# cells the legalizer moved are incomplete here (RSZ-0074)
estimate_parasitics -placement
set places_repaired [cell_places $block]
repair_design -slew_margin 20 -cap_margin 20 -verbose
legalize $block $places_repaired $decap_masters

# every signal and clock net is routed again on the updated guides: on this
# database the router takes an incremental pass as a fresh route laid over the
# old wires (525,613 violations after its first pass), and it cannot read back
# the extended path ends that it wrote at the srams' off-grid pins (DRT-1010)
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $places_before $name] || [dict get $places_before $name] ne $place } {
    incr changed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $changed cells new, resized or moved; wires of $unrouted nets removed"

# decap back in the free rows before detailed routing, as in the first route
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2} } {
    odb::dbInst_destroy $inst
  }
}
global_connect
global_route -end_incremental

# detailed routing with the flow's settings, then antenna repair
set route_args [list \
  -or_seed 1 -verbose 1 -output_drc $work/eco_route_drc.rpt]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $work/eco_antennas.log
if { ![design_is_routed] } {
  error "eco: unrouted nets after detailed routing"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(ECO_OUT)

extract $work after
report after
