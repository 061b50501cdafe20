# hand-off views of one corner, in a session of its own so the corner's delays
# do not mix with another's
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# libraries
set view_corner $corner
source [file join [file dirname [info script]] corner_libraries.tcl]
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
