# func and shift, each at both corners
# Sign-off times shift with scan_en free, so repair sees both modes. The
# constraints that the flow read into the default mode are read again under
# func, because the first mode named replaces the default one and drops what
# it held. The shift scenes take the corners' libraries, and the extracted
# parasitics where ::shift_parasitics names them by corner.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc -mode func $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set_mode shift
foreach corner {slow fast} {
  set libraries $::env([string toupper $corner]_LIB_FILES)
  if {[info exists ::shift_parasitics] && [dict exists $::shift_parasitics $corner]} {
    read_spef -name shift_$corner [dict get $::shift_parasitics $corner]
    define_scene shift_$corner -mode shift -liberty $libraries -spef shift_$corner
  } else {
    define_scene shift_$corner -mode shift -liberty $libraries
  }
}
set ::SIGNOFF_MODE shift
read_sdc -mode shift $::env(CONSTRAINTS_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# worst setup and hold of each scene
proc report_scene_slacks {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    set figures {}
    foreach side {max min} {
      set paths [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    }
    utl::report "$label scene $scene: $figures"
  }
}
