# ECO on the routed database, second session: hold in the test modes, where
# every domain runs from the clk_core pad and the functional crossings become
# paths of one clock, repaired on placement estimates; then every wire is
# routed again
# environment: ECO_IN, ECO_OUT, ECO_WORK, PLATFORM_DIR, FLOW_DIR, ECO_THREADS
set flow_dir $::env(FLOW_DIR)
set work $::env(ECO_WORK)
source $flow_dir/eco_lib.tcl

eco_read_views
eco_read_db $::env(ECO_IN)
read_sdc $flow_dir/sdc/capture.sdc
# hold of both test modes at once: with the scan enable left free and SCD
# timed, the shift paths into SCD and the capture paths into D are repaired
# together (route-03, repaired in capture alone, missed shift hold on three
# SCD paths by up to 0.055 ns)
unset_case_analysis [get_ports spi_mosi]
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"]
unset_path_exceptions -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set decap_masters {sg13g2_decap_4 sg13g2_decap_8}


# the hold cells of this repair lie on functional crossings (first-in
# first-out entries, synchronizer inputs, the SPI registers read in clk_core)
# and on inputs; the functional timing after routing is reported by
# eco_report.tcl, and sign-off judges every mode
# Parasitics: placement estimates in the second session. In the fourth
# (ECO_HOLD_PARASITICS = extract) the database still carries the second
# session's route, so its extraction is read instead; on estimates the
# clock nets' delays differ from the routed tree's, and route-04 kept a
# shift-mode hold miss of -0.105 ns at the slow corner (a read register of
# bank 1 into the gated bank_data register of output 0) after a repair with
# a 0.1 ns margin.
set hold_parasitics placement
if { [info exists ::env(ECO_HOLD_PARASITICS)] } {
  set hold_parasitics $::env(ECO_HOLD_PARASITICS)
}
if { $hold_parasitics eq "extract" } {
  extract $work hold_before
} elseif { $hold_parasitics eq "placement" } {
  estimate_parasitics -placement
} else {
  error "eco: ECO_HOLD_PARASITICS is $hold_parasitics, not placement or extract"
}
report "test-mode hold, before ($hold_parasitics)"
set places_before [cell_places $block]
repair_timing -hold -hold_margin 0.1 -verbose
repair_design_all_nets 1
legalize $block $places_before $decap_masters

# every signal and clock net is routed again in detail: on this database the
# router takes an incremental pass as a fresh route laid over the old wires
# (525,613 violations after its first pass), and it cannot read back the
# extended path ends that it wrote at the srams' off-grid pins (DRT-1010)
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: wires of $unrouted nets removed"

# decap back in the free rows before detailed routing, as in the first route
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2} } {
    odb::dbInst_destroy $inst
  }
}
global_connect

# Guides. The nets whose stored guides, from the flow's global route, still
# cover every pin keep them. A net that a repair buffered or whose cells
# moved may have a pin outside its guides (one such net, cut short by a
# repair buffer, ran on Metal5 against the grid's straps over a bank and
# kept 12 shorts through every iteration), and the nets that the ECO added
# have none; with the guides of 511 such nets cleared, detailed routing
# ended without violations but with nets unrouted. Both
# kinds take their guides from a global route of the whole design, after
# which the kept guides are put back. A global route of every net alone had
# laid unchanged nets on guides half as long again (route-03: an assigner
# net from 972 to 1,534 um, and -1.78 ns of functional setup).
proc pin_covered { iterm boxes } {
  set pin [$iterm getBBox]
  foreach box $boxes {
    lassign $box layer via x1 y1 x2 y2 congested
    if { [$pin xMax] >= $x1 && [$pin xMin] <= $x2 && [$pin yMax] >= $y1 && [$pin yMin] <= $y2 } {
      return 1
    }
  }
  return 0
}
set kept [dict create]
set fresh 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  set covered [expr { [llength $boxes] > 0 }]
  foreach iterm [$net getITerms] {
    if { !$covered } {
      break
    }
    set covered [pin_covered $iterm $boxes]
  }
  if { $covered } {
    dict set kept [$net getName] $boxes
  } else {
    incr fresh
  }
}
global_route -congestion_report_file $work/eco_congestion.rpt
foreach name [dict keys $kept] {
  set net [$block findNet $name]
  $net clearGuides
  foreach box [dict get $kept $name] {
    lassign $box layer via x1 y1 x2 y2 congested
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via $rect $congested
  }
}
puts "eco: stored guides kept on [dict size $kept] nets, $fresh nets on new guides"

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
