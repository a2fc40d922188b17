# Clock figures and balancing of the three trees

# late arrival at every register clock pin of a clock, in ps
proc ric_clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc ric_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A buffer at the pin takes the port's load off the top's driver, and the
# chain behind it adds whole buffers until the tree's mean arrival is within
# half a buffer of the target.
proc ric_pin_buffer {clock index cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock]
  set location [$bterm getFirstPinLocation]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {[lindex $location 1] / double($micron) - 2.0}]
  set y [expr {[lindex $location 2] / double($micron)}]
  insert_buffer -net $clock -buffer_cell $cell -location [list $x $y] \
    -buffer_name ric_clock_${clock}_$index -net_name ric_clock_${clock}_$index
}

proc ric_balance_clocks {clocks} {
  set means {}
  foreach clock $clocks {
    ric_pin_buffer $clock 0 $::ric_clock_buffer
  }
  estimate_parasitics -placement
  foreach clock $clocks {
    dict set means $clock [ric_mean [ric_clock_arrivals $clock]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  foreach clock $clocks {
    set index 1
    while {$target - [dict get $means $clock] > 0.5 * $::ric_buffer_delay} {
      ric_pin_buffer $clock $index $::ric_delay_buffer
      incr index
      estimate_parasitics -placement
      dict set means $clock [ric_mean [ric_clock_arrivals $clock]]
    }
    puts [format "ric_balance %s buffers %d mean %.1f target %.1f" $clock $index [dict get $means $clock] $target]
  }
}

# clock pin of the register that a path starts or ends at, none for a port
proc ric_register_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

# insertion from the pin (at its first load) and skew by clock, and the offset of launch and
# capture clocks on every crossing path
proc ric_clock_report {tag} {
  foreach clock {clk_root clk_d2 clk_d4} {
    set arrivals [ric_clock_arrivals $clock]
    set pin 1e9
    foreach load [get_pins -of_objects [get_nets $clock] -filter "direction==input"] {
      set pin [expr {min($pin, [get_property $load arrival_max_rise])}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "ric_tree %s %s pin %.1f insertion max %.1f min %.1f mean %.1f from pin max %.1f skew %.1f sinks %d" \
      $tag $clock $pin $high $low [ric_mean $arrivals] [expr {$high - $pin}] [expr {$high - $low}] [llength $arrivals]]
  }
  foreach launch {clk_d2 clk_d4 clk_root clk_root} capture {clk_root clk_root clk_d2 clk_d4} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    # Arrival queries free the path ends, so the pins are collected first.
    set ends {}
    foreach path $paths {
      lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    set worst 0.0
    set counted 0
    foreach pair $ends {
      set launch_pin [ric_register_clock_pin [lindex $pair 0]]
      set capture_pin [ric_register_clock_pin [lindex $pair 1]]
      if {$launch_pin eq "" || $capture_pin eq ""} continue
      set offset [expr {[get_property $launch_pin arrival_max_rise] - [get_property $capture_pin arrival_max_rise]}]
      incr counted
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    puts [format "ric_crossing %s %s to %s paths %d worst offset %.1f" $tag $launch $capture $counted $worst]
  }
}
