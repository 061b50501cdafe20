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

# bank clock gates
# Synthesis ties the test enable of each gate that it infers low. Each moves to
# scan_en, so that shift clocks every chain through every gate.
set opened 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}}]
  if {[llength $drivers] != 1 || ![string match sg13g2_tielo* [[lindex $drivers 0] getName]]} {
    utl::error FLW 921 "[$inst getName]/SCE is on [$net getName], neither scan_en nor a low tie"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
utl::report "scan swap: $opened clock gates take their test enable from scan_en"

# Exceptions on the old flops went with them, so the constraints are read again
# to bind them to the scan flops of the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
