# Every flop becomes its scan twin of the same drive, with its scan enable on
# scan_en and its scan input left open until the chains are stitched. The swap
# comes before the power grid, whose global_connect joins the new cells' supplies.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName] -> q_only drive]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${q_only}_$drive] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
utl::report "scan swap: $swapped flops"

# Exceptions on the old flops went with them, so the constraints are read again
# to bind them to the scan flops of the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
