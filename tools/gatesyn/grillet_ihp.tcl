source [file join [file dirname [info script]] common.tcl]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# libraries, slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells
# Register banks get the scan clock gate of the unit gates, so that scan can open every gate.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers
# Every register of the RTL keeps a flip-flop of its own and its polarity, so that sign-off
# can pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
lassign [read_file_list $option(FILELIST)] sources include_options
read_rtl -top grillet -parameter LANES=$option(LANES) {*}$include_options $sources
link_design grillet

# keep the instantiated clock gates
foreach register [all_registers -cells] { set is_register([get_full_name $register]) 1 }
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[info exists is_register([get_full_name $cell])]} continue
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} { lappend gates $cell }
}
if {![llength $gates]} { error "the RTL instantiates no sg13g2_slgcp_1" }
set_dont_touch $gates

# constraints of the main mode, then the synthesis view of resets and test inputs
set ::SIGNOFF_MODE func
foreach sdc $option(SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# register bank clock gates
# A gate of 30.8 um2 replaces the hold multiplexers of its bank (10.8 um2 a bit), and draws
# about the clock power of one register, so banks of four bits and more get one.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $option(GATE_BITS)

file mkdir $out
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/grillet.v
write_register_record $out/registers.tsv
write_reports $out $option(LANES) $macros {clk_core clk_reg}
