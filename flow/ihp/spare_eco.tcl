set base_db $::env(ECO_BASE_DB)
set eco_db $::env(ECO_DB)

read_db $base_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 902 "spare ECO: $message"
}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} { fail "no instance $name" }
  return $found
}

proc location {inst_name} {
  set box [[inst $inst_name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# patch logic: eco_gates {name type {pin net ...} output} and eco_moves {instance pin net}
source $::env(ECO_PATCH)
if {[llength $eco_gates] + [llength $eco_moves] == 0} { fail "the patch is empty" }

# free spares by type; the tie cells and the spare flops are not taken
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

proc nearest {kind x y} {
  if {![dict exists $::free $kind]} { fail "no free spare $kind" }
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
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  list $best $best_distance
}

# placed points of the nets that a gate joins: the driver of each input, and each pin that
# will move onto its output
proc net_point {net_name} {
  if {[dict exists $::point $net_name]} { return [dict get $::point $net_name] }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [location [[$iterm getInst] getName]] }
  }
  fail "net $net_name has no driver"
}

set point {}
set loads_of {}
foreach move $eco_moves {
  lassign $move inst_name pin net_name
  dict lappend loads_of $net_name [location $inst_name]
}

# Each gate goes to the nearest free spare of its type from the mean of the points that it
# joins. The gates are placed in the patch's order, which has every driver ahead of its loads;
# a gate whose output feeds later gates counts their loads as its own.
set assignment {}
foreach entry [lreverse $eco_gates] {
  lassign $entry name type inputs output
  if {![dict exists $loads_of $output]} { fail "$name drives nothing" }
  foreach {pin net_name} $inputs {
    if {[string match $::env(ECO_PREFIX)_* $net_name]} {
      dict lappend loads_of $net_name {*}[dict get $loads_of $output]
    }
  }
}
foreach entry $eco_gates {
  lassign $entry name type inputs output
  set points [dict get $loads_of $output]
  foreach {pin net_name} $inputs {
    lappend points [net_point $net_name]
  }
  set x 0.0
  set y 0.0
  foreach p $points {
    set x [expr {$x + [lindex $p 0] / [llength $points]}]
    set y [expr {$y + [lindex $p 1] / [llength $points]}]
  }
  lassign [nearest $type $x $y] spare distance
  dict set point $output [location $spare]
  dict set assignment $name [list $type $spare $inputs $output $x $y $distance]
}

# spares used and left, by kind and by region: the frame buffer column, the middle region and
# the cube column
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
set kinds {}
foreach candidate [$block getInsts] {
  set name [$candidate getName]
  if {![regexp {^spare_r\d+c\d+_(\w+)_\d+$} $name -> kind]} continue
  if {$kind eq "tielo"} continue
  if {$kind ni $kinds} { lappend kinds $kind }
  set output_free 1
  foreach iterm [$candidate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output_free 0 }
  }
  if {$name in $used_spares} {
    set state used
  } elseif {$output_free} {
    set state left
  } else {
    set state taken
  }
  dict incr tally "$kind [region_of $name] $state"
}
set table [open $::env(ECO_SPARES) w]
puts $table [format "# frame buffer column below x %.1f um, cube column above x %.1f um; taken: by an earlier change" \
  $west_edge $east_edge]
puts $table [format "%-11s %-14s %5s %5s %5s" kind region used taken left]
foreach kind [lsort $kinds] {
  foreach region {frame_buffer middle cube} {
    set counts {}
    foreach state {used taken left} {
      set key "$kind $region $state"
      lappend counts [expr {[dict exists $tally $key] ? [dict get $tally $key] : 0}]
    }
    puts $table [format "%-11s %-14s %5d %5d %5d" $kind $region {*}$counts]
  }
}
close $table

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
    if {![string match $::env(ECO_PREFIX)_* $name]} { fail "no net $name" }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc reconnect {iterm net_name} {
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_named $net_name]
  touch $net
  $iterm connect $net
}

set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set table [open $::env(ECO_TABLE) w]
puts $table [format "%-10s %-8s %-26s %8s %8s %8s %8s %7s  %s" gate type spare x_um y_um aim_x aim_y away_um connections]
dict for {name entry} $assignment {
  lassign $entry type spare inputs output aim_x aim_y distance
  set spare_inst [inst $spare]
  # spares are kept from repair by dont_touch, which stays on once they are used
  $spare_inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [$spare_inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "$spare has no pin $pin" }
    reconnect $iterm $net_name
  }
  foreach iterm [$spare_inst getITerms] {
    if {[$iterm isOutputSignal]} { reconnect $iterm $output }
  }
  $spare_inst setDoNotTouch 1
  lassign [location $spare] x y
  puts $table [format "%-10s %-8s %-26s %8.1f %8.1f %8.1f %8.1f %7.1f  %s -> %s" $name $type $spare $x $y \
    $aim_x $aim_y $distance [join [lmap {pin net_name} $inputs {string cat $pin = $net_name}] " "] $output]
}
foreach move $eco_moves {
  lassign $move inst_name pin net_name
  set iterm [[inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "$inst_name has no pin $pin" }
  reconnect $iterm $net_name
  lassign [location $inst_name] x y
  puts $table [format "moved      %-8s %-26s %8.1f %8.1f  -> %s" $pin $inst_name $x $y $net_name]
}
close $table

# nets that the change leaves without a load
set dead {}
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads == 0} { lappend dead $name }
}
utl::report "spare ECO: [dict size $assignment] spares connected, [llength $eco_moves] pins moved, [dict size $touched] nets touched"
utl::report "spare ECO: nets left without a load: [join $dead {, }]"

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spare_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/spare_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/spare_eco_antennas.log

foreach net $spare_ties {
  $net setDoNotTouch 1
}

set touched_file [open $::env(ECO_NETS) w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

write_db $eco_db
