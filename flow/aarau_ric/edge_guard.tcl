# M7 guard over the partitions' edges at the central channel
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]

# A top net that comes down over a partition on M7 must turn onto M6 to reach
# a pin on the partition's channel edge. The global router put that turn in
# the gcells just inside the edge, where the partition obstructs M2 to M6 and
# brings its own M6 straps out to the edge, and the detailed router followed
# it into shorts with them. M7 is therefore blocked over a strip along each
# channel edge, so that the turn is made over the channel. With a strip of
# 2.7 um the global router still turned two nets 3.1 um in, so the strip is
# one strap pitch wide.
set guard_width [expr {round(5.4 * $micron)}]

# supply straps on M7, which the strip leaves out
# Run this after pdngen (POST_PDN_TCL), which would otherwise cut the M7
# straps at these obstructions, as it does at the keep-out.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set guards 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ric_antenna"} continue
  set box [$inst getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  if {[$box xMax] < $core_middle} {
    set left [expr {[$box xMax] - $guard_width}]
    set right [$box xMax]
  } else {
    set left [$box xMin]
    set right [expr {[$box xMin] + $guard_width}]
  }

  # strap x spans that cross the strip, merged
  set cuts {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} continue
    lappend cuts [list $x0 $x1]
  }
  set x $left
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $x} {
      odb::dbObstruction_create $block $m7 $x $bottom $x0 $top
      incr guards
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $right} {
    odb::dbObstruction_create $block $m7 $x $bottom $right $top
    incr guards
  }
}
if {$guards == 0} {
  utl::error FLW 985 "edge_guard: no ric_antenna instance found"
}
utl::info FLW 986 "edge_guard: $guards M7 obstructions, [expr {double($guard_width) / $micron}] um wide, at the partitions' channel edges"

# M5 straps on a partition pin's track
# A top M5 strap that ends at a partition's edge on the track of one of its
# M5 pins covers that pin (rx_data[4] of u_ant0 was shorted to VSS so in run
# aarau_ric_r6). Such a strap is cut back at that end, so that the router
# can reach the pin along its track, and the vias beyond the new end go.
# Run aarau_ric_r7 left these 16 segments out whole, and the rails of the
# middle channel between x = 103 and 124 um then hung on straps 21 um apart.
set m5 [$tech findLayer M5]
set clearance [expr {round(0.1 * $micron)}]
set reach [expr {round(1.0 * $micron)}]
set cut_back [expr {round(2.0 * $micron)}]
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ric_antenna"} continue
  foreach iterm [$inst getITerms] {
    set on_m5 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $m5} {
          set on_m5 1
        }
      }
    }
    if {$on_m5} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set shortened 0
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set cuts {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set bottom $y0
      set top $y1
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x1 + $clearance <= $px0 || $x0 - $clearance >= $px1} continue
        if {$y1 + $reach >= $py0 && $y1 < $py0 + $reach} {
          set top [expr {min($top, $py0 - $cut_back)}]
        }
        if {$y0 - $reach <= $py1 && $y0 > $py1 - $reach} {
          set bottom [expr {max($bottom, $py1 + $cut_back)}]
        }
      }
      if {$bottom == $y0 && $top == $y1} continue
      lappend cuts [list $box $x0 $y0 $x1 $y1 $bottom $top]
    }
    foreach cut $cuts {
      lassign $cut box x0 y0 x1 y1 bottom top
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$top > $bottom} {
        odb::dbSBox_create $swire $m5 $x0 $bottom $x1 $top $shape
      }
      foreach via [$swire getWires] {
        if {![$via isVia]} continue
        set x [expr {([$via xMin] + [$via xMax]) / 2}]
        set y [expr {([$via yMin] + [$via yMax]) / 2}]
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        if {$y >= $bottom && $y <= $top} continue
        odb::dbSBox_destroy $via
        incr removed_vias
      }
      incr shortened
    }
  }
}
utl::info FLW 987 "edge_guard: $shortened M5 strap segments cut back [expr {double($cut_back) / $micron}] um from [llength $pins] partition M5 pins, $removed_vias vias beyond their ends removed"

source $::env(RIC_FLOW_DIR)/supply_patches.tcl
