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
extract $work after_$mode
report "after, $mode"
