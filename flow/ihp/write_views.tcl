# hand-off views of one corner, in a session of its own so the corner's delays
# do not mix with another's
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs at -55 C.
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(VIEW_ODB)

# abstract and netlists
# These are written ahead of the extraction, which drops the router's patches.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/grillet.lef
  write_verilog $out/grillet.v
  write_verilog -include_pwr_gnd $out/grillet_lvs.v
}

# the view's SDC has no driving cells, which the timing model would count into every arc
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics of the corner's own RC
set parasitics_corner $corner
set parasitics_spef $out/grillet_$corner.spef
source [file join [file dirname [info script]] corner_parasitics.tcl]
read_spef $parasitics_spef

write_timing_model -library_name grillet_$corner $out/grillet_$corner.lib
