# Insertion, skew and crossing offsets of the top's clocks, one corner
# Run through the flow's 'run' target with RIC_STAGE (4_cts or 6_final) and
# RIC_CORNER (slow or fast). A partition's registers count at its clock pin
# plus the insertion that its view of that corner gives.
set corner $::env(RIC_CORNER)
set stage $::env(RIC_STAGE)
set library_key [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($library_key) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RIC_SDC_FILE)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# partition insertion from its view
set view [dict get {slow ric_antenna_slow.lib fast ric_antenna_fast.lib} $corner]
set channel [open $::env(RIC_PARTITION_VIEWS)/$view]
set text [read $channel]
close $channel
set insertion {}
foreach clock {clk_root clk_d2 clk_d4} {
  set start [string first "pin(\"$clock\")" $text]
  set at [string first max_clock_tree_path $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)"} $text -> value]} {
    error "no clock insertion for $clock in $view"
  }
  dict set insertion $clock $value
}

proc ::arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# arrival of a register's clock, a partition at its pin plus its insertion
proc ::sink_arrival {pin clock insertion} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "ric_antenna"} {
    set pin [get_pins [get_full_name $cell]/$clock]
    return [expr {[::arrival $pin] + [dict get $insertion $clock]}]
  }
  return [::arrival $pin]
}

proc ::stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

# insertion and skew by clock
foreach clock {clk_root clk_d2 clk_d4 pclk} {
  set top {}
  set partitions {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "ric_antenna"} {
      if {[get_property $pin lib_pin_name] ne $clock} continue
      lappend partitions [::sink_arrival $pin $clock $insertion]
    } elseif {[set value [::arrival $pin]] ne ""} {
      lappend top $value
    }
  }
  lassign [::stats $top] low high mean
  puts [format "ric_tree %s %s %s top registers %d min %.1f max %.1f mean %.1f" \
    $corner $stage $clock [llength $top] $low $high $mean]
  if {[llength $partitions]} {
    lassign [::stats $partitions] part_low part_high part_mean
    puts [format "ric_tree %s %s %s partitions %d min %.1f max %.1f (insertion %.1f)" \
      $corner $stage $clock [llength $partitions] $part_low $part_high [dict get $insertion $clock]]
    set low [expr {min($low, $part_low)}]
    set high [expr {max($high, $part_high)}]
  }
  puts [format "ric_tree %s %s %s insertion %.1f skew %.1f" $corner $stage $clock $high [expr {$high - $low}]]
}

# clock of the register that a path starts or ends at, none for a port
proc ::register_pin {pin clock} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq "ric_antenna"} {
    return [get_pins [get_full_name $cell]/$clock]
  }
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

# divided clock against clk_root at crossing flops
foreach launch {clk_d2 clk_d4 clk_root clk_root} capture {clk_root clk_root clk_d2 clk_d4} {
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  # Arrival queries free the paths, so their ends are taken first.
  set ends {}
  foreach path $paths {
    lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
  }
  set worst 0.0
  set worst_pair {}
  set counted 0
  foreach pair $ends {
    set launch_pin [::register_pin [lindex $pair 0] $launch]
    set capture_pin [::register_pin [lindex $pair 1] $capture]
    if {$launch_pin eq "" || $capture_pin eq ""} continue
    set offset [expr {[::sink_arrival $launch_pin $launch $insertion] - [::sink_arrival $capture_pin $capture $insertion]}]
    incr counted
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pair [list [get_full_name $launch_pin] [get_full_name $capture_pin]]
    }
  }
  puts [format "ric_crossing %s %s %s to %s paths %d worst offset %.1f %s" \
    $corner $stage $launch $capture $counted $worst $worst_pair]
}

# slack by clock
foreach clock {clk_root clk_d2 clk_d4 pclk} {
  foreach side {max min} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      puts [format "ric_slack %s %s %s %s %.1f" $corner $stage $clock $side [get_property $path slack]]
    }
  }
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
