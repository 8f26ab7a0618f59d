# runs in openroad with MBIST_ODB, MBIST_SPEF and MBIST_SDF set

# slow corner
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# the database, not 6_final.v, because the extraction also holds the antenna
# diodes, and a net with a pin that the timer lacks loses its parasitics
read_db $env(MBIST_ODB)
read_spef $env(MBIST_SPEF)
report_parasitic_annotation

write_sdf -divider / -include_typ -digits 4 -no_timestamp $env(MBIST_SDF)
puts "mbist-final: sdf written"
