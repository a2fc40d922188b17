# Timing session of the own checks, flat or one level, one mode and corner
# flat_timing.py, crossing_report.py and clock_report.py set the RIC_ variables.
set ric_scripts [file dirname [file normalize [info script]]]

# libraries
foreach library $::env(RIC_LIBERTY) {
  read_liberty $library
}

# netlists
foreach netlist $::env(RIC_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(RIC_TOP)

# parasitics, "." for the level itself, else the partition instance
foreach {instance spef} $::env(RIC_SPEF) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Dummy clock loads and spare tie cells drive no net, so only drivers with a
# load count as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
puts "ric annotation [regexp -all {Found \d+ } $annotation] [llength $unannotated] [lrange $unannotated 0 4]"
if {[llength $unannotated]} {
  exit 1
}

# constraints
# The SDC asks for the mean clock arrival once for every group of ports, and
# each answer times the whole design again, which took over 15 minutes flat.
# Clock arrivals do not depend on port delays, so the first answer for each
# clock is kept.
set ::clock_tree_built 1
rename source ::ric_source
proc source {args} {
  set result [uplevel 1 [list ::ric_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::ric_at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::ric_at_mean_arrival
    proc ::at_mean_arrival {clock} {
      if {![info exists ::ric_mean_arrival($clock)]} {
        set ::ric_mean_arrival($clock) [::ric_at_mean_arrival $clock]
      }
      return $::ric_mean_arrival($clock)
    }
  }
  return $result
}

# The top's SDC counts each partition's scan ports from the partition's clock
# pin. Flat, u_ant0/clk_root and the like are hierarchical pins, and sta
# crashes (SIGSEGV) at the next timing update after a port delay with such a
# reference pin. The flat session therefore refers these delays to the load of
# the partition's clock port, the first buffer of that partition's tree, which
# the clock reaches at most 5 ps after the pin.
proc partition_reference {arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return $arguments
  }
  set pin [get_pins [lindex $arguments $at+1]]
  if {![get_property $pin is_hierarchical]} {
    return $arguments
  }
  set loads [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
  if {![llength $loads]} {
    error "no load inside the partition on [get_full_name $pin]"
  }
  return [lreplace $arguments $at+1 $at+1 [lindex $loads 0]]
}
rename set_input_delay ::ric_set_input_delay
rename set_output_delay ::ric_set_output_delay
proc set_input_delay {args} {
  uplevel 1 [list ::ric_set_input_delay {*}[partition_reference $args]]
}
proc set_output_delay {args} {
  uplevel 1 [list ::ric_set_output_delay {*}[partition_reference $args]]
}

read_sdc $::env(RIC_SDC)
rename source {}
rename ::ric_source source
rename set_input_delay {}
rename ::ric_set_input_delay set_input_delay
rename set_output_delay {}
rename ::ric_set_output_delay set_output_delay
set_propagated_clock [all_clocks]

# worst and total slack by capture clock and by level
proc flat_timing {} {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    set worst {}
    set total {}
    set count {}
    set level_worst {}
    foreach end $ends {
      set slack [get_property $end slack]
      set clock [get_property $end endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      set pin [get_full_name [get_property $end endpoint]]
      set level [expr {[regexp {^u_ant[0-9]+/} $pin] ? "ric_antenna" : $::env(RIC_TOP)}]
      dict incr count $clock
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
      if {![dict exists $level_worst $level] || $slack < [dict get $level_worst $level]} {
        dict set level_worst $level $slack
      }
      if {$slack < 0} {
        set sum [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
        dict set total $clock [expr {$sum + $slack}]
      }
    }
    dict for {clock slack} $worst {
      set sum [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
      puts [format "ric clock %s %s %.1f %.1f %d" $clock $check $slack $sum [dict get $count $clock]]
    }
    dict for {level slack} $level_worst {
      puts [format "ric level %s %s %.1f" $level $check $slack]
    }
  }
}

# reports asked for
foreach report $::env(RIC_REPORTS) {
  if {$report ne "flat_timing"} {
    ::source [file join $ric_scripts $report.tcl]
  }
  $report
}
puts "ric done"
