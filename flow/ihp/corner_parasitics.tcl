# parasitics of one corner, taken as sign-off takes them: the kit's extraction rules,
# the technology LEF's cut resistances, and capacitance scaled by 1.12 at the slow
# corner (max RC) and 0.88 at the fast one (min RC)
# Source after read_db, with the corner (slow, typ or fast) in parasitics_corner and the
# SPEF's path in parasitics_spef. Extraction drops the router's patches, so the
# database must not be written after this.
set parasitics_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $parasitics_corner]
set parasitics_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# cut resistances, which the platform's RC settings leave out
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $parasitics_rules
write_spef $parasitics_spef.nominal

# the corner's scale goes into the SPEF's capacitance unit
set nominal [open $parasitics_spef.nominal r]
set scaled [open $parasitics_spef w]
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    puts $scaled "*C_UNIT $parasitics_scale PF"
    break
  }
  puts $scaled $line
}
if {[eof $nominal]} {
  error "corner parasitics: no *C_UNIT 1 PF line in $parasitics_spef.nominal"
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $parasitics_spef.nominal
