# estimates as sign-off extracts
# The register tree of whole-6 was evened out to 0.17 ns of spread at the slow
# corner on the placement estimate, and sign-off's extraction of the routed
# tree then read 0.32 ns. From the tree stage on, the estimates take the kit's
# extraction rules and cut resistances, as sign-off does.
set_extraction_rules_file -flow $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

source $::env(DESIGN_DIR)/memory_clock_detach.tcl
source $::env(DESIGN_DIR)/clock_channel_taps.tcl
