# register tree evened out on the routed wires
# The tree is evened out on the placement estimate and again on the global routes, but
# the 125 MHz grade's routed tree still spread over 0.343 ns slow and 0.166 ns fast,
# where the global routes had given 0.275 ns (fast-3). Evened out once more on the
# routed wires and their extraction, the same layout came to 0.250 and 0.128. The
# memory clock pins stay on their own tree, whose advance is skew on purpose and is
# left as it is.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# extraction as sign-off's: the kit's rules and the cut resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

repair_clock_tree -no_timing -judge_by skew -rounds 4 -more_rounds -extract_args "-ext_model_file $rules"
write_db $::env(CLOCK_DB)
