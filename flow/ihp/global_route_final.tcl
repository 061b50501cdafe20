# register tree evened out on the global routes
# The tree stage evens the register arrivals out on the placement estimate.
# On the global routes its long clock wires came out slower, by up to a third,
# and a tree evened out to 0.16 ns at the slow corner there spread over 0.30 ns,
# so it is evened out again here before the final route.
# The memory clock pins leave the tree meanwhile, since their advance is skew
# on purpose.
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend memory_pins $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}
estimate_parasitics -global_routing
repair_clock_tree -no_timing -judge_by skew -rounds 4 -more_rounds
foreach {iterm net} $memory_pins {
  $iterm connect $net
}
detailed_placement
check_placement -verbose

# fresh route of the repaired netlist
# The incremental passes after the repairs reroute only the nets round the
# congestion, and left a few gcell edges a track over their adjusted capacity
# at the mouth of cube channel B. A full route with the same settings clears
# them, and without -allow_congestion the stage stops if it does not.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_estimate.spef
