# ECO on the routed database, third session: the design rules and the
# functional setup are repaired on the extraction of the second session's
# route. That route gave the second session's new nets guides from a global
# route of the whole design, and some of them ran at twice their length
# (route-04: a crossbar output into the output 3 first-in first-out entries
# at 0.232 pF and 2.97 ns of slew behind an a22oi_1, and a hold buffer after
# it at 0.171 pF, -0.856 ns of setup). Test-mode hold is then repaired and
# the design routed again by eco_test.tcl, reading this session's database.
# The rule edits of eco_edits.tcl that read this extraction come first:
# buffers behind the drivers of slew and capacitance misses, which the
# repair left (route-05), and the miso register's earlier clock.
# environment: ECO_IN, ECO_SDC, ECO_OUT, ECO_WORK, PLATFORM_DIR, FLOW_DIR, ECO_THREADS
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

extract $work close_before
report "close, before"

set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set decap_masters {sg13g2_decap_4 sg13g2_decap_8}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    odb::dbInst_destroy $inst
  }
}
set places_before [cell_places $block]

limit_buffers
spi_miso_clock_tap

# the design rules first, on the extracted wires, with the slew limit as the
# sign-off reads it (2.51 ns at the slow corner) less the repair's margin
repair_design_all_nets 0
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
legalize $block $places_before $decap_masters

# the repair above saw its own new nets without wire, so the design rules are
# repaired once more on placement estimates, as in the first session
estimate_parasitics -placement
set places_repaired [cell_places $block]
repair_design_all_nets 0
legalize $block $places_repaired $decap_masters
report "close, after repair (placement estimates)"

write_db $::env(ECO_OUT)
