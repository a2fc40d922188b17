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

# far clock pins
# A register far from the buffer that drives its clock gets a slow edge once
# routed: u_engine.mem_data[43], 49 um from its leaf driver, read 180 ps of
# clock slew on run aarau_ric_r8, and u_regs.held_word, 82 to 99 um from a
# pclk tree buffer, 104.9 ps at TT on run aarau_ric_r10 (limit 60). On each
# clock net, the register pins farther than far_split um from its driver are
# grouped by a 30 um grid and each group is hung on a clock buffer of its
# own at the group's centre, fed from the driver's own input net, so that the
# group keeps the number of buffers in front of it (hung below the driver
# instead, on r10's placement, the groups came 23 ps later than before).
# This runs before the taps are balanced, so that the balance counts it.
# A group that also lies farther than far_split um from the feed net's own
# driver is fed over a buffer of its own beside that driver, on the driver's
# input net, so that the long wire to the group hangs on no other branch and
# the group still has the same number of buffers in front of it. On run
# aarau_ric_r14 two pclk groups of the u_regs held registers (10 pins, about
# 90 um north of the pclk tree at the channel cross) hung on the feed net
# clknet_1_1_0_pclk_registers with its eight other leaves: routed, that net
# ran 399 um, its far inputs read 470 ps of slew at SS, and those registers
# were clocked about 150 ps after the rest of pclk (skew 180.3 ps at SS).
set far_split 40.0
set far_grid 30.0
set split_count 0
set ::ric_far_feeds [dict create]
# The net that feeds a far group at x y (database units): the feed net
# itself, or the output of a buffer beside the feed's driver, made once for
# each feed net, when the group is farther than far_split from that driver.
proc ::far_feed {feed feed_driver x y far_split} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  if {$feed_driver eq ""} {
    return $feed
  }
  set feed_inst [$feed_driver getInst]
  set input [$feed_inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return $feed
  }
  set box [$feed_driver getBBox]
  set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($micron)}]
  if {$distance <= $far_split} {
    return $feed
  }
  set name [$feed getName]
  if {![dict exists $::ric_far_feeds $name]} {
    set net [odb::dbNet_create $block "${name}_far_feed"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$feed_inst getMaster] "${name}_far_feed_buffer"]
    if {$buffer eq "NULL"} {
      utl::error FLW 983 "post CTS: no buffer for ${name}_far_feed"
    }
    $buffer setLocation {*}[$feed_inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    dict set ::ric_far_feeds $name $net
    utl::info FLW 984 [format "post CTS: far groups of %s fed over %s beside %s, %.1f um from the first group" \
      $name [$buffer getName] [$feed_inst getName] $distance]
  }
  return [dict get $::ric_far_feeds $name]
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
  dict lappend clock_pins [[$iterm getNet] getName] $iterm
}
dict for {net_name iterms} $clock_pins {
  set net [$block findNet $net_name]
  set driver [::driver_of $net]
  if {$driver eq ""} continue
  set driver_box [$driver getBBox]
  set feed [[$driver getInst] findITerm A]
  if {$feed eq "NULL" || [$feed getNet] eq "NULL"} continue
  set feed [$feed getNet]
  set feed_driver [::driver_of $feed]
  set groups [dict create]
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set distance [expr {(abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])) / double($micron)}]
    if {$distance <= $far_split} continue
    set key [expr {int([$box xCenter] / ($far_grid * $micron))}],[expr {int([$box yCenter] / ($far_grid * $micron))}]
    dict lappend groups $key $iterm
  }
  dict for {key group} $groups {
    set x 0.0
    set y 0.0
    foreach iterm $group {
      set box [$iterm getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    set x [expr {round($x / [llength $group])}]
    set y [expr {round($y / [llength $group])}]
    set leaf_net [odb::dbNet_create $block "${net_name}_far_[incr split_count]"]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RIC_CLOCK_BUFFER)] "[$leaf_net getName]_buffer"]
    if {$buffer eq "NULL"} {
      utl::error FLW 980 "post CTS: no buffer for [$leaf_net getName]"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [::far_feed $feed $feed_driver $x $y $far_split]
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    utl::info FLW 981 [format "post CTS: %d clock pins of %s, over %s um from its driver %s, on a buffer of their own at %.1f %.1f fed from %s" \
      [llength $group] $net_name $far_split [[$driver getInst] getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}] [$feed getName]]
  }
}
utl::info FLW 982 "post CTS: $split_count far clock pin groups on buffers of their own"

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

