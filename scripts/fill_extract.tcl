# environment: FILL_ODB, FILL_SPEF, optional FILL_BOXES (from fill_shapes.py)
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $via] setResistance $ohms
}

# OpenRCX takes a shape into account only when it belongs to a power or ground
# net. As dbFill, as an obstruction or on a signal net the fill changes no
# capacitance, so it is put on a ground net of its own and every coupling to
# it is counted as capacitance to ground.
if { [info exists ::env(FILL_BOXES)] } {
  set in [open $::env(FILL_BOXES)]
  if { [gets $in header] < 0 || ![regexp {^dbu ([0-9.eE+-]+)$} $header -> gds_dbu] } {
    error "fill-extract: $::env(FILL_BOXES) has no dbu line"
  }
  set scale [expr { $gds_dbu * [$block getDbUnitsPerMicron] }]
  set fill_net [odb::dbNet_create $block fill_shapes]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set swire [odb::dbSWire_create $fill_net ROUTED]
  array set layers {}
  array set counts {}
  while { [gets $in line] >= 0 } {
    if { [scan $line "%s %d %d %d %d" name x1 y1 x2 y2] != 5 } {
      error "fill-extract: cannot read the line '$line'"
    }
    if { ![info exists layers($name)] } {
      set layers($name) [$tech findLayer $name]
      set counts($name) 0
      if { $layers($name) eq "NULL" } {
        error "fill-extract: no layer $name in the database"
      }
    }
    odb::dbSBox_create $swire $layers($name) [expr { round($x1 * $scale) }] [expr { round($y1 * $scale) }] \
      [expr { round($x2 * $scale) }] [expr { round($y2 * $scale) }] FILLWIRE
    incr counts($name)
  }
  close $in
  foreach name [lsort [array names counts]] {
    puts "fill-extract: $counts($name) boxes on $name"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FILL_SPEF)
puts "fill-extract: wrote $::env(FILL_SPEF)"
