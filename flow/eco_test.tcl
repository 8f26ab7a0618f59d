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

# Global routing: the guides stored in the database, from the flow's global
# route, stay. Routed afresh, the global router laid some unchanged nets on
# guides half as long again (route-03: an assigner net from 972 to 1,534 um
# of guide, and -1.78 ns of functional setup where route-02 had met it). The
# incremental calls below are those of the route-02 ECO; in a test session
# on this database, -end_incremental rerouted no net, so the detailed router
# works from the stored guides and finds its own way for nets without one.
global_route -start_incremental

# the hold cells of this repair lie on functional crossings (first-in
# first-out entries, synchronizer inputs, the SPI registers read in clk_core)
# and on inputs; the functional timing after routing is reported by
# eco_report.tcl, and sign-off judges every mode
estimate_parasitics -placement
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
global_route -end_incremental -congestion_report_file $work/eco_congestion.rpt

# A net whose guides no longer cover one of its pins, because a repair
# buffered it or moved its cells, keeps no guide: the detailed router then
# finds its own way, as it does for the nets that the ECO added. With its
# stale guides kept, one net that a repair buffer had cut short ran on
# Metal5 against the grid's straps over a bank, and 12 shorts stayed
# through every iteration.
proc pin_covered { iterm boxes } {
  set pin [$iterm getBBox]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { [$pin xMax] >= $x1 && [$pin xMin] <= $x2 && [$pin yMax] >= $y1 && [$pin yMin] <= $y2 } {
      return 1
    }
  }
  return 0
}
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set guides [$net getGuides]
  if { [llength $guides] == 0 } {
    continue
  }
  set boxes {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$net getITerms] {
    if { ![pin_covered $iterm $boxes] } {
      $net clearGuides
      incr cleared
      break
    }
  }
}
puts "eco: guides of $cleared nets with an uncovered pin cleared"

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
