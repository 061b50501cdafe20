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

if {![dict size $needs]} {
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
