# Clock arrivals at the registers and at the ratio crossings
# Sourced by flat_timing.tcl once the design and its SDC are read. Arrivals
# are the late ones of the rising edge, from the clock's source pin, so a
# divided clock counts its divider and the root's path to it.

proc clock_report {} {
  set arrival {}
  set balanced {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set regions {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set time [get_property $pin arrival_max_rise]
      if {$time eq "" || $time > 1e20} {
        continue
      }
      set instance [get_full_name [get_cells -of_objects $pin]]
      dict set arrival $name $instance $time
      lappend times $time
      set region [expr {[regexp {^(u_ant[0-9]+)/} $instance -> copy] ? $copy : "top"}]
      dict lappend regions $region $time

      # The divider flops are the divided clocks' sources, clocked ahead of
      # the balanced tree on purpose, so they take no part in clk_root's skew.
      if {![string match u_clkgen.divider_d* $instance]} {
        dict lappend balanced $name $time
      }
    }
    if {![llength $times]} {
      puts "ric insertion $name 0 - - -"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "ric insertion %s %d %.1f %.1f %.1f" $name [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    dict for {region values} $regions {
      puts [format "ric region %s %s %d %.1f %.1f" $name $region [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    if {[dict exists $balanced $name]} {
      set values [dict get $balanced $name]
      puts [format "ric domain %s %d %.1f %.1f" $name [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }

  # Each crossing endpoint is paired with the register that launches its
  # worst setup path, and the offset is the divided clock's arrival at its
  # register less clk_root's at the other.
  foreach {launch capture} {clk_d2 clk_root clk_root clk_d2 clk_d4 clk_root clk_root clk_d4} {
    if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
      puts "ric offset $launch $capture 0 - - - -"
      continue
    }
    set offsets {}
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                   -group_path_count 100000000 -endpoint_path_count 1] {
      set start [get_property $end startpoint]
      if {[get_ports -quiet [get_full_name $start]] ne ""} {
        continue
      }
      set from [get_full_name [get_cells -of_objects $start]]
      set to [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
      if {![dict exists $arrival $launch $from] || ![dict exists $arrival $capture $to]} {
        continue
      }
      set offset [expr {[dict get $arrival $launch $from] - [dict get $arrival $capture $to]}]
      if {$launch eq "clk_root"} {
        set offset [expr {-$offset}]
      }
      lappend offsets $offset
    }
    if {![llength $offsets]} {
      puts "ric offset $launch $capture 0 - - - -"
      continue
    }
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    puts [format "ric offset %s %s %d %.1f %.1f %.1f %.1f" $launch $capture [llength $offsets] \
      [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] $worst \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
