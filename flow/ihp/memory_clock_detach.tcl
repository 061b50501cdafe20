# The memory clock pins leave the register tree before it is built, so that
# the tree balances the flops alone. They are driven from an earlier tap once
# the tree stands.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      $iterm disconnect
      incr detached
    }
  }
}
utl::report "memory clock: $detached pins taken off the register tree"
