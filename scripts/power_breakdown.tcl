proc fail {message} {
  puts "power_breakdown: FAIL $message"
  exit 1
}

foreach variable {POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set started [clock seconds]

# activity, read as data
# Each line is set "::so::activity(NAME)" {DENSITY DUTY}, with the density in
# transitions per second. Only backslash escapes are substituted in NAME.
set activity_file $::env(POWER_ACTIVITY)
if {![file isfile $activity_file]} {
  fail "activity file $activity_file is missing"
}
if {[file size $activity_file] == 0} {
  fail "activity file $activity_file is empty"
}
set activity [dict create]
set channel [open $activity_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {![string match {set "::so::activity(*} $line]} {
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{([^\s{}]+) ([^\s{}]+)\}\s*$} $line -> raw density duty]
      || ![string is double -strict $density] || ![string is double -strict $duty]
      || $density < 0 || $duty < 0 || $duty > 1} {
    close $channel
    fail "activity file $activity_file line $line_number can't be parsed: [string range $line 0 119]"
  }
  dict set activity [subst -nocommands -novariables $raw] [list $density $duty]
}
close $channel
if {![dict size $activity]} {
  fail "activity file $activity_file has no activity line"
}
puts "activity: [dict size $activity] entries from $activity_file"

foreach {label path} [list DEF $::env(POWER_DEF) SPEF $::env(POWER_SPEF)] {
  if {![file isfile $path]} {
    fail "$label file $path is missing"
  }
  if {[file size $path] == 0} {
    fail "$label file $path is empty"
  }
}
set out $::env(POWER_OUT)
file mkdir $out

# typical corner
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF
set scene [sta::cmd_scene]

# ports as in sign-off's power run
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# cell kinds
# A clock input that is no register clock is the clock pin of an integrated
# clock gate.
proc cell_kind {cell} {
  set kind logic
  set clock ""
  if {[get_property $cell is_memory]} {
    set kind memory
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  }
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] ne "input" || ![get_property $port is_clock]} {
      continue
    }
    set clock [$port name]
    if {$kind eq "memory"} {
      continue
    }
    set kind [expr {[get_property $port is_register_clock] ? "flop" : "gate"}]
  }
  return [list $kind $clock]
}

proc unit_of {name} {
  set dot [string first . $name]
  return [expr {$dot > 0 ? [string range $name 0 $dot-1] : "top"}]
}

set kinds [dict create]
set instances {}
set kind_of [dict create]
set missing_liberty 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    incr missing_liberty
    continue
  }
  set ref [get_property $inst ref_name]
  if {![dict exists $kinds $ref]} {
    dict set kinds $ref [cell_kind $cell]
  }
  lappend instances $inst
  set object($name) $inst
  set ref_of($name) $ref
  dict set kind_of $name [lindex [dict get $kinds $ref] 0]
}
if {$missing_liberty} {
  fail "$missing_liberty instances have no Liberty cell"
}

# activity on every connected leaf pin and input port
# The densities are given per ns, the command time unit set above.
set connected 0
set annotated 0
foreach inst $instances {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr connected
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $key]} {
      lassign [dict get $activity $key] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
}
foreach port [all_inputs] {
  set key [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
set coverage [expr {$connected ? 100.0 * $annotated / $connected : 0.0}]
puts [format "activity: %d of %d connected leaf pins annotated (%.2f%%)" $annotated $connected $coverage]
if {$coverage < 95.0} {
  fail [format "activity file %s covers %d of %d connected leaf pins (%.2f%%), under 95%%" \
    $activity_file $annotated $connected $coverage]
}

# net helpers
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[$pin is_load] && ![$pin is_top_level_port]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      return [$pin net]
    }
  }
  return NULL
}

proc pin_name {pin} {
  return [[$pin liberty_port] name]
}

proc inst_name {inst} {
  return [string map {\\ {}} [get_full_name $inst]]
}

proc value_or_zero {dictionary args} {
  return [expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : 0.0}]
}

proc merge_counts {into from} {
  dict for {key count} $from {
    dict incr into $key $count
  }
  return $into
}

# clock network
# The walk follows buffers, inverters and clock gates down from each net and
# returns the register and SRAM clock pins below it, counted by unit.
set visited [dict create]

