# Top pins clear of the obstructions on their layer, on a routed database
# Sourced by the route ECO round (eco.tcl) before its incremental global
# route opens. pins.tcl ends every pin group's region 0.2 um short of the
# partitions' edges and the keep-out, so a database placed with it has no
# pin to move. A database placed before that margin can hold a signal pin
# whose shape lies closer than RIC_ECO_PIN_CLEARANCE (um, the floorplan
# check's limit) to an obstruction on its layer (the M7 edge guard over a
# partition, or a block's outline on a layer that the block obstructs): the
# router reports a spacing marker there that no route mends. Each such pin
# moves along its edge, away from the obstruction, by whole tracks of its
# layer, to the first position that is that far from every obstruction on
# its layer and keeps the layer's minimum spacing to every other pin on it.
# The IO placer packs the pins of a group two tracks apart up to the end of
# its region, so the moved pin can end one track from its neighbour. Its
# net's wire is torn up and the net goes to the round's nets to route again.
# A pin with no such position within eight tracks stops the round.

proc ::pin_obstacles {block} {
  set obstacles {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstacles [list [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set layers {}
    foreach box [$master getObstructions] {
      dict set layers [[$box getTechLayer] getName] 1
    }
    set box [$inst getBBox]
    foreach layer [dict keys $layers] {
      lappend obstacles [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $obstacles
}

proc ::box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

proc ::move_pins_off_obstructions {block} {
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::env(RIC_ECO_PIN_CLEARANCE) * $units}]
  set obstacles [::pin_obstacles $block]
  set die [$block getDieArea]
  # every signal pin shape, by layer
  set shapes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} continue
      set box [lindex $boxes 0]
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      set here [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set nearest {}
      foreach obstacle $obstacles {
        if {[lindex $obstacle 0] ne $layer_name} continue
        set distance [::box_distance $here [lrange $obstacle 1 end]]
        if {$distance < $limit && ($nearest eq "" || $distance < [lindex $nearest 0])} {
          set nearest [list $distance {*}[lrange $obstacle 1 end]]
        }
      }
      if {$nearest eq ""} continue
      lassign $nearest distance ox0 oy0 ox1 oy1
      # along the edge: x on the north and south edges, y on the west and east
      if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
        set axis x
        set pitch [$layer getPitchX]
        set step [expr {($ox0 + $ox1) / 2.0 > ([$box xMin] + [$box xMax]) / 2.0 ? -$pitch : $pitch}]
      } else {
        set axis y
        set pitch [$layer getPitchY]
        set step [expr {($oy0 + $oy1) / 2.0 > ([$box yMin] + [$box yMax]) / 2.0 ? -$pitch : $pitch}]
      }
      if {$pitch <= 0} {
        error "ric_eco pins: no pitch on $layer_name for [$bterm getName]"
      }
      set found {}
      for {set k 1} {$k <= 8 && $found eq ""} {incr k} {
        lassign $here x0 y0 x1 y1
        if {$axis eq "x"} {
          set candidate [list [expr {$x0 + $k * $step}] $y0 [expr {$x1 + $k * $step}] $y1]
        } else {
          set candidate [list $x0 [expr {$y0 + $k * $step}] $x1 [expr {$y1 + $k * $step}]]
        }
        set clear 1
        foreach obstacle $obstacles {
          if {[lindex $obstacle 0] eq $layer_name
              && [::box_distance $candidate [lrange $obstacle 1 end]] < $limit} {
            set clear 0
            break
          }
        }
        foreach shape [dict get $shapes $layer_name] {
          if {!$clear} break
          if {[lindex $shape 0] eq [$bterm getName]} continue
          lassign [lrange $shape 1 end] sx0 sy0 sx1 sy1
          lassign $candidate cx0 cy0 cx1 cy1
          set gap [expr {$axis eq "x" ? max($sx0 - $cx1, $cx0 - $sx1) \
                                       : max($sy0 - $cy1, $cy0 - $sy1)}]
          set across [expr {$axis eq "x" ? min($sy1, $cy1) - max($sy0, $cy0) \
                                          : min($sx1, $cx1) - max($sx0, $cx0)}]
          if {$across >= 0 && $gap < [$layer getSpacing]} {
            set clear 0
          }
        }
        if {$clear} {
          set found $candidate
        }
      }
      if {$found eq ""} {
        error "ric_eco pins: no free track within 8 for [$bterm getName] on $layer_name"
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$found
      $bpin setPlacementStatus $status
      set net [$bterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set ::ric_eco_nets [$net getName] $net
      dict lappend shapes $layer_name [list [$bterm getName] {*}$found]
      puts [format "ric_eco pins: %s on %s moved %.3f um along %s, %.3f um from the obstruction before" \
        [$bterm getName] $layer_name [expr {($axis eq "x" ? [lindex $found 0] - [lindex $here 0] \
                                                        : [lindex $found 1] - [lindex $here 1]) / double($units)}] \
        $axis [expr {$distance / $units}]]
      incr moved
    }
  }
  puts "ric_eco pins moved $moved"
}
