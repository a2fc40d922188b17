# Endpoints and worst slack for every launch and capture clock pair
# Sourced by flat_timing.tcl once the design and its SDC are read.

proc crossing_report {} {
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    foreach launch $clocks {
      foreach capture $clocks {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
          -group_path_count 100000000 -endpoint_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set worst [get_property [lindex $ends 0] slack]
        foreach end $ends {
          set worst [expr {min($worst, [get_property $end slack])}]
        }
        puts [format "ric pair %s %s %s %d %.1f" $launch $capture $check [llength $ends] $worst]
      }
    }
  }
}