proc walk {net} {
  set registers [dict create]
  set memories [dict create]
  if {$net eq "NULL" || [dict exists $::visited $net]} {
    return [list $registers $memories]
  }
  dict set ::visited $net 1
  foreach pin [net_loads $net] {
    set inst [$pin instance]
    set name [inst_name $inst]
    if {![dict exists $::kind_of $name]} {
      continue
    }
    lassign [dict get $::kinds $::ref_of($name)] kind clock
    set input [pin_name $pin]
    if {$kind in {buffer inverter} || ($kind eq "gate" && $input eq $clock)} {
      lassign [walk [output_net $inst]] below_registers below_memories
      dict set ::walked $name [list [expr {$kind eq "gate" ? "clock_gates" : "tree"}] $below_registers $below_memories]
      set registers [merge_counts $registers $below_registers]
      set memories [merge_counts $memories $below_memories]
    } elseif {$kind eq "flop" && $input eq $clock} {
      dict incr registers [unit_of $name]
    } elseif {$kind eq "memory" && [get_property [$pin liberty_port] is_clock]} {
      dict incr memories [unit_of $name]
    } else {
      incr ::walked_other
    }
  }
  return [list $registers $memories]
}

# A clock port is an input whose walk ends at clock pins.
set clock_ports {}
set clock_cells [dict create]
set clock_other_loads 0
foreach port [all_inputs] {
  set net [[[sta::get_port_pin $port] term] net]
  set walked [dict create]
  set walked_other 0
  lassign [walk $net] registers memories
  if {[dict size $registers] || [dict size $memories]} {
    set clock_cells [dict merge $clock_cells $walked]
    incr clock_other_loads $walked_other
    lappend clock_ports $port
    set port_net([get_full_name $port]) $net
    set total_registers [tcl::mathop::+ 0 {*}[dict values $registers]]
    set total_memories [tcl::mathop::+ 0 {*}[dict values $memories]]
    puts [format "clock %s: %d register and %d SRAM clock pins, %.1f MHz of transitions" \
      [get_full_name $port] $total_registers $total_memories [expr {[lindex [get_property $port activity] 0] / 1e6}]]
  }
}
if {![llength $clock_ports]} {
  fail "no input port reaches a register clock pin"
}
if {$clock_other_loads} {
  puts "clock network: $clock_other_loads loads that are neither tree cells nor clock pins, left with their own groups"
}

# The activity must come back from the tool at the density the file gave,
# which checks the time unit of the command.
foreach port $clock_ports {
  set key [get_full_name $port]
  if {![dict exists $activity $key]} {
    fail "activity file $activity_file has no activity for the clock port $key"
  }
  set given [lindex [dict get $activity $key] 0]
  set applied [lindex [get_property $port activity] 0]
  if {$given <= 0 || abs($applied - $given) > 1e-3 * $given} {
    fail "clock port $key has $applied transitions per second applied, the file gives $given"
  }
}

# delay chain
# The SRAM clock advance puts its delay buffers (memory_clock_delay_N) in series
# at the root, ahead of the register tree. The chain is taken by those names from
# the clock port on, each buffer driving only the next one. The tree builder's
# root buffer can be of the same cell and drive a single load too, so cell type
# alone does not end the chain. A delay buffer that is not in that series fails.
set chain_pattern memory_clock_delay_*
set delay_chain [dict create]
foreach port $clock_ports {
  foreach pin [net_loads $port_net([get_full_name $port])] {
    set inst [$pin instance]
    while {[string match $chain_pattern [inst_name $inst]] && [dict get $kind_of [inst_name $inst]] eq "buffer"} {
      dict set delay_chain [inst_name $inst] 1
      set loads [net_loads [output_net $inst]]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] instance]
    }
  }
}
foreach name [lsort [dict keys $kind_of $chain_pattern]] {
  if {![dict exists $delay_chain $name]} {
    fail "delay chain: $name is not in series at the root of a clock"
  }
}

# group and unit of each clock network cell
# A cell belongs to the unit that owns 80% or more of the registers below it,
# or of the SRAMs where it reaches no register.
proc owner {counts} {
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  dict for {unit count} $counts {
    if {$count >= 0.8 * $total} {
      return $unit
    }
  }
  return shared
}

