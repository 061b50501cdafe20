# fresh route of the repaired netlist
# The incremental passes after the repairs reroute only the nets round the
# congestion, and left a few gcell edges a track over their adjusted capacity
# at the mouth of cube channel B. A full route with the same settings clears
# them, and without -allow_congestion the stage stops if it does not.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
