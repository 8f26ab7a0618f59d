# timing of an ECO database in one mode, on extracted parasitics at the slow
# and fast corners; environment: ECO_IN, ECO_WORK, ECO_MODE (func: the flow's
# SDC with flow.sdc and func_scan.sdc; capture or shift: the mode's SDC),
# ECO_SDC for func, PLATFORM_DIR, FLOW_DIR, ECO_THREADS
set flow_dir $::env(FLOW_DIR)
set work $::env(ECO_WORK)
source $flow_dir/eco_lib.tcl

eco_read_views
eco_read_db $::env(ECO_IN)
set mode $::env(ECO_MODE)
if { $mode eq "func" } {
  read_sdc $::env(ECO_SDC)
  read_sdc $flow_dir/sdc/flow.sdc
  read_sdc $flow_dir/sdc/func_scan.sdc
} else {
  read_sdc $flow_dir/sdc/$mode.sdc
}
set_propagated_clock [all_clocks]
extract $work [expr { [info exists ::env(ECO_TAG)] ? "$::env(ECO_TAG)_" : "" }]after_$mode
report "after, $mode"

# one line for eco_rounds.sh; the board-facing pad pins are judged by their
# delay tables, not by these limits, so they are not counted
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -violators -format end
}
set rule_misses 0
foreach line [split $text "\n"] {
  if { [string match "*(VIOLATED)*" $line] && ![string match "u_pad_*" $line] } {
    incr rule_misses
  }
}
puts [format "eco-check %s setup %.3f hold %.3f rules %d" $mode \
  [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::worst_slack_cmd min] * 1e9 }] $rule_misses]
