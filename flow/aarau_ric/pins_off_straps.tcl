# West and east pins off the M6 straps, before global placement and in the
# top's ECO
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# The pin placer put some M6 pins of the middle channel over the top's M6
# supply straps or against a partition's corner, where the router left shorts.
# Those pins move to the nearest free M4 track, which carries no supply.
set m4 [$tech findLayer M4]
set m6 [$tech findLayer M6]
set keep_clear [expr {round(0.2 * $micron)}]
set supply_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} {
        lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ric_antenna"} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ::ric_overlaps {box boxes margin} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 - $margin < $u1 && $u0 < $x1 + $margin && $y0 - $margin < $v1 && $v0 < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
set m4_grid [$block findTrackGrid $m4]
set m4_tracks [$m4_grid getGridY]
set m4_taken {}
set m4_height 0
set moves {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set edge [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : "")}]
      if {$edge eq ""} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq $m4} {
        lappend m4_taken [list $edge [expr {([$box yMin] + [$box yMax]) / 2}]]
        set m4_height [expr {[$box yMax] - [$box yMin]}]
        set m4_width [expr {[$box xMax] - [$box xMin]}]
      } elseif {$layer eq $m6} {
        if {[::ric_overlaps $shape $supply_boxes $keep_clear] || [::ric_overlaps $shape $partition_boxes $keep_clear]} {
          lappend moves [list $bterm $edge [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
}
if {[llength $moves] && $m4_height == 0} {
  error "ric_pins: no M4 pin on the west or east edge to copy"
}

foreach move $moves {
  lassign $move bterm edge y
  set best ""
  foreach track $m4_tracks {
    set shape [list 0 [expr {$track - $m4_height / 2}] $m4_width [expr {$track + $m4_height / 2}]]
    if {[::ric_overlaps $shape $partition_boxes $keep_clear]} continue
    set free 1
    foreach taken $m4_taken {
      lassign $taken taken_edge taken_y
      if {$taken_edge eq $edge && abs($taken_y - $track) < 2 * $m4_height} {
        set free 0
        break
      }
    }
    if {!$free} continue
    if {$best eq "" || abs($track - $y) < abs($best - $y)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "ric_pins: no free M4 track for [$bterm getName]"
  }
  lappend m4_taken [list $edge $best]
  set x [expr {$edge eq "west" ? [$die xMin] + $m4_width / 2 : [$die xMax] - $m4_width / 2}]
  place_pin -pin_name [$bterm getName] -layer M4 \
    -location [list [expr {double($x) / $micron}] [expr {double($best) / $micron}]] \
    -pin_size [list [expr {double($m4_width) / $micron}] [expr {double($m4_height) / $micron}]] \
    -force_to_die_boundary -placed_status
  if {[info exists ::ric_eco_nets]} {
    set net [$bterm getNet]
    dict set ::ric_eco_nets [$net getName] $net
  }
  puts "ric_pins pin [$bterm getName] from M6 at [expr {double($y) / $micron}] to M4 at [expr {double($best) / $micron}]"
}
puts "ric_pins moved [llength $moves]"