# registers by tap, from the tree as built
# Each register and SRAM clock pin is followed up its tree to the tap that
# drives it. A copy of a tap made by the tree builder stops the flow, since
# its registers would bypass the tap's delay buffers, as the copy of
# pclk_local's tap did in run aarau_ric_r8.
proc ::tree_taps {clock} {
  set taps [dict create]
  set owner [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "ric_antenna"} continue
    set net [$iterm getNet]
    set path {}
    set tap ""
    while {$net ne "NULL"} {
      if {[dict exists $owner [$net getName]]} {
        set tap [dict get $owner [$net getName]]
        break
      }
      lappend path [$net getName]
      set driver [::driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[regexp "^(clone_\[0-9\]+_)?${clock}_(.+_tap)\$" [$inst getName] -> copy tap]} {
        if {$copy ne ""} {
          utl::error FLW 976 "post CTS: the tree builder copied ${clock}_$tap as [$inst getName], which would bypass the tap's delay buffers"
        }
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    foreach name $path {
      dict set owner $name $tap
    }
    if {$tap ne ""} {
      dict lappend taps $tap $pin
    }
  }
  return $taps
}

proc ::arrival_range {pins offset} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals [expr {$arrival + $offset}]
    }
  }
  if {![llength $arrivals]} {
    return {0.0 0.0}
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Each tap's earliest and latest arrival: the partitions' pins plus the
# partition's own insertion, and each register tap's registers.
proc ::tap_arrivals {clock insertion} {
  set arrivals [dict create]
  if {$clock ne "pclk"} {
    set partition_pins [get_pins -of_objects [get_nets ${clock}_partitions] -filter "direction == input"]
    dict set arrivals partitions_tap [::arrival_range $partition_pins $insertion]
  }
  if {![info exists ::ric_leaves($clock)]} {
    set ::ric_leaves($clock) [::tree_taps $clock]
  }
  foreach tap [lsort [dict keys $::ric_leaves($clock)]] {
    dict set arrivals $tap [::arrival_range [dict get $::ric_leaves($clock) $tap] 0.0]
  }
  return $arrivals
}

source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [::partition_insertion]
set clocks {clk_root clk_d2 clk_d4}
set sides [dict create]
foreach clock $clocks {
  set taps [dict keys [::tap_arrivals $clock 0.0]]
  if {![llength $insertion]} {
    set taps [lsearch -all -inline -not $taps partitions_tap]
  }
  dict set sides $clock $taps
}
if {![llength $insertion]} {
  set insertion {clk_root 0 clk_d2 0 clk_d4 0}
}
# clk_root may run up to RIC_ROOT_LEAD ahead of the divided clocks, which
# keeps its insertion inside its own limit while the crossing offset stays
# within the top's share.
set lead [dict create clk_root $::env(RIC_ROOT_LEAD) clk_d2 0.0 clk_d4 0.0]
set target 0.0
proc ::middle {range} {
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}
proc ::arrival_text {arrivals} {
  set text {}
  dict for {tap range} $arrivals {
    lappend text [format "%s %.1f to %.1f ps" $tap {*}$range]
  }
  return [join $text ", "]
}
foreach clock $clocks {
  set arrivals [::tap_arrivals $clock [dict get $insertion $clock]]
  foreach tap [dict get $sides $clock] {
    set target [expr {max($target, [::middle [dict get $arrivals $tap]] + [dict get $lead $clock])}]
  }
  utl::info FLW 954 [format "post CTS: %s registers behind %s (partition insertion %.1f)" \
    $clock [::arrival_text $arrivals] [dict get $insertion $clock]]
}

# Delay buffers go in front of the earlier tap, one first to learn the delay
# of a buffer there and then a batch at a time, until the middle of its
# earliest and latest register is within half a buffer of the latest tap's.
# Aligning the taps' latest registers instead gave the same spread on run
# aarau_ric_r9's placement, but put the taps 30 to 60 ps later and clk_root's
# registers at 611 ps at SS, over their limit of 595.
set step 15.0
foreach clock $clocks {
  foreach tap [dict get $sides $clock] {
    set count 0
    for {set round 0} {$round < 12} {incr round} {
      set arrival [::middle [dict get [::tap_arrivals $clock [dict get $insertion $clock]] $tap]]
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
      set after [::middle [dict get [::tap_arrivals $clock [dict get $insertion $clock]] $tap]]
      if {$after > $arrival} {
        set step [expr {($after - $arrival) / $batch}]
      }
    }
    if {$count} {
      utl::info FLW 955 [format "post CTS: %s %s behind %d delay buffers" $clock $tap $count]
    }
  }
}

# domain spread against the skew limit
set skew_limit 100.0
proc ::check_spread {clock arrivals taps limit} {
  set earliest 1e9
  set latest -1e9
  foreach tap $taps {
    lassign [dict get $arrivals $tap] low high
    set earliest [expr {min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
  }
  set spread [expr {$latest - $earliest}]
  if {$spread > $limit} {
    utl::warn FLW 977 [format "post CTS: %s registers spread over %.1f ps, above %.0f" $clock $spread $limit]
  }
}
foreach clock $clocks {
  set arrivals [::tap_arrivals $clock [dict get $insertion $clock]]
  utl::info FLW 956 [format "post CTS: %s balanced, registers behind %s, target %.1f" \
    $clock [::arrival_text $arrivals] $target]
  ::check_spread $clock $arrivals [dict get $sides $clock] $skew_limit
}

# pclk
# ric_clkgen's pclk synchronizers sit on a tap beside the mux, about 150 ps
# ahead of the APB registers at the end of the pclk line (run
# aarau_ric_r7), and paths run between them, so the earlier tap gets delay
# buffers in the same way.
set pclk_arrivals [::tap_arrivals pclk 0.0]
set pclk_target 0.0
foreach tap [dict keys $pclk_arrivals] {
  set pclk_target [expr {max($pclk_target, [::middle [dict get $pclk_arrivals $tap]])}]
}
foreach tap [dict keys $pclk_arrivals] {
  set count 0
  for {set round 0} {$round < 12} {incr round} {
    set arrival [::middle [dict get [::tap_arrivals pclk 0.0] $tap]]
    set gap [expr {$pclk_target - $arrival}]
    if {$gap < 0.5 * $step} break
    set batch [expr {$count == 0 ? 1 : max(1, int($gap / $step * 0.8))}]
    lassign [[$block findInst pclk_$tap] getLocation] x y
    for {set index 0} {$index < $batch} {incr index} {
      set name pclk_${tap}_delay_$count
      insert_buffer -load_pins [list pclk_$tap/A] -buffer_cell $delay_master \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name $name -net_name ${name}_net
      incr count
    }
    estimate_parasitics -placement
    set after [::middle [dict get [::tap_arrivals pclk 0.0] $tap]]
    if {$after > $arrival} {
      set step [expr {($after - $arrival) / $batch}]
    }
  }
  if {$count} {
    utl::info FLW 958 [format "post CTS: pclk %s behind %d delay buffers" $tap $count]
  }
}
set pclk_arrivals [::tap_arrivals pclk 0.0]
utl::info FLW 959 [format "post CTS: pclk balanced, registers behind %s" [::arrival_text $pclk_arrivals]]
::check_spread pclk $pclk_arrivals [dict keys $pclk_arrivals] $skew_limit

# Port budgets follow the tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(RIC_SDC_FILE)
estimate_parasitics -placement

# balanced tree before repair, kept for trials of the repair alone
write_db $::env(RESULTS_DIR)/4_cts_balanced.odb
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
# ric_clkgen's logic moved to the centre leaves long wires to its pins.
# Hold is left to hold_fast.tcl, since with both corners loaded the
# divided clocks carry the slow latency up to their dividers at the fast
# corner too.
repair_design
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# clock pins far from their leaf driver
# A register 49 um from its leaf driver got 180 ps of clock slew once
# routed (u_engine.mem_data[43], run aarau_ric_r8), so such pins are listed.
set far_limit 20.0
set far {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
  set driver [::driver_of [$iterm getNet]]
  if {$driver eq ""} continue
  set sink_box [$iterm getBBox]
  set driver_box [$driver getBBox]
  set distance [expr {(abs([$sink_box xCenter] - [$driver_box xCenter]) + abs([$sink_box yCenter] - [$driver_box yCenter])) / double($micron)}]
  if {$distance > $far_limit} {
    lappend far [list $distance [get_full_name $pin] [[$driver getInst] getName]]
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $far] 0 19] {
  utl::info FLW 979 [format "post CTS: %s is %.1f um from its clock driver %s" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
}
if {[llength $far]} {
  utl::warn FLW 978 [format "post CTS: %d clock pins more than %.0f um from their clock driver" [llength $far] $far_limit]
}
