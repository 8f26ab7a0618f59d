# one mode's constraints as sign-off composes them, written back as read
source $::env(FLOW_DIR)/views_libs.tcl
read_db $::env(VIEWS_ODB)
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(VIEWS_DIR)/daphnite_$::env(VIEWS_MODE).sdc
