set routed_db $::env(ROUTED_DB)
set eco_db $::env(ECO_DB)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# what the corner sessions found
# Each report starts with one line of figures for its corner and mode. An end
# within the margins, or a limit broken, calls for a repair.
set needs {}
foreach report_file $::env(ECO_BEFORE_REPORTS) {
  set report [open $report_file r]
  set line [gets $report]
  close $report
  if {![regexp {^routed timing: corner (\S+) mode (\S+) (.*)$} $line -> corner mode figures]} {
    error "routed ECO: no figures line in $report_file"
  }
  foreach key {setup_within_margin hold_within_margin slew_violations capacitance_violations fanout_violations} {
    if {![dict exists $figures $key]} {
      error "routed ECO: no $key in $report_file"
    }
    if {[dict get $figures $key] > 0} {
      dict lappend needs $key "$corner/$mode [dict get $figures $key]"
    }
  }
}

# With PORT_PATH_MAX_SLEW set, the buffers between each output port and its register
# are held to that edge rate as well (below), so the stage runs even with nothing else
# to repair.
set port_path_limit [expr {[info exists ::env(PORT_PATH_MAX_SLEW)] ? $::env(PORT_PATH_MAX_SLEW) : ""}]
if {![dict size $needs] && $port_path_limit eq ""} {
  utl::report "routed ECO: nothing to repair; every corner and mode meets setup by $setup_margin ns and hold by $hold_margin ns, with no slew, capacitance or fanout violation"
  file copy -force $routed_db $eco_db
  exit
}
dict for {key found} $needs {
  utl::report "routed ECO: $key at [join $found {, }]"
}

# both corners on the extracted parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $routed_db
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# both modes, the shift scenes on the same extraction
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(CONSTRAINTS_SDC)
set ::shift_parasitics [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
source $::env(DESIGN_DIR)/both_modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {label} {
  utl::report [format "routed ECO %s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_slack "before repair"
report_scene_slacks "routed ECO, before repair"

# layout before the repair
remove_fillers
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_terms {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set terms {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set terms [$net getName] [net_terms $net]
}

# global routing as in its own stage
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# repair
# Cell moves and placing again are off, so the cells that the repair leaves
# alone keep their wires.
global_route -start_incremental
if {[dict exists $needs slew_violations] || [dict exists $needs capacitance_violations] ||
    [dict exists $needs fanout_violations]} {
  repair_design
}
if {[dict exists $needs setup_within_margin]} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
}
if {[dict exists $needs hold_within_margin]} {
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
}
report_slack "after repair"
report_scene_slacks "routed ECO, after repair"

# output port paths
# The hand-off Liberty is checked against the block's own timing within 5 ps. In the
# derivative a buf_1 drove 1,000 um of wire from the smp_ready register towards its pin,
# with a 1.5 ns edge at the port buffer, and the timing model missed that arc by 5.6 ps.
# Each buffer on the way from a register to an output port whose net has a slower edge
# than the limit is sized up until it meets it or is the largest buffer.
if {$port_path_limit ne ""} {
  set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  proc net_slew {net} {
    set worst 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    return $worst
  }
  set sized 0
  foreach port [get_ports -filter "direction == output"] {
    set net [get_nets [get_full_name $port]]
    while {1} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set inst [$block findInst [get_full_name $cell]]
      set size [lsearch -exact $buffer_sizes [[$inst getMaster] getName]]
      if {$size < 0} {
        break
      }
      set before [net_slew $net]
      while {[net_slew $net] > $port_path_limit && $size < [llength $buffer_sizes] - 1} {
        incr size
        $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $size]]
      }
      if {[net_slew $net] != $before} {
        incr sized
        utl::report [format "routed ECO: %s sized to %s on the way to %s, edge %.3f to %.3f ns" [$inst getName] \
          [lindex $buffer_sizes $size] [get_full_name $port] $before [net_slew $net]]
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==A"]]
    }
  }
  utl::report "routed ECO: $sized buffers on output port paths sized to a $port_path_limit ns edge"
  report_slack "after the port paths"
}

# new, resized and moved cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
    incr resized
  }
}
set removed [expr {[dict size $placed] + $added - [llength [$block getInsts]]}]
utl::report "routed ECO: $added cells added, $resized resized or moved, $removed removed"

# legalize the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again: those whose pins changed, and those of changed cells
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $terms $name] || [dict get $terms $name] ne [net_terms $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "routed ECO: [dict size $touched] nets routed again"

# incremental routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_db
