set base_db $::env(ECO_BASE_DB)
set eco_db $::env(ECO_DB)
set table_file $::env(ECO_TABLE)

read_db $base_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 901 "metal ECO: $message"
}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} { fail "no instance $name" }
  return $found
}

proc pin_net {inst_name pin} {
  set iterm [[inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail "$inst_name/$pin is on no net" }
  return [$net getName]
}

proc driver_of {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  fail "net $net_name has no driver"
}

proc driven_by_port {net_name} {
  expr {[llength [[$::block findNet $net_name] getBTerms]] > 0}
}

proc master_of {inst_name} {
  [[inst $inst_name] getMaster] getName
}

proc location {inst_name} {
  set box [[inst $inst_name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# release 1.2 nets that the change reuses
# Counter, clock gates and the fill gate are found from the registers and gate
# instances. The address decode nets carry release 1.2's synthesized names; the
# final equivalence proof covers every connection made here.
set counter {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend counter "u_fill.framing_errors\\\[$bit\\\]\$_DFFE_PP0P_"
}
set count_gates {}
foreach flop $counter {
  set clock [pin_net $flop CLK]
  lassign [driver_of $clock] buffer pin
  if {![string match sg13g2_buf_* [master_of $buffer]]} { fail "$flop clock is not buffered from a gate" }
  lassign [driver_of [pin_net $buffer A]] gate pin
  if {[master_of $gate] ne "sg13g2_slgcp_1"} { fail "$flop is not behind a clock gate" }
  if {$gate ni $count_gates} { lappend count_gates $gate }
}
set count_error [pin_net [lindex $count_gates 0] GATE]
foreach gate $count_gates {
  if {[pin_net $gate GATE] ne $count_error} { fail "the counter's clock gates have different enables" }
}
if {[pin_net {u_fill.framing_error$_DFF_PP0_} D] ne $count_error} {
  fail "the counter's enable is not the framing error flag's next state"
}

set top_flop [lindex $counter 15]
set top_count [pin_net $top_flop Q]
lassign [driver_of [pin_net $top_flop D]] top_gate pin
if {[master_of $top_gate] ne "sg13g2_xnor2_1" || [pin_net $top_gate A] ne $top_count} {
  fail "bit 15's next state is not the expected xnor"
}
set low_carry_n [pin_net $top_gate B]

set fill_enable [pin_net u_fill_gate.u_cell GATE]
if {[pin_net u_fill_gate.u_cell_side_1 GATE] ne $fill_enable} { fail "the fill gate copies have different enables" }
lassign [driver_of $fill_enable] fill_or pin
set write_q [pin_net {u_fill.write_q$_DFF_PP0_} Q]
set fill_or_pin ""
foreach candidate {A B} {
  set net [pin_net $fill_or $candidate]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[driven_by_port $net]} break
    lassign [driver_of $net] source pin
    if {[pin_net $source $pin] eq $write_q || [string match {u_fill.write_q*} $source]} {
      set fill_or_pin $candidate
      break
    }
    set net [pin_net $source A]
  }
}
if {[master_of $fill_or] ne "sg13g2_nand2_2" || $fill_or_pin eq ""} { fail "the fill gate enable is not a nand of the write flag" }

set write_performed [pin_net {u_regs.apply$_DFF_PP0_} D]
lassign [driver_of $write_performed] apply_gate pin
if {[master_of $apply_gate] ne "sg13g2_nor2b_1"} { fail "the apply flag's next state is not the expected nor2b" }
set not_performed [pin_net $apply_gate A]
set hold_write [pin_net $apply_gate B_N]

set read_flop {u_regs.read_data\[0\]$_DFFE_PP_}
set read_next [pin_net $read_flop D]

# hold_address decode: upper bits clear, and the low three bits
set address_4 {u_front.hold_address\[4\]}
set address_5 {u_front.hold_address\[5\]}
set above_3_set _02923_
set bits_7_6_clear _02927_
set not_low_4 _02964_
set not_low_5 _03009_

# patch logic
# Each gate: name, spare type, its inputs as pin and net, its output net. Nets
# named eco_* are new.
set gates {}
proc gate {name type inputs output} {
  lappend ::gates [list $name $type $inputs $output]
}
gate eco_dec_45 nor2_1 [list A $address_4 B $address_5] eco_bits_5_4_clear
gate eco_dec_47 nand2_1 [list A eco_bits_5_4_clear B $bits_7_6_clear] eco_bits_7_4_set
gate eco_dec_up nor2_1 [list A eco_bits_7_4_set B $above_3_set] eco_upper_clear
gate eco_clr_w nand2_1 [list A eco_upper_clear B $write_performed] eco_clear_n1
gate eco_clr nor2_1 [list A eco_clear_n1 B $not_low_4] eco_framing_clear
gate eco_clr_root buf_2 [list A eco_framing_clear] eco_clear_root
gate eco_rev_r nor2_1 [list A $not_performed B $hold_write] eco_read_performed
gate eco_rev_n nand2_1 [list A eco_upper_clear B eco_read_performed] eco_revision_n1
gate eco_rev nor2_1 [list A eco_revision_n1 B $not_low_5] eco_revision_read
gate eco_rev_mux mux2_1 [list S eco_revision_read A0 $read_next A1 eco_revision_read] eco_read_next
# the clear reaches the counter through three buffers, each within the
# library's fanout limit of eight
gate eco_clr_count_1 buf_2 [list A eco_clear_root] eco_clear_count_1
gate eco_clr_count_2 buf_2 [list A eco_clear_root] eco_clear_count_2
gate eco_clr_count_3 buf_2 [list A eco_clear_root] eco_clear_count_3
gate eco_top_n inv_2 [list A $top_count] eco_top_count_n
gate eco_count_on o21ai_1 [list A1 eco_top_count_n A2 $low_carry_n B1 $count_error] eco_count_hold
gate eco_clr_n inv_2 [list A eco_clear_count_1] eco_clear_count_n
gate eco_count_en nand2_1 [list A eco_count_hold B eco_clear_count_n] eco_count_enable
gate eco_bit_0 mux2_1 [list S eco_clear_count_1 A0 [pin_net [lindex $counter 0] D] A1 $count_error] eco_count_next_0

# Bits 1 to 15 load 0 on a clear. A mux with its tied input serves where one is
# near, otherwise the inverted next state and a nor, the inversion from an xor
# where the next state is an xnor of release 1.2.
set bit_plans {}
for {set bit 1} {$bit < 16} {incr bit} {
  set flop [lindex $counter $bit]
  set next [pin_net $flop D]
  lassign [driver_of $next] source pin
  lappend bit_plans [list $bit $flop $next $source [master_of $source]]
}

# repeaters to the fill gate, a third of the way apart
gate eco_clr_west_1 buf_2 [list A eco_clear_root] eco_clear_west_1
gate eco_clr_west_2 buf_2 [list A eco_clear_west_1] eco_clear_west_2
gate eco_clr_west_3 buf_2 [list A eco_clear_west_2] eco_clear_west_3
gate eco_fill_on nor2_1 [list A $write_q B eco_clear_west_3] eco_fill_write_or_clear

# base pins moved onto new nets
set moves [list \
  [list $read_flop D eco_read_next] \
  [list [lindex $counter 0] D eco_count_next_0] \
  [list $fill_or $fill_or_pin eco_fill_write_or_clear]]
foreach clock_gate $count_gates {
  lappend moves [list $clock_gate GATE eco_count_enable]
}

# free spares by type
set free {}
foreach candidate [$block getInsts] {
  set name [$candidate getName]
  if {![regexp {^spare_r\d+c\d+_(\w+)_\d+$} $name -> kind]} continue
  if {$kind in {tielo sdfrbpq_1}} continue
  set output_free 1
  foreach iterm [$candidate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output_free 0 }
  }
  if {$output_free} { dict lappend free $kind $name }
}
dict for {kind names} $free {
  utl::report "metal ECO: [llength $names] free spare $kind"
}

# placed points of nets and pins, for the nearest spare
set point {}
proc net_point {net_name} {
  if {[dict exists $::point $net_name]} { return [dict get $::point $net_name] }
  lassign [driver_of $net_name] source pin
  return [location $source]
}

proc nearest {kind x y} {
  set best ""
  set best_distance 1e30
  foreach name [dict get $::free $kind] {
    lassign [location $name] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "no free spare $kind" }
  list $best $best_distance
}

proc take {name} {
  regexp {^spare_r\d+c\d+_(\w+)_\d+$} $name -> kind
  set left [lsearch -all -inline -not -exact [dict get $::free $kind] $name]
  dict set ::free $kind $left
}

# A gate goes to the nearest free spare of its type from the mean of the
# points that it connects: its input drivers and the pins that it will drive.
# The counter's own gates go to the middle of the counter, since the count
# error net that they take already runs there from the fill unit. A gate on
# an existing path goes beside its load, so that the path gains no wire.
set assignment {}
set loads_of {}
foreach move $moves {
  lassign $move inst_name pin net_name
  dict lappend loads_of $net_name [location $inst_name]
}
proc place_gate {name type inputs output {target {}}} {
  set points {}
  foreach {pin net_name} $inputs {
    lappend points [net_point $net_name]
  }
  if {[dict exists $::loads_of $output]} {
    lappend points {*}[dict get $::loads_of $output]
  }
  if {$target ne ""} {
    set points [list $target]
  }
  set x 0.0
  set y 0.0
  foreach p $points {
    set x [expr {$x + [lindex $p 0]}]
    set y [expr {$y + [lindex $p 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  lassign [nearest $type $x $y] spare distance
  take $spare
  dict set ::point $output [location $spare]
  foreach {pin net_name} $inputs {
    dict lappend ::loads_of $net_name [location $spare]
  }
  dict set ::assignment $name [list $type $spare $inputs $output $distance]
}

# the repeaters sit a third of the way apart between the decode and the fill gate
set fill_point [location $fill_or]
proc mean_location {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [location $name] px py
    set x [expr {$x + $px / [llength $names]}]
    set y [expr {$y + $py / [llength $names]}]
  }
  list $x $y
}
proc clear_group {bit} {
  expr {$bit < 6 ? 1 : ($bit < 11 ? 2 : 3)}
}
set targets [dict create \
  eco_clr_w [location [lindex [driver_of $write_performed] 0]] \
  eco_rev_r [location [lindex [driver_of $not_performed] 0]] \
  eco_rev_mux [location $read_flop] \
  eco_count_on [mean_location $counter] \
  eco_count_en [mean_location $count_gates] \
  eco_bit_0 [location [lindex $counter 0]]]
foreach group {1 2 3} {
  set members {}
  for {set bit 0} {$bit < 16} {incr bit} {
    if {[clear_group $bit] == $group} { lappend members [lindex $counter $bit] }
  }
  dict set targets eco_clr_count_$group [mean_location $members]
}
foreach entry $gates {
  lassign $entry name type inputs output
  if {[string match eco_clr_west_* $name]} continue
  if {$name eq "eco_fill_on"} continue
  if {$name eq "eco_clr_root"} {
    dict set targets $name [dict get $point eco_framing_clear]
  }
  if {[dict exists $targets $name]} {
    place_gate $name $type $inputs $output [dict get $targets $name]
  } else {
    place_gate $name $type $inputs $output
  }
}
set clear_point [dict get $point eco_clear_root]
foreach step {1 2 3} {
  set x [expr {[lindex $clear_point 0] + ([lindex $fill_point 0] - [lindex $clear_point 0]) * $step / 3.5}]
  set y [expr {[lindex $clear_point 1] + ([lindex $fill_point 1] - [lindex $clear_point 1]) * $step / 3.5}]
  set entry [lsearch -inline -index 0 $gates eco_clr_west_$step]
  lassign $entry name type inputs output
  place_gate $name $type $inputs $output [list $x $y]
}
set entry [lsearch -inline -index 0 $gates eco_fill_on]
lassign $entry name type inputs output
place_gate $name $type $inputs $output

# bits 1 to 15, the cheaper of the two forms at the spares left
foreach plan $bit_plans {
  lassign $plan bit flop next source source_master
  lassign [location $flop] fx fy
  lassign [location $source] sx sy
  set x [expr {($fx + $sx) / 2.0}]
  set y [expr {($fy + $sy) / 2.0}]
  set output eco_count_next_$bit
  lappend moves [list $flop D $output]
  dict lappend loads_of $output [list $fx $fy]
  lassign [nearest mux2_1 $x $y] mux mux_distance
  lassign [nearest nor2_1 $x $y] nor nor_distance
  if {$source_master eq "sg13g2_xnor2_1"} {
    set first xor2_1
    set first_inputs [list A [pin_net $source A] B [pin_net $source B]]
  } else {
    set first inv_2
    set first_inputs [list A $next]
  }
  lassign [nearest $first $x $y] first_spare first_distance
  set clear eco_clear_count_[clear_group $bit]
  if {$mux_distance <= max($nor_distance, $first_distance) + 40.0} {
    place_gate eco_bit_$bit mux2_1 [list S $clear A0 $next] $output
  } else {
    place_gate eco_bit_${bit}_n $first $first_inputs eco_count_next_n_$bit
    place_gate eco_bit_$bit nor2_1 [list A eco_count_next_n_$bit B $clear] $output
  }
}

# spares used and left, by kind and by region: the frame buffer column, the
# middle region and the cube column
set west_edge 0
set east_edge 1e9
foreach candidate [$block getInsts] {
  set name [$candidate getName]
  if {![string match RM_IHPSG13_* [[$candidate getMaster] getName]]} continue
  set box [$candidate getBBox]
  if {[string match u_fb.* $name]} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } elseif {[string match u_cube.* $name]} {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
proc region_of {inst_name} {
  lassign [location $inst_name] x y
  if {$x < $::west_edge} { return frame_buffer }
  if {$x > $::east_edge} { return cube }
  return middle
}
set used_spares [lmap entry [dict values $assignment] {lindex $entry 1}]
set tally {}
foreach candidate [$block getInsts] {
  set name [$candidate getName]
  if {![regexp {^spare_r\d+c\d+_(\w+)_\d+$} $name -> kind]} continue
  if {$kind eq "tielo"} continue
  set key "$kind [region_of $name]"
  set state [expr {$name in $used_spares ? "used" : "left"}]
  dict incr tally "$key $state"
}
utl::report [format "metal ECO: spares by kind and region (frame buffer column below x %.1f um, cube column above x %.1f um)" $west_edge $east_edge]
utl::report [format "metal ECO: %-11s %-14s %5s %5s" kind region used left]
foreach kind {inv_2 buf_2 nand2_1 nor2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 sdfrbpq_1} {
  foreach region {frame_buffer middle cube} {
    set used [expr {[dict exists $tally "$kind $region used"] ? [dict get $tally "$kind $region used"] : 0}]
    set left [expr {[dict exists $tally "$kind $region left"] ? [dict get $tally "$kind $region left"] : 0}]
    utl::report [format "metal ECO: %-11s %-14s %5d %5d" $kind $region $used $left]
  }
}

# reconnect
set touched {}
set spare_ties {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    if {[$net isDoNotTouch]} {
      if {![string match spare_*_low_* [$net getName]]} {
        fail "net [$net getName] is dont_touch"
      }
      $net setDoNotTouch 0
      lappend ::spare_ties $net
    }
    dict set ::touched [$net getName] $net
  }
}
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set table [open $table_file w]
puts $table [format "%-16s %-8s %-26s %8s %8s %7s  %s" gate type spare x_um y_um away_um inputs]
dict for {name entry} $assignment {
  lassign $entry type spare inputs output distance
  set spare_inst [inst $spare]
  # spares are kept from repair by dont_touch, which stays on once they are used
  $spare_inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [$spare_inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [net_named $net_name]
    $iterm connect $net
    touch $net
  }
  foreach iterm [$spare_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [net_named $output]
      $iterm connect $net
      touch $net
    }
  }
  $spare_inst setDoNotTouch 1
  lassign [location $spare] x y
  puts $table [format "%-16s %-8s %-26s %8.1f %8.1f %7.1f  %s -> %s" $name $type $spare $x $y $distance \
    [join [lmap {pin net_name} $inputs {string cat $pin = $net_name}] " "] $output]
}
foreach move $moves {
  lassign $move inst_name pin net_name
  set iterm [[inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_named $net_name]
  $iterm connect $net
  touch $net
}
close $table

# nets left with no load, which release 1.2 drove
set dead {}
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads == 0} { lappend dead $name }
}
utl::report "metal ECO: [dict size $assignment] spares connected, [llength $moves] pins moved, [dict size $touched] nets touched"
utl::report "metal ECO: nets left without a load: [join $dead {, }]"

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log

foreach net $spare_ties {
  $net setDoNotTouch 1
}

set touched_file [open $::env(ECO_NETS) w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

write_db $eco_db
