foreach word $argv {
    if {![regexp {^([A-Z_]+)=(.*)$} $word -> key value]} { error "expected KEY=VALUE, got '$word'" }
    set option($key) $value
}
foreach key {FILELIST SDC OUT LANES THREADS GATE_BITS} {
    if {![info exists option($key)]} { error "missing $key=VALUE" }
}
set out $option(OUT)
set_thread_count $option(THREADS)

# Paths in the list count from the repository root, as for the simulator's -f.
proc read_file_list {path} {
    set sources {}
    set includes {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        regsub {(//|#).*$} $line {} line
        foreach word $line {
            if {[regexp {^\+incdir\+(.+)$} $word -> folders]} {
                foreach folder [split $folders +] {
                    if {$folder ne ""} { lappend includes $folder }
                }
            } elseif {[regexp {^-I(.+)$} $word -> folder]} {
                lappend includes $folder
            } elseif {[string index $word 0] in {- +}} {
                error "$path: option '$word' is not read"
            } elseif {![file isfile $word]} {
                error "$path: no file '$word'"
            } else {
                lappend sources $word
            }
        }
    }
    close $handle
    if {![llength $sources]} { error "$path names no source" }
    set options {}
    foreach folder $includes { lappend options -include $folder }
    return [list $sources $options]
}

proc write_reports {out lanes macros clocks} {
    report_results > $out/results.rpt
    report_estimate -path_count 4 > $out/estimate.rpt
    report_cell_usage -flat > $out/cells.rpt
    report_design_area > $out/area.rpt
    report_memories > $out/memories.rpt
    write_macro_instances $out/macros.rpt $macros
    report_check_types > $out/checks.rpt
    report_self_check > $out/self_check.rpt
    set timing $out/timing.rpt
    report_wns > $timing
    report_tns >> $timing
    foreach clock $clocks {
        report_checks -path_count 5 -to [get_clocks $clock] >> $timing
    }

    # cell counts
    set all 0
    set logic 0
    set macro_count 0
    set area 0.0
    set logic_area 0.0
    foreach cell [get_cells *] {
        set name [get_property $cell ref_name]
        set cell_area [get_property $cell area]
        incr all
        set area [expr {$area + $cell_area}]
        if {$name in $macros} {
            incr macro_count
        } elseif {![get_property $cell is_buffer] && ![string match *tie* $name] && ![string match *conb* $name]} {
            incr logic
            set logic_area [expr {$logic_area + $cell_area}]
        }
    }
    set handle [open $out/counts.txt w]
    puts $handle "lanes $lanes"
    puts $handle "cells $all"
    puts $handle "macros $macro_count"
    puts $handle "cells_without_buffers_ties [expr {$logic}]"
    puts $handle [format "area_um2 %.1f" $area]
    puts $handle [format "cell_area_without_macros_um2 %.1f" [expr {$area - [macro_area $macros]}]]
    puts $handle [format "cell_area_without_buffers_ties_um2 %.1f" $logic_area]
    close $handle
}

proc macro_area {macros} {
    set total 0.0
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] in $macros} {
            set total [expr {$total + [get_property $cell area]}]
        }
    }
    return $total
}

# report_memories lists no instantiated macro, so the SRAMs are listed here by name and cell
proc write_macro_instances {path macros} {
    set handle [open $path w]
    set found 0
    foreach cell [get_cells *] {
        set name [get_property $cell ref_name]
        if {$name in $macros} {
            puts $handle "[get_full_name $cell] $name"
            incr found
        }
    }
    close $handle
    if {!$found} { error "no instance of $macros" }
}
