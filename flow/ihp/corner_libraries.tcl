# standard cell and SRAM Liberty of one corner, named in view_corner
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs at -55 C.
set view_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set view_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view_corner]
set view_sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $view_corner]
read_liberty $view_kit/sg13g2_stdcell/lib/sg13g2_stdcell_$view_suffix.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $view_kit/sg13g2_sram/lib/${macro}_$view_sram_suffix.lib
}
