# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps are the block's supply pins, so the drop is that of the
# Metal1 rails between two straps and of the via stacks under them. The pitch is
# half the one that the estimated power needs, which leaves room for the clock
# tree and a busier workload.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories
# The macros' supply pins run north-south on Metal4, so Metal5 stripes cross
# every one of them and rise to the TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.4 -pitch 19.2 -offset 4.8
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
