# openroad: the LVS netlist linked against the kit's LEF, with every supply
# net of the die reaching its cells
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
foreach lef [list $platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef $platform_lef/sg13g2_io.lef \
               $platform_lef/bondpad_70x70.lef $sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
               $sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef] {
  read_lef $lef
}
read_verilog $::env(VIEWS_DIR)/daphnite.pg.v
link_design daphnite

set block [ord::get_db_block]
foreach supply {VDD VSS IOVDD IOVSS} {
  set net [$block findNet $supply]
  if { $net eq "NULL" || [$block findBTerm $supply] eq "NULL" } {
    error "views: no $supply port in daphnite.pg.v"
  }
  if { [llength [$net getITerms]] == 0 } {
    error "views: no cell pin on $supply in daphnite.pg.v"
  }
  lappend counts "$supply [llength [$net getITerms]]"
}
puts "views: read daphnite.pg.v, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports,\
  supply pins [join $counts {, }]"
