# kit Liberty of one corner (VIEWS_CORNER slow, typ or fast) for openroad and sta
set views_corner $::env(VIEWS_CORNER)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# the kit's fast SRAM view is characterized at -55 C, the nearest it has to -40 C
array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $corner_libs($views_corner) stdcell_lib io_lib sram_corner
read_liberty $platform_lib/$stdcell_lib.lib
read_liberty $platform_lib/$io_lib.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_corner.lib
}
