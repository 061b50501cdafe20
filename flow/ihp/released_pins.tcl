# pins of the released block
# A speed grade of a released block must be a drop-in for it, so every pin is fixed
# where the release has it. The edges and spans of pin_place.tcl still apply, and the
# pin placer is then left nothing to move.
source $::env(DESIGN_DIR)/pin_place.tcl
source $::env(RELEASED_PINS)

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 904 "no released place for [llength $unplaced] ports, such as [lindex $unplaced 0]"
}
utl::report "pins: [llength [$block getBTerms]] ports at their released places"
