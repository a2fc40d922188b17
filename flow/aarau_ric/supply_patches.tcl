# Supply patches without a via
# Leaving out a strap segment with its vias leaves the M3 and M4 landing
# patches of the via stacks behind, which the final report's connectivity
# check stops on (PSM-0069). A small M3 or M4 supply shape that no via of
# its net touches is removed.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set small [expr {round(0.2 * $micron)}]
set bucket [expr {round(2.0 * $micron)}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set vias [dict create]
    set patches {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
        dict lappend vias $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] in {M3 M4} && [$box getDX] < $small && [$box getDY] < $small} {
        lappend patches $box
      }
    }
    foreach box $patches {
      set touched 0
      set column [expr {[$box xMin] / $bucket}]
      set row [expr {[$box yMin] / $bucket}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$column + $dx}],[expr {$row + $dy}]"
          if {![dict exists $vias $key]} continue
          foreach via [dict get $vias $key] {
            lassign $via x0 y0 x1 y1
            if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
              set touched 1
              break
            }
          }
          if {$touched} break
        }
        if {$touched} break
      }
      if {!$touched} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 988 "supply patches: $removed M3 and M4 supply shapes without a via removed"
