# STAGE_ODB=db [SPEF=slow.spef] CORNER=slow openroad -no_init -exit runs/sram-inputs.tcl
# slew at every SRAM input that is not a clock or tied, with its driver, the
# driver's load count and the driver-to-pin distance (um, Manhattan), on
# placement estimates or, with SPEF, on an extraction; one line a pin:
#   SIN pin slew_ns driver_cell loads distance_um
source [file join [file dirname [file normalize [info script]]] .. flow sta_load.tcl]
if { ![info exists ::env(SPEF)] && !$routed } {
  estimate_parasitics -placement
}
set count 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
               -filter "direction == input"] {
  set net [get_nets -of_objects $pin]
  if { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" } {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set ref [get_property [$driver instance] ref_name]
  if { [string match sg13g2_tie* $ref] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    error "sram-inputs: no slew at [get_full_name $pin]"
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
  set distance [ord::dbu_to_microns [expr { abs([$box xMin] - $x) + abs([$box yMin] - $y) }]]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts [format "SIN %s %.3f %s %d %.0f" [get_full_name $pin] $slew $ref $loads $distance]
  incr count
}
if { $count == 0 } {
  error "sram-inputs: no SRAM input found"
}
puts "sram-inputs: $count pins"
