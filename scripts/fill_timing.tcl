# one mode at one corner on one extraction; environment: FILL_ODB, FILL_SPEF,
# FILL_CORNER (slow or fast), FILL_MODE, FILL_SDC (the mode's files in order),
# FILL_THREADS, PLATFORM_DIR
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set_thread_count $::env(FILL_THREADS)

# libraries of the one corner
array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if { ![info exists corner_libs($corner)] } {
  error "fill-timing: no corner $corner"
}
lassign $corner_libs($corner) stdcell io sram
read_liberty $platform_dir/lib/$stdcell.lib
read_liberty $platform_dir/lib/$io.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram.lib
}
read_db $::env(FILL_ODB)

# constraints of the mode, with the checks that sign-off adds
set ::clock_tree_built 1
foreach sdc $::env(FILL_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_spef $::env(FILL_SPEF)
with_output_to_variable annotation {
  report_parasitic_annotation
}
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  error "fill-timing: no count of unannotated drivers in the annotation report"
}

# worst path of each kind
proc worst { delay args } {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $ends] == 0 } {
    return ""
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if { ![string is double -strict $slack] } {
    error "fill-timing: no $delay slack at [get_full_name [get_property $end endpoint]]"
  }
  return [list $slack [get_full_name [get_property $end endpoint]]]
}

set line "fill-timing $mode $corner unannotated $unannotated"
foreach delay {max min} {
  set found [worst $delay]
  if { $found eq "" } {
    error "fill-timing: no $delay path in $mode at $corner"
  }
  append line [format " %s %.4f %s" $delay {*}$found]
}

# the egress outputs, each of which must be timed
set ports [get_ports {eg*_data[*] eg*_frame}]
if { [llength $ports] != 20 } {
  error "fill-timing: [llength $ports] egress outputs found, 20 expected"
}
foreach delay {max min} {
  set egress ""
  foreach port $ports {
    set found [worst $delay -to $port]
    if { $found eq "" } {
      error "fill-timing: no $delay path to [get_full_name $port] in $mode at $corner"
    }
    if { $egress eq "" || [lindex $found 0] < [lindex $egress 0] } {
      set egress $found
    }
  }
  append line [format " egress_%s %.4f %s" $delay {*}$egress]
}
puts $line
