# a buffer at every data input
# Sign-off wants a buffer or a pad at each port that switches. In the 125 MHz grade the
# timing-driven placement took the port buffer off rpt_ready, whose net then met two
# gates. Each data input that meets anything but one buffer gets one again beside its
# pin, held by dont_touch so that later repairs keep it. The clocks, scan_en with its own
# tree and test_mode under case analysis are left as they are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in {clk_core clk_reg scan_en test_mode}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set inserted [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$added -net_name port_buffered_$added]
  set buffer [$block findInst [get_full_name $inserted]]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch $inserted
  utl::report "port buffers: $name met [llength $loads] cells, buffered beside its pin"
  incr added
}
utl::report "port buffers: $added added"
