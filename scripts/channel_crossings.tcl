# Nets whose vertical global route guides cross a horizontal line, grouped by the
# registers, macros and ports that they join. Run in the router's shell on a global routed
# database: CROSSING_ODB, CROSSING_Y and CROSSING_X0 to CROSSING_X1 (um).
read_db $::env(CROSSING_ODB)
set block [ord::get_db_block]
set trace_depth 8

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {dfr|sdf|dlh|dll|slgcp} [$master getName]]}]
}

proc label {inst pin} {
  set name [string map {\\ {}} [$inst getName]]
  if {$pin in {SCD SCE}} {
    return scan
  }
  if {[[$inst getMaster] isBlock]} {
    regexp {^u_(\w+)(?:\.bank\[(\d)\])?} $name -> unit bank
    return "$unit$bank.macro"
  }
  if {[regexp {^u_(fb|cube)\.bank\[(\d)\]\.u_mem\.(\w+)} $name -> unit bank register]} {
    return "$unit$bank.$register"
  }
  if {[regexp {^u_(\w+)\.(\w+)} $name -> unit register]} {
    return "$unit.$register"
  }
  return logic
}

# registers behind (-1) or ahead of (1) a net, through logic and buffers
proc endpoints {net direction depth} {
  if {$depth > $::trace_depth} {
    return deep
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq [expr {$direction < 0 ? "INPUT" : "OUTPUT"}]} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {$direction < 0 ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_endpoint $inst]} {
      lappend found [label $inst [[$iterm getMTerm] getName]]
    } elseif {[string match *tie* [[$inst getMaster] getName]]} {
      lappend found tie
    } else {
      foreach next [$inst getITerms] {
        set onward [expr {$direction < 0 ? [$next isInputSignal] : [$next isOutputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend found {*}[endpoints [$next getNet] $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set line_y [ord::microns_to_dbu $::env(CROSSING_Y)]
set x0 [ord::microns_to_dbu $::env(CROSSING_X0)]
set x1 [ord::microns_to_dbu $::env(CROSSING_X1)]
set total 0
set groups [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set crossings 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getDirection] eq "VERTICAL" &&
        [$box yMin] < $line_y && [$box yMax] > $line_y && [$box xMax] > $x0 && [$box xMin] < $x1} {
      incr crossings
    }
  }
  if {!$crossings} continue
  incr total
  if {[$net getSigType] eq "CLOCK"} {
    set key clock
  } else {
    set key "[join [endpoints $net -1 0] ,] -> [join [endpoints $net 1 0] ,]"
  }
  dict lappend groups $key [$net getName]
}

puts [format "line y %.1f um, x %.1f to %.1f um: %d nets on vertical layers" \
  $::env(CROSSING_Y) $::env(CROSSING_X0) $::env(CROSSING_X1) $total]
set rows [lmap key [dict keys $groups] {list [llength [dict get $groups $key]] $key}]
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [format "%5d  %s" {*}$row]
}
