source [file join [file dirname [info script]] common.tcl]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# libraries, typical corner
# The SRAMs have a typical view only, so the cells are taken at the same corner.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro $macros {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $kit/sky130_sram_macros/lef/$macro.lef
}

# cells
# The reference is never laid out, so synthesis builds the buffer trees that layout would.
set_layout_estimate -figures {pin_trees 8 hand_over 0}
set_dont_use -quiet {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# registers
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
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {![llength $gates]} { error "the RTL instantiates no sky130_fd_sc_hd__sdlclkp" }
set_dont_touch $gates

foreach sdc $option(SDC) {
    read_sdc $sdc
}

# register bank clock gates, as on the IHP netlist
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1 -min_bits $option(GATE_BITS)

file mkdir $out
synthesize
write_netlist $out/grillet_sky130.v
write_reports $out $option(LANES) $macros {clk_core clk_reg}