set group_of [dict create]
set clock_unit [dict create]
set dangling 0
dict for {name walked} $clock_cells {
  lassign $walked role registers memories
  if {$role eq "clock_gates"} {
    set group clock_gates
  } elseif {[dict exists $delay_chain $name]} {
    set group delay_chain
  } elseif {[dict size $registers]} {
    set group register_tree
  } elseif {[dict size $memories]} {
    set group sram_clock_tree
  } else {
    set group register_tree
    incr dangling
  }
  dict set group_of $name $group
  dict set clock_unit $name [owner [expr {[dict size $registers] ? $registers : $memories}]]
}
if {$dangling} {
  puts "clock network: $dangling tree cells reach no clock pin, counted in the register tree"
}

# power of every cell
foreach inst $instances {
  set name [inst_name $inst]
  set power($name) [lrange [sta::instance_power $inst $scene] 0 2]
}

# hold multiplexers
# Walking back from D through combinational cells whose output has a single
# load, at most three cells deep, a cell counts when it reads the register's
# own Q, directly or through an inverter that feeds only that cell.
set hold_register [dict create]
proc driver_of {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      return [$pin instance]
    }
  }
  return NULL
}

set flops [dict keys [dict filter $kind_of value flop]]
foreach flop $flops {
  set inst $object($flop)
  set d_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name==D"]
  set q_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name==Q"]
  if {$d_pin eq "" || $q_pin eq "" || [$d_pin net] eq "NULL" || [$q_pin net] eq "NULL"} {
    continue
  }
  set q_net [$q_pin net]

  # inverters of Q that feed a single cell
  set inverted [dict create]
  foreach pin [net_loads $q_net] {
    set reader [$pin instance]
    if {[dict get $kind_of [inst_name $reader]] ne "inverter"} {
      continue
    }
    set loads [net_loads [output_net $reader]]
    if {[llength $loads] == 1} {
      dict set inverted [inst_name [[lindex $loads 0] instance]] [inst_name $reader]
    }
  }

  set frontier [list [$d_pin net]]
  for {set level 1} {$level <= 3 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      set cell [driver_of $net]
      if {$cell eq "NULL"} {
        continue
      }
      set name [inst_name $cell]
      if {[dict get $kind_of $name] ni {logic buffer inverter} || [llength [net_loads $net]] != 1} {
        continue
      }
      set reads_q 0
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set input [$pin net]
        if {$input eq "NULL"} {
          continue
        }
        if {$input eq $q_net} {
          set reads_q 1
        } elseif {[dict exists $inverted $name] && [driver_of $input] ne "NULL"
                  && [inst_name [driver_of $input]] eq [dict get $inverted $name]} {
          set reads_q 1
          dict set hold_register [dict get $inverted $name] $flop
        } else {
          lappend next $input
        }
      }
      if {$reads_q} {
        dict set hold_register $name $flop
      }
    }
    set frontier $next
  }
}

# register clock pins
# The clock net's switching power is shared by capacitance, so each register
# takes its clock pin's part of the net and the driver keeps the rest.
set moved [dict create]
set clock_pin_switching [dict create]
foreach flop $flops {
  lassign [dict get $kinds $ref_of($flop)] kind clock
  set pin [get_pins -of_objects $object($flop) -filter "lib_pin_name==$clock"]
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![dict exists $group_of [inst_name $driver]]} {
    continue
  }
  set net_cap [$net capacitance $scene max]
  set pin_cap [[$pin liberty_port] capacitance $scene max]
  set share [expr {$net_cap > 0 ? [lindex $power([inst_name $driver]) 1] * $pin_cap / $net_cap : 0.0}]
  dict set clock_pin_switching $flop $share
  dict set moved [inst_name $driver] [expr {[value_or_zero $moved [inst_name $driver]] + $share}]
}

