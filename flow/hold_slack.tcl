# Hold slack and own delay of every repair hold cell (hold*) of a routed
# database, one mode and one corner a session, for hold_recovery.py; with
# HOLD_EXTRACT=1 the session only extracts the database (eco_lib.tcl's
# extraction, both corners' SPEF written to HOLD_SPEF_PREFIX.{slow,fast}.spef).
# environment: ECO_IN, HOLD_MODE (func or test), HOLD_CORNER (slow or fast),
# HOLD_SPEF_PREFIX, HOLD_OUT, ECO_SDC, ECO_WORK, PLATFORM_DIR, FLOW_DIR, ECO_THREADS
set flow_dir $::env(FLOW_DIR)
source $flow_dir/eco_lib.tcl
set prefix $::env(HOLD_SPEF_PREFIX)

if { [info exists ::env(HOLD_EXTRACT)] && $::env(HOLD_EXTRACT) } {
  eco_read_views
  eco_read_db $::env(ECO_IN)
  extract [file dirname $prefix] [file tail $prefix]
  puts "hold-slack: extracted [file tail $::env(ECO_IN)] to $prefix.{slow,fast}.spef"
  exit 0
}

# one corner: with both loaded, the per-pin arrivals and slacks are the worst
# over the corners, and a cell's delay at the fast corner would be set against
# the slow corner's slack
set corner $::env(HOLD_CORNER)
set_thread_count $::env(ECO_THREADS)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $corner_libs($corner) stdcell io sram
read_liberty $::env(PLATFORM_DIR)/lib/$stdcell.lib
read_liberty $::env(PLATFORM_DIR)/lib/$io.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram.lib
}
eco_read_db $::env(ECO_IN)

# the constraints of the repairs that insert the cells: the ECO's functional
# SDC (eco_timing.tcl), and both test modes at once (eco_test.tcl)
if { $::env(HOLD_MODE) eq "func" } {
  read_sdc $::env(ECO_SDC)
  read_sdc $flow_dir/sdc/flow.sdc
  read_sdc $flow_dir/sdc/func_scan.sdc
} elseif { $::env(HOLD_MODE) eq "test" } {
  read_sdc $flow_dir/sdc/capture.sdc
  unset_case_analysis [get_ports spi_mosi]
  set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"]
  unset_path_exceptions -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"]
} else {
  error "hold-slack: no mode '$::env(HOLD_MODE)'"
}
set_propagated_clock [all_clocks]
read_spef $prefix.$corner.spef
report_worst_slack -min -digits 3

# name, master, hold slack through the cell (ns, INF if no timed path), its
# larger edge delay (ns), the cell driving its input, its loads, the fanout
# that its driver would have without it, and the half-perimeter of its output
# net's pins (um), the wire that its driver would take over
set block [ord::get_db_block]
set out [open $::env(HOLD_OUT) w]
set count 0
foreach inst [get_cells -quiet hold*] {
  set name [get_full_name $inst]
  set output [get_pins $name/X]
  set input [get_pins $name/A]
  set slack [get_property $output slack_min]
  set delay NA
  catch {
    set delay [expr { max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                          [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]) * 1.0 }]
  }
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  set loads [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  set odb_inst [$block findInst $name]
  set input_net [[$odb_inst findITerm A] getNet]
  set output_net [[$odb_inst findITerm X] getNet]
  set fanout [expr { [llength [$input_net getITerms]] + [llength [$input_net getBTerms]] - 2
                     + [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] - 1 }]
  set xs {}
  set ys {}
  foreach iterm [$output_net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if { $ok } {
      lappend xs $x
      lappend ys $y
    }
  }
  set hpwl [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
  puts $out [join [list $name [get_property $inst ref_name] $slack $delay \
    [expr { [llength $driver] == 1 ? [get_full_name $driver] : "-" }] \
    [join [lmap load $loads { get_full_name $load }] ,] $fanout [format %.1f $hpwl]] "\t"]
  incr count
}
close $out
if { $count == 0 } {
  error "hold-slack: no hold cell in [file tail $::env(ECO_IN)]"
}
puts "hold-slack: $count hold cells, $::env(HOLD_MODE) mode, $corner corner"
