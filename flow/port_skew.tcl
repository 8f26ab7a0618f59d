# Clock arrival at the registers on port paths in one mode, against their mean:
# the registers that time against an input or output port, which the sign-off
# command's clocks check holds within 3% of the period (500 ps with macros) of
# their mean. It reads a tree before sign-off and selects the registers in its
# own way; the sign-off command's figure is the one that counts.
# STAGE_ODB=... SDC_FILES=capture.sdc [CORNER=fast] [SPEF=...] [GLOBAL_ROUTE=1] [LIST=20]
#   openroad -exit flow/port_skew.tcl
source [file join [file dirname [file normalize [info script]]] sta_load.tcl]
if { !$::clock_tree_built } {
  error "port-skew: [file tail $::env(STAGE_ODB)] has no clock tree"
}
# late arrival of the rising clock edge at a clock pin, counted from the source
# edge that caused it (a falling one behind an inverted clock), in ns
proc clock_edge_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || ![regexp {\S+ (\S+) ([v^]) \(clock} [$path tag] -> clock edge] } {
    return ""
  }
  set time [$path arrival]
  if { $edge eq "v" } {
    set time [expr { $time - [[sta::find_clock $clock] time fall] }]
  }
  return [expr { $time * 1e9 }]
}

set list_count [expr { [info exists ::env(LIST)] ? $::env(LIST) : 20 }]
sta::find_timing

# register clock pins behind the data pins that input ports reach, and ahead of
# the output ports
set clock_pins {}
set ::sta_recovery_removal_checks_enabled 1
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
# each search's path ends are read before the next search, which frees them
foreach {from_to key count} {-from endpoint 1 -to startpoint 10000} {
  set ports [expr { $from_to eq "-from" ? [all_inputs] : [all_outputs] }]
  set options [expr { $count > 1 ? {-unique_paths_to_endpoint} : {} }]
  foreach path_end [find_timing_paths $from_to $ports -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count $count {*}$options -slack_max 1e30] {
    set inst [get_cells -quiet -of_objects [get_property $path_end $key]]
    if { [llength $inst] == 1 && [dict exists $registers [get_full_name $inst]] } {
      foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
        lappend clock_pins $clock_pin
      }
    }
  }
}
set arrivals [dict create]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if { [dict exists $arrivals $name] } {
    continue
  }
  set time [clock_edge_arrival $pin]
  if { $time eq "" } {
    continue
  }
  dict set arrivals $name $time
}
set count [dict size $arrivals]
if { $count == 0 } {
  error "port-skew: no clocked register on a port path"
}
set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / $count }]
set sorted [lsort -real -stride 2 -index 1 $arrivals]
set worst 0.0
dict for {name time} $arrivals {
  set worst [expr { max($worst, abs($time - $mean)) }]
}
puts [format "port-skew: %s, %s: %d port registers, mean %.3f ns, %.3f to %.3f ns, worst %.3f ns from the mean" \
  [file tail $::env(STAGE_ODB)] $sdc_files $count $mean [lindex $sorted 1] [lindex $sorted end] $worst]
foreach bar {0.9 1.0 1.1 1.2} {
  set over 0
  dict for {name time} $arrivals {
    if { abs($time - $mean) > $bar } {
      incr over
    }
  }
  puts [format "port-skew: %d registers more than %.1f ns from the mean" $over $bar]
}
puts "port-skew: latest"
foreach {name time} [lrange $sorted end-[expr { 2 * $list_count - 1 }] end] {
  puts [format "  %7.3f %s" $time $name]
}
puts "port-skew: earliest"
foreach {name time} [lrange $sorted 0 [expr { 2 * $list_count - 1 }]] {
  puts [format "  %7.3f %s" $time $name]
}