# Each register's internal power with its data held still: every pin but the
# clock gets no transitions, and keeps its duty.
foreach flop $flops {
  lassign [dict get $kinds $ref_of($flop)] kind clock
  foreach pin [get_pins -of_objects $object($flop)] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [pin_name $pin] eq $clock} {
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    set duty [expr {[dict exists $activity $key] ? [lindex [dict get $activity $key] 1] : 0.5}]
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
foreach flop $flops {
  set held_internal($flop) [lindex [sta::instance_power $object($flop) $scene] 0]
}

# totals by group and unit
set groups {register_tree delay_chain sram_clock_tree clock_gates register_clock_pins register_data
  hold_muxes other_logic sram_macros spare_cells}
set labels {
  register_tree "clock network, register tree"
  delay_chain "clock network, delay chain"
  sram_clock_tree "clock network, SRAM clock tree"
  clock_gates "clock network, clock gates"
  register_clock_pins "register clock pins"
  register_data "register data side"
  hold_muxes "hold multiplexers"
  other_logic "other combinational logic"
  sram_macros "SRAM macros"
  spare_cells "spare cells"
}
foreach group $groups {
  set figures($group) {0.0 0.0 0.0}
  set cells($group) 0
}
set by_unit [dict create]
set zero_power [dict create]

proc add {group unit internal switching leakage} {
  lassign $::figures($group) i s l
  set ::figures($group) [list [expr {$i + $internal}] [expr {$s + $switching}] [expr {$l + $leakage}]]
  dict set ::by_unit $unit $group [expr {[value_or_zero $::by_unit $unit $group] + $internal + $switching + $leakage}]
}

set design_total 0.0
set clamped 0
foreach inst $instances {
  set name [inst_name $inst]
  lassign $power($name) internal switching leakage
  set design_total [expr {$design_total + $internal + $switching + $leakage}]
  set kind [dict get $kind_of $name]
  if {[regexp {^spare_r\d+c\d+_} $name]} {
    set group spare_cells
    add $group spare $internal $switching $leakage
  } elseif {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
    add $group [dict get $clock_unit $name] $internal [expr {$switching - [value_or_zero $moved $name]}] $leakage
  } elseif {$kind eq "flop"} {
    set group register_data
    set pin_internal $held_internal($name)
    if {$pin_internal > $internal} {
      incr clamped
      set pin_internal $internal
    }
    set pin_switching [value_or_zero $clock_pin_switching $name]
    add register_clock_pins [unit_of $name] $pin_internal $pin_switching 0.0
    add register_data [unit_of $name] [expr {$internal - $pin_internal}] $switching $leakage
    incr cells(register_clock_pins)
  } elseif {$kind eq "memory"} {
    set group sram_macros
    add $group [unit_of $name] $internal $switching $leakage
  } elseif {[dict exists $hold_register $name]} {
    set group hold_muxes
    add $group [unit_of [dict get $hold_register $name]] $internal $switching $leakage
  } else {
    set group other_logic
    add $group [unit_of $name] $internal $switching $leakage
    if {$internal + $switching + $leakage == 0.0} {
      dict incr zero_power $ref_of($name)
    }
  }
  incr cells($group)
  set ref $ref_of($name)
  if {![info exists by_cell($ref)]} {
    set by_cell($ref) {0 0.0 0.0 0.0}
  }
  lassign $by_cell($ref) count cell_internal cell_switching cell_leakage
  set by_cell($ref) [list [incr count] [expr {$cell_internal + $internal}] [expr {$cell_switching + $switching}] \
    [expr {$cell_leakage + $leakage}]]
}

set grouped 0.0
foreach group $groups {
  set grouped [expr {$grouped + [tcl::mathop::+ {*}$figures($group)]}]
}
if {$design_total <= 0 || abs($grouped - $design_total) > 1e-6 * $design_total} {
  fail [format "groups add up to %.6f mW, the cells to %.6f mW" [expr {$grouped * 1e3}] [expr {$design_total * 1e3}]]
}

# reports
set table [open $out/groups.tsv w]
puts $table [join {group cells internal_mW switching_mW leakage_mW total_mW percent} \t]
foreach group $groups {
  lassign $figures($group) internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  puts $table [join [list $group $cells($group) {*}[lmap value [list $internal $switching $leakage $total] \
    {format %.4f [expr {$value * 1e3}]}] [format %.2f [expr {100.0 * $total / $design_total}]]] \t]
}
close $table

set table [open $out/cells.tsv w]
puts $table [join {cell cells internal_mW switching_mW leakage_mW total_mW} \t]
foreach ref [lsort [array names by_cell]] {
  lassign $by_cell($ref) count internal switching leakage
  puts $table [join [list $ref $count {*}[lmap value [list $internal $switching $leakage \
    [expr {$internal + $switching + $leakage}]] {format %.6f [expr {$value * 1e3}]}]] \t]
}
close $table

# clock network cells, with the transitions at their clock input
# A register tree cell whose input toggles at its clock port's full rate is on the trunk; the
# rest lie below clock gates and follow the gates' enables.
set full_rates [lmap port $clock_ports {lindex [get_property $port activity] 0}]
set table [open $out/clock_cells.tsv w]
puts $table [join {cell ref group unit input_MHz internal_mW switching_mW} \t]
set tree_counts [dict create trunk 0 gated 0]
set tree_power [dict create trunk 0.0 gated 0.0]
foreach name [lsort [dict keys $group_of]] {
  lassign [dict get $kinds $ref_of($name)] kind clock
  set input [expr {$kind eq "gate" ? $clock : ""}]
  set density 0.0
  foreach pin [get_pins -of_objects $object($name) -filter "direction==input"] {
    if {$input eq "" || [pin_name $pin] eq $input} {
      set density [lindex [get_property $pin activity] 0]
      break
    }
  }
  lassign $power($name) internal switching
  set group [dict get $group_of $name]
  puts $table [join [list $name $ref_of($name) $group [dict get $clock_unit $name] [format %.3f [expr {$density / 1e6}]] \
    [format %.6f [expr {$internal * 1e3}]] [format %.6f [expr {$switching * 1e3}]]] \t]
  if {$group eq "register_tree"} {
    set part gated
    foreach rate $full_rates {
      if {abs($density - $rate) <= 1e-3 * $rate} {
        set part trunk
      }
    }
    dict incr tree_counts $part
    dict set tree_power $part [expr {[dict get $tree_power $part] + $internal + $switching}]
  }
}
close $table
puts [format "register tree: %d cells on the trunk at their clock's full rate (%.3f mW), %d below clock gates (%.3f mW), cell power without leakage" \
  [dict get $tree_counts trunk] [expr {[dict get $tree_power trunk] * 1e3}] \
  [dict get $tree_counts gated] [expr {[dict get $tree_power gated] * 1e3}]]

set unit_totals {}
dict for {unit figures_by_group} $by_unit {
  lappend unit_totals [list $unit [tcl::mathop::+ {*}[dict values $figures_by_group]]]
}
set table [open $out/units.tsv w]
puts $table [join [list unit {*}$groups total] \t]
foreach item [lsort -real -decreasing -index 1 $unit_totals] {
  lassign $item unit total
  set row [list $unit]
  foreach group $groups {
    lappend row [format %.4f [expr {[value_or_zero $by_unit $unit $group] * 1e3}]]
  }
  puts $table [join [list {*}$row [format %.4f [expr {$total * 1e3}]]] \t]
}
close $table

set summary {}
foreach group $groups {
  set total [tcl::mathop::+ {*}$figures($group)]
  lappend summary [format "%-32s %8.3f mW %6.2f%%" [dict get $labels $group] [expr {$total * 1e3}] \
    [expr {100.0 * $total / $design_total}]]
}
lappend summary [format "%-32s %8.3f mW" total [expr {$design_total * 1e3}]]
set channel [open $out/summary.txt w]
puts $channel [join $summary \n]
close $channel

set zero_cells {}
foreach {ref count} [lsort -stride 2 -index 0 $zero_power] {
  lappend zero_cells "$ref $count"
}
puts "zero-power cells in other logic: [join $zero_cells {, }]"
set hold_cells [dict create]
dict for {name flop} $hold_register {
  dict incr hold_cells $ref_of($name)
}
set held_registers [llength [lsort -unique [dict values $hold_register]]]
puts "hold multiplexers: [dict size $hold_register] cells on $held_registers of [llength $flops] registers,\
  [lsort -stride 2 -index 1 -integer -decreasing $hold_cells]"
set chain_cells {}
foreach name [dict keys $delay_chain] {
  lappend chain_cells "$name ($ref_of($name))"
}
puts "delay chain: [join $chain_cells {, }]"
if {$clamped} {
  puts "register clock pins: $clamped registers draw more with their data held, limited to their own internal power"
}
puts "elapsed [expr {[clock seconds] - $started}] s"
puts [join $summary \n]
