# ECO on the routed database, first session of a round: functional setup,
# hold and design rules on the extraction of the route. The second session
# (eco_test.tcl) repairs test-mode hold and routes the changed nets.
# environment: ECO_IN, ECO_SDC, ECO_OUT, ECO_CHANGED, ECO_WORK, ECO_TAG,
# PLATFORM_DIR, FLOW_DIR, ECO_THREADS
set flow_dir $::env(FLOW_DIR)
set work $::env(ECO_WORK)
file mkdir $work
source $flow_dir/eco_lib.tcl
source $flow_dir/eco_edits.tcl

eco_read_views
eco_read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
read_sdc $flow_dir/sdc/flow.sdc
read_sdc $flow_dir/sdc/func_scan.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

extract $work $::env(ECO_TAG)_before
report "$::env(ECO_TAG), before"

# plain fill out, decap kept where no new cell needs the room
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set decap_masters {sg13g2_decap_4 sg13g2_decap_8}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    odb::dbInst_destroy $inst
  }
}

# round 1: the hold cells that the routed layout no longer needs go first
# (remove_hold_cells, chosen by hold_recovery.py in eco_rounds.sh)
if { [info exists ::env(ECO_HOLD_REMOVE)] && $::env(ECO_HOLD_REMOVE) ne "" } {
  remove_hold_cells $::env(ECO_HOLD_REMOVE)
  report "$::env(ECO_TAG), after hold recovery (joined nets without their new wire)"
}
set places_routed [cell_places $block]

clock_pin_buffers
limit_buffers
repair_design_all_nets 0
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
legalize $block $places_routed $decap_masters

# the repair above saw its own new nets without wire, so the design rules are
# repaired once more on placement estimates
estimate_parasitics -placement
set places_repaired [cell_places $block]
repair_design_all_nets 0
legalize $block $places_repaired $decap_masters
report "$::env(ECO_TAG), after repair (new nets on placement estimates)"

write_changed $block $places_routed $::env(ECO_CHANGED)
write_db $::env(ECO_OUT)
