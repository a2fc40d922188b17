# SRAM clock pins, tap balance and timing repair after the tree
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set delay_master $::env(RIC_DELAY_BUFFER)

# SRAM clock pins
# Each gets a leaf buffer of its own next to its pin, driven from the parent
# of the nearest leaf of the register tree, so that it is clocked like the
# registers around it.
proc ::register_leaves {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq $::env(RIC_CLOCK_BUFFER)} {
          dict set leaves [$net getName] [list $driver {*}[$driver getLocation]]
        }
      }
    }
  }
  return $leaves
}

foreach clock [lsort -unique [lsearch -all -inline -index 0 -subindices $::ric_sram_pins *]] {
  set leaves [::register_leaves $clock]
  foreach item $::ric_sram_pins {
    lassign $item sram_clock name pin
    if {$sram_clock ne $clock} continue
    set iterm [[$block findInst $name] findITerm $pin]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    dict for {leaf_name leaf} $leaves {
      lassign $leaf driver leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 951 "post CTS: no register leaf on $clock for $name"
    }
    set parent [[$best findITerm A] getNet]
    set leaf_net [odb::dbNet_create $block "${clock}_sram_[llength [$block getNets]]"]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$best getMaster] "[$leaf_net getName]_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    utl::info FLW 952 [format "post CTS: %s/%s on a leaf from %s, whose driver is %.1f um away" \
      $name $pin [$parent getName] [expr {$best_distance / double($micron)}]]
  }
}

# tap balance
# The partitions' registers sit behind their clock pins by the insertion that
# the slow view gives. A view from a placed partition has ideal clocks, no
# insertion and the whole tree's load on its clock pins, so with such a view
# only the top's register taps are balanced.
proc ::partition_insertion {} {
  set library [open $::env(RIC_PARTITION_VIEWS)/ric_antenna_slow.lib]
  set text [read $library]
  close $library
  set found {}
  foreach clock {clk_root clk_d2 clk_d4} {
    set start [string first "pin(\"$clock\")" $text]
    set at [string first max_clock_tree_path $text $start]
    if {$start >= 0 && $at >= 0 && [regexp -start $at {values\("([0-9.]+)"} $text -> value]} {
      dict set found $clock $value
    }
  }
  set usable 1
  foreach clock {clk_root clk_d2 clk_d4} {
    if {![dict exists $found $clock] || [dict get $found $clock] <= 0 || [dict get $found $clock] > 595} {
      set usable 0
    }
  }
  if {!$usable} {
    utl::warn FLW 953 "post CTS: the partition view gives no usable insertion ($found), partition taps left as built"
    return {}
  }
  return $found
}

proc ::mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# The register set does not change here, so each clock's list is kept.
proc ::tap_arrivals {clock insertion} {
  set partition_pins [get_pins -of_objects [get_nets ${clock}_partitions] -filter "direction == input"]
  if {![info exists ::ric_leaves($clock)]} {
    set ::ric_leaves($clock) {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "ric_antenna"} continue
      if {[string match *divider_d* [get_full_name $cell]]} continue
      lappend ::ric_leaves($clock) $pin
    }
  }
  return [list [expr {[::mean_arrival $partition_pins] + $insertion}] [::mean_arrival $::ric_leaves($clock)]]
}

source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [::partition_insertion]
set clocks {clk_root clk_d2 clk_d4}
set sides {clk_root {1 registers_tap} clk_d2 {1 registers_tap} clk_d4 {1 registers_tap}}
if {[llength $insertion]} {
  set sides {clk_root {0 partitions_tap 1 registers_tap} clk_d2 {0 partitions_tap 1 registers_tap} clk_d4 {0 partitions_tap 1 registers_tap}}
} else {
  set insertion {clk_root 0 clk_d2 0 clk_d4 0}
}
# clk_root may run up to RIC_ROOT_LEAD ahead of the divided clocks, which
# keeps its insertion inside its own limit while the crossing offset stays
# within the top's share.
set lead [dict create clk_root $::env(RIC_ROOT_LEAD) clk_d2 0.0 clk_d4 0.0]
set target 0.0
foreach clock $clocks {
  set pair [::tap_arrivals $clock [dict get $insertion $clock]]
  foreach {side tap} [dict get $sides $clock] {
    set target [expr {max($target, [lindex $pair $side] + [dict get $lead $clock])}]
  }
  utl::info FLW 954 [format "post CTS: %s partition registers %.1f ps, top registers %.1f ps (insertion %.1f)" \
    $clock {*}$pair [dict get $insertion $clock]]
}

# Delay buffers go in front of the earlier tap, one first to learn the delay
# of a buffer there and then a batch at a time, until it is within half a
# buffer of the latest.
set step 15.0
foreach clock $clocks {
  foreach {side tap} [dict get $sides $clock] {
    set count 0
    for {set round 0} {$round < 12} {incr round} {
      set arrival [lindex [::tap_arrivals $clock [dict get $insertion $clock]] $side]
      set gap [expr {$target - [dict get $lead $clock] - $arrival}]
      if {$gap < 0.5 * $step} break
      set batch [expr {$count == 0 ? 1 : max(1, int($gap / $step * 0.8))}]
      lassign [[$block findInst ${clock}_$tap] getLocation] x y
      for {set index 0} {$index < $batch} {incr index} {
        set name ${clock}_${tap}_delay_$count
        insert_buffer -load_pins [list ${clock}_$tap/A] -buffer_cell $delay_master \
          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
          -buffer_name $name -net_name ${name}_net
        incr count
      }
      estimate_parasitics -placement
      set after [lindex [::tap_arrivals $clock [dict get $insertion $clock]] $side]
      if {$after > $arrival} {
        set step [expr {($after - $arrival) / $batch}]
      }
    }
    if {$count} {
      utl::info FLW 955 [format "post CTS: %s %s behind %d delay buffers" $clock $tap $count]
    }
  }
}
foreach clock $clocks {
  lassign [::tap_arrivals $clock [dict get $insertion $clock]] partition register
  utl::info FLW 956 [format "post CTS: %s balanced, partition registers %.1f ps, top registers %.1f ps, target %.1f" \
    $clock $partition $register $target]
}

# Port budgets follow the tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(RIC_SDC_FILE)
estimate_parasitics -placement

# balanced tree before repair, kept for trials of the repair alone
write_db $::env(RESULTS_DIR)/4_cts_balanced.odb
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
# ric_clkgen's logic moved to the centre leaves long wires to its pins.
repair_design
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
