# Each port group enters the die where its logic meets the macros: the sample
# stream at the mouth of frame buffer channel A, the report stream and the
# register port at the mouth of cube channel B, and the test ports in the gap
# between the frame buffer column and chip Q.
set block [ord::get_db_block]
set keep_out 20.0

proc macro_box {name_pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $name_pattern [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}]
    }
  }
  utl::error FLW 902 "no macro matches $name_pattern"
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc channel_span {upper lower inset} {
  set top [expr {[lindex [macro_box $upper] 1] - $inset}]
  set bottom [expr {[lindex [macro_box $lower] 3] + $inset}]
  return [format "%.2f-%.2f" $bottom $top]
}

set sample_ports [ports_matching {smp_* clk_core rst_core_n}]
set report_ports [ports_matching {rpt_*}]
set register_ports [ports_matching {reg_* clk_reg rst_reg_n}]
set test_ports [ports_matching {scan_* test_mode}]
set placed [concat $sample_ports $report_ports $register_ports $test_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 903 "port [$bterm getName] belongs to no edge"
  }
}

# channel spans, kept clear of the macro keep-outs
set bank {\\?\[%d\\?\]}
set fb_channel_a [channel_span "^u_fb\[./\].*[format $bank 0]" "^u_fb\[./\].*[format $bank 1]" $keep_out]
set cube_channel_b [channel_span "^u_cube\[./\].*[format $bank 2]" "^u_cube\[./\].*[format $bank 3]" $keep_out]
set test_gap [format "%.2f-%.2f" \
  [expr {[lindex [macro_box "^u_fb\[./\].*[format $bank 3]"] 2] + $keep_out}] \
  [expr {[lindex [macro_box {^u_chip[./]q_mem}] 0] - $keep_out}]]
utl::report "pins: west $fb_channel_a, east $cube_channel_b, south $test_gap"

set_io_pin_constraint -pin_names $sample_ports -region left:$fb_channel_a
# The report unit reads all four cube banks and is placed with the other cube
# readers in channel B. Its ports in channel A drew the report data round the
# inner end of the cube pair, where global routing overflowed.
set_io_pin_constraint -pin_names [concat $report_ports $register_ports] -region right:$cube_channel_b
set_io_pin_constraint -pin_names $test_ports -region bottom:$test_gap
