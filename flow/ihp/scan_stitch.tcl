# Chain 7 takes the clk_reg flops and chains 0 to 6 the clk_core flops in seven
# strips from west to east. A chain runs north on the west half of its strip and
# back south on the east half, so both its ends lie on the south side with the
# test ports.
set block [ord::get_db_block]
set core_chains 7
set band_height [ord::microns_to_dbu 40]

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc source_of {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# clock domains
set domain [dict create]
foreach clock {clk_core clk_reg} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_scan_flop $inst]} {
      continue
    }
    if {[dict exists $domain $inst]} {
      utl::error FLW 911 "[$inst getName] is clocked by both clocks"
    }
    dict set domain $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $domain $inst]} {
    utl::error FLW 912 "[$inst getName] is clocked by neither clock"
  }
}

# synchronizer pairs
# A first stage takes a constant or a flop of the other domain and feeds only
# the data input of one flop of its own domain. It is stitched directly ahead of
# that second stage, so that no chain ends on it.
set second_of [dict create]
set is_second [dict create]
dict for {inst clock} $domain {
  set source [source_of [[$inst findITerm D] getNet]]
  set constant [expr {$source eq "NULL" || [string match sg13g2_tie* [[$source getMaster] getName]]}]
  set crossing [expr {$source ne "NULL" && [dict exists $domain $source] && [dict get $domain $source] ne $clock}]
  if {!$constant && !$crossing} {
    continue
  }
  set loads [loads_of [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [dict exists $domain $next] &&
      [dict get $domain $next] eq $clock} {
    dict set second_of $inst $next
    dict set is_second $next 1
    utl::report "scan stitch: synchronizer [$inst getName] ahead of [$next getName]"
  }
}
utl::report "scan stitch: [dict size $second_of] synchronizer pairs"

# placement units
set units {clk_core {} clk_reg {}}
dict for {inst clock} $domain {
  if {[dict exists $is_second $inst]} {
    continue
  }
  set flops [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend flops [dict get $second_of $inst]
  }
  set box [$inst getBBox]
  dict lappend units $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $flops]
}

proc chain_order {units band_height} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] {
    set bands [dict create]
    foreach unit $part {
      dict lappend bands [expr {[lindex $unit 1] / $band_height}] $unit
    }
    set band_list [lsort -integer [dict keys $bands]]
    if {$side eq "east"} {
      set band_list [lreverse $band_list]
    }
    set forward 1
    foreach band $band_list {
      set row [lsort -integer -index 0 [dict get $bands $band]]
      if {!$forward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set forward [expr {!$forward}]
    }
  }
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName].scan_q"]
      $q connect $net
    }
  }

  # scan_out is tied low until it is stitched, and it must stay low outside
  # test mode, so the chain leaves through a gate on test_mode
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [loads_of $tied]] == 0 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated
  $scan_out connect $gated
  set box [[lindex $flops end] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  utl::report "scan chain $index: [llength $flops] flops"
}

# chains
set core_units [lsort -integer -index 0 [dict get $units clk_core]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 2]]
}
set strip {}
set strip_flops 0
set chain 0
foreach unit $core_units {
  lappend strip $unit
  incr strip_flops [llength [lindex $unit 2]]
  if {$chain < $core_chains - 1 && $strip_flops >= ($chain + 1) * $core_flops / $core_chains} {
    stitch_chain $chain [chain_order $strip $band_height]
    set strip {}
    incr chain
  }
}
stitch_chain $chain [chain_order $strip $band_height]
stitch_chain $core_chains [chain_order [dict get $units clk_reg] $band_height]
global_connect
