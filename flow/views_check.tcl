# sta: the timing netlist read with one corner's SPEF and one mode's SDC
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
source $::env(FLOW_DIR)/views_libs.tcl

read_verilog $views_dir/daphnite.v
link_design daphnite
read_spef $views_dir/daphnite_$views_corner.spef
read_sdc $views_dir/daphnite_$mode.sdc
set_propagated_clock [all_clocks]

# A driver without parasitics is allowed only on a port, on the pad side of
# an I/O cell or where its net has no load (clock loads, spare cells).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  if { [get_ports -quiet $name] ne "" || [string match "u_pad_*/pad" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] <= 1 } {
    continue
  }
  if { [incr missing] <= 20 } {
    puts "Error: no parasitics on $name"
  }
}
if { $missing > 0 } {
  error "views: $missing loaded drivers without parasitics in daphnite_$views_corner.spef"
}

puts "views: read daphnite.v, daphnite_$views_corner.spef and daphnite_$mode.sdc"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
