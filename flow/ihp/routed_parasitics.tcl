# The session that extracts writes nothing back, since extraction drops the
# router's patches.
foreach lef $::env(ROUTED_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

set parasitics_corner $::env(ROUTED_CORNER)
set parasitics_spef $::env(ROUTED_SPEF)
source [file join [file dirname [info script]] corner_parasitics.tcl]
