# Arrivals of clk_core at the memories and at the flops that drive their
# inputs, midway between early and late, in ns.

proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(clk_core \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    utl::error FLW 951 "no rising clk_core arrival at [get_full_name $pin] in scene $scene"
  }
  return [expr {($early + $late) / 2}]
}

# memory clock pins, each macro's together
proc memory_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        dict lappend found $inst $iterm
      }
    }
  }
  return $found
}

# flops that reach a macro's data, address, mask and control pins through
# buffers and delay cells alone
proc memory_input_flops {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [regexp {CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
          break
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[$driver findITerm CLK] ne "NULL"} {
        dict set flops $driver 1
        break
      }
      if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [dict keys $flops]
}

proc mean_flop_arrival {flops scene} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [clock_arrival [get_pins [$flop getName]/CLK] $scene]}]
  }
  return [expr {$total / [llength $flops]}]
}

# advance of every memory clock pin at one scene: {instance/pin advance} pairs
proc memory_clock_advances {scene} {
  set advances {}
  dict for {inst iterms} [memory_clock_pins] {
    set flops [memory_input_flops $inst]
    if {![llength $flops]} {
      utl::error FLW 952 "no flop drives the inputs of [$inst getName]"
    }
    set flop_arrival [mean_flop_arrival $flops $scene]
    foreach iterm $iterms {
      set name [$inst getName]/[[$iterm getMTerm] getName]
      lappend advances $name [expr {$flop_arrival - [clock_arrival [get_pins $name] $scene]}]
    }
  }
  return $advances
}
