# sta: the timing model of the die at one corner, instantiated in a board-level
# wrapper with a clock on every clock pin of the model
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
read_liberty $views_dir/daphnite_$corner.lib

set ports {}
set widths [dict create]
foreach pin [get_lib_pins daphnite_$corner/daphnite/*] {
  set name [get_name $pin]
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    dict incr widths $bus
  } else {
    lappend ports [list $name [get_property $pin direction]]
  }
}
set wrapper [file join $::env(VIEWS_WORK) daphnite_board_$corner.v]
set out [open $wrapper w]
puts $out "module daphnite_board ([join [lmap port $ports { lindex $port 0 }] {, }]);"
foreach port $ports {
  lassign $port name direction
  set range [expr { [dict exists $widths $name] ? "\[[expr { [dict get $widths $name] - 1 }]:0\] " : "" }]
  puts $out "  $direction $range$name;"
}
puts $out "  daphnite u_die ([join [lmap port $ports { format .%s(%s) [lindex $port 0] [lindex $port 0] }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design daphnite_board

set clocks {}
foreach pin [get_lib_pins daphnite_$corner/daphnite/*] {
  if { [get_property $pin is_clock] && [get_property $pin direction] eq "input" } {
    lappend clocks [get_name $pin]
    create_clock -name [get_name $pin] -period 10.0 [get_ports [get_name $pin]]
  }
}

sta::redirect_string_begin
report_checks -unconstrained -path_delay min_max -group_path_count 1000 -format end
set paths [sta::redirect_string_end]
set ends [regexp -all -line {^\S+ \(\S+\)} $paths]
puts "views: read daphnite_$corner.lib, [llength $ports] ports, clocks [join $clocks {, }], $ends path ends"
if { $ends == 0 } {
  error "views: no path through the model in daphnite_$corner.lib"
}
