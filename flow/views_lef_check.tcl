# openroad: the abstract read as a library over the technology of the final
# database, against the die and the ports of that database
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
read_lef -library $::env(VIEWS_DIR)/daphnite.lef
set master [[ord::get_db] findMaster daphnite]
if { $master eq "NULL" } {
  error "views: no macro daphnite in daphnite.lef"
}
set die [$block getDieArea]
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  error "views: daphnite.lef is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}

set shapes 0
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if { $mterm eq "NULL" || [llength [$mterm getMPins]] == 0 } {
    error "views: port [$bterm getName] has no pin in daphnite.lef"
  }
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
}
puts "views: read daphnite.lef, [ord::dbu_to_microns [$master getWidth]] um square,\
  [llength [$master getMTerms]] pins with $shapes shapes for [llength [$block getBTerms]] ports"
