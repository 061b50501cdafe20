# one mode's hand-off SDC in a clean session on the hand-off netlist and SPEF, as the
# chip will read them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design grillet
read_spef $::env(VIEW_SPEF)

puts "== read_sdc"
read_sdc $::env(VIEW_SDC)

puts "== check_setup"
check_setup -verbose -unconstrained_endpoints

puts "== report_checks"
set endpoints [concat [all_outputs] [all_registers -data_pins]]
report_checks -unconstrained -to $endpoints -format end -group_path_count 1000000 -digits 4
puts "== end"
