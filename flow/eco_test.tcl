# ECO on the routed database, second session of a round: hold in the test
# modes, where every domain runs from the clk_core pad and the functional
# crossings become paths of one clock, on the extraction of the route; then
# the design is routed again in detail, with new guides only for the nets of
# cells that this round added, resized or moved
# environment: ECO_IN, ECO_OUT, ECO_CHANGED, ECO_WORK, ECO_TAG, PLATFORM_DIR,
# FLOW_DIR, ECO_THREADS
set flow_dir $::env(FLOW_DIR)
set work $::env(ECO_WORK)
source $flow_dir/eco_lib.tcl

eco_read_views
eco_read_db $::env(ECO_IN)
read_sdc $flow_dir/sdc/capture.sdc
# hold of both test modes at once: with the scan enable left free and SCD
# timed, the shift paths into SCD and the capture paths into D are repaired
# together
unset_case_analysis [get_ports spi_mosi]
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"]
unset_path_exceptions -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set decap_masters {sg13g2_decap_4 sg13g2_decap_8}

# the first session's new nets have no wire yet and are taken as ideal
extract $work $::env(ECO_TAG)_test_before
report "$::env(ECO_TAG), test-mode hold, before"
set places_before [cell_places $block]
repair_timing -hold -hold_margin 0.1 -verbose
repair_design_all_nets 1
legalize $block $places_before $decap_masters

# cells changed in either session; their nets take new guides
set changed [dict create]
set in [open $::env(ECO_CHANGED)]
foreach name [split [string trim [read $in]] "\n"] {
  dict set changed $name 1
}
close $in
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places_before $name] || [dict get $places_before $name] ne
       [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    dict set changed $name 1
  }
}
set reguided [dict create]
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set reguided [$net getName] 1
    }
  }
}

# Every signal and clock net is routed again in detail. A route of the
# changed nets alone, over the wires read back from the database, did not
# converge: on route-06, with two cells resized and their two nets unrouted,
# the router's first pass reported 1,264 violations and its second 1,233,
# each pass sweeping the whole die (11 minutes at four threads).
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: [dict size $changed] cells changed, wires of $unrouted nets removed"

# decap back in the free rows before detailed routing, as in the first route
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2} } {
    odb::dbInst_destroy $inst
  }
}
global_connect

# Guides. A net keeps its stored guides unless one of its cells changed or
# they miss one of its pins; the others take theirs from a global route of
# the whole design, after which the kept guides are put back. A global route
# of every net alone had laid unchanged nets on guides half as long again
# (route-03: an assigner net from 972 to 1,534 um, and -1.78 ns of functional
# setup).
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
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $reguided [$net getName]] } {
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
  }
}
global_route -congestion_report_file $work/$::env(ECO_TAG)_congestion.rpt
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
puts "eco: stored guides kept on [dict size $kept] nets, the others on new guides"

# detailed routing with the flow's settings, then antenna repair
set route_args [list \
  -or_seed 1 -verbose 1 -output_drc $work/$::env(ECO_TAG)_route_drc.rpt]
detailed_route {*}$route_args
set antenna_rounds 0
set violations [check_antennas]
while { $violations > 0 && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
  set left [check_antennas]
  puts "eco: antenna pass $antenna_rounds, $violations violating nets before, $left after"
  if { $left >= $violations } {
    break
  }
  set violations $left
}
check_antennas -report_file $work/$::env(ECO_TAG)_antennas.log
if { ![design_is_routed] } {
  error "eco: unrouted nets after detailed routing"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(ECO_OUT)
