# supply pins of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring on the top metals, joined to the pads by pdn_pads.tcl
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(PDN_RING_WIDTH_UM) -spacings $::env(PDN_RING_SPACING_UM) \
  -core_offsets $::env(PDN_RING_OFFSET_UM)

# rails and mesh
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring

# The rails stop at each macro's halo, so a rail end far from the nearest
# strap is fed from one side only and drops about four times as much as a
# rail between two straps. An extra strap pair goes just outside any halo
# edge with no strap of the regular pitch within 20 um of it.
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set halo $::env(MACRO_HALO_UM)
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend edges [list left [expr { [ord::dbu_to_microns [$box xMin]] - $halo }]]
    lappend edges [list right [expr { [ord::dbu_to_microns [$box xMax]] + $halo }]]
  }
}
set regular {}
for { set x [expr { $core_x + 20.0 - 3.0 }] } { $x < [ord::dbu_to_microns [[$block getCoreArea] xMax]] } \
  { set x [expr { $x + 75.6 }] } {
  lappend regular $x
}
foreach edge [lsort -unique $edges] {
  lassign $edge side edge_x
  # pair from x to x + 16, both straps on the rails' side of the edge
  set pair_x [expr { $side eq "left" ? $edge_x - 18.0 : $edge_x + 2.0 }]
  set fed 0
  foreach x $regular {
    set inside [expr { $side eq "left" ? $edge_x - ($x + 16.0) : $x - $edge_x }]
    if { $inside >= 0.0 && $inside <= 20.0 } {
      set fed 1
    }
    # a regular pair across the edge pushes the extra pair inward, 4 um clear of it
    if { $x < $pair_x + 20.0 && $x + 16.0 > $pair_x - 4.0 } {
      set pair_x [expr { $side eq "left" ? $x - 20.0 : $x + 20.0 }]
    }
  }
  if { !$fed } {
    add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 75.6 \
      -offset [expr { $pair_x + 3.0 - $core_x }] -number_of_straps 1 -extend_to_core_ring
    puts [format "pdn: strap pair at %.1f um beside the %s halo edge at %.1f um" $pair_x $side $edge_x]
  }
}
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 4.0 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring

# a narrow via stack from the rails keeps Metal2 to Metal5 tracks free beside it
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supplies run upright on Metal4, crossed by Metal5 stripes under the mesh
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo $::env(MACRO_HALO_UM)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_STRAP_UM) -spacing 2.0 \
  -pitch $::env(PDN_SRAM_PITCH_UM) -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
