# Supply via stacks left open by the strap trim
# Leaving out a strap segment with its vias leaves the M3 landing patches of
# the via stacks under it behind, and vias whose upper landing is gone. The
# final report's connectivity check stops on either (PSM-0069). The stacks
# are followed from the top down: a patch (an M3 or M4 supply shape under
# 0.2 um on both sides) stays only while a via of its net comes down onto
# it, and a via between M2 and M5 stays only while its top layer holds a
# shape of its net or the enclosure of a via stacked on it. The bottom side
# is not judged, since the M5 straps reach the SRAMs' M4 supply pins by
# vias with no shape of the net below them. Removal repeats until nothing
# changes, so a stack that lost its top goes down to the rail. Only shapes
# on the via's own layers count (a patch under a large upper-layer via is
# not held by it).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set small [expr {round(0.2 * $micron)}]
set bucket [expr {round(2.0 * $micron)}]
set stack_layers {M2 M3 M4 M5}
set removed_patches 0
set removed_vias 0

proc ::supply_buckets {x0 y0 x1 y1 size} {
  set keys {}
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      lappend keys "$i,$j"
    }
  }
  return $keys
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 989 "supply patches: net $net_name not found"
  }
  # shape id -> {box kind bottom top x0 y0 x1 y1}; index: layer,bucket -> ids
  set shapes [dict create]
  set index [dict create]
  set id 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom ni $stack_layers || $top ni $stack_layers} continue
        set kind via
        set layers [list $bottom $top]
      } else {
        set bottom [[$box getTechLayer] getName]
        if {$bottom ni $stack_layers} continue
        set top $bottom
        set kind wire
        if {$bottom in {M3 M4} && $x1 - $x0 < $small && $y1 - $y0 < $small} {
          set kind patch
        }
        set layers [list $bottom]
      }
      incr id
      dict set shapes $id [list $box $kind $bottom $top $x0 $y0 $x1 $y1]
      foreach layer $layers {
        foreach key [::supply_buckets $x0 $y0 $x1 $y1 $bucket] {
          dict lappend index "$layer,$key" $id
        }
      }
    }
  }
  set dead [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {id shape} $shapes {
      if {[dict exists $dead $id]} continue
      lassign $shape box kind bottom top x0 y0 x1 y1
      if {$kind eq "wire"} continue
      if {$kind eq "patch"} {
        set needs {above}
      } else {
        set needs {top}
      }
      foreach need $needs {
        if {$need eq "top"} {
          set look $top
        } else {
          set look $bottom
        }
        set hit 0
        foreach key [::supply_buckets $x0 $y0 $x1 $y1 $bucket] {
          if {![dict exists $index "$look,$key"]} continue
          foreach other [dict get $index "$look,$key"] {
            if {$other == $id || [dict exists $dead $other]} continue
            lassign [dict get $shapes $other] obox okind obottom otop ox0 oy0 ox1 oy1
            if {$ox1 < $x0 || $ox0 > $x1 || $oy1 < $y0 || $oy0 > $y1} continue
            if {$kind eq "patch"} {
              # a via coming down onto the patch has the patch's layer at
              # its bottom
              if {$okind ne "via" || $obottom ne $look} continue
            } elseif {$okind eq "via"} {
              # stacked vias meet in their enclosures: one going up from
              # the via's top layer holds it
              if {$obottom ne $look} continue
            }
            set hit 1
            break
          }
          if {$hit} break
        }
        if {!$hit} {
          dict set dead $id 1
          set changed 1
          break
        }
      }
    }
  }
  dict for {id flag} $dead {
    lassign [dict get $shapes $id] box kind
    odb::dbSBox_destroy $box
    if {$kind eq "patch"} {
      incr removed_patches
    } else {
      incr removed_vias
    }
  }
}
utl::info FLW 988 "supply patches: $removed_patches M3 and M4 patches and $removed_vias vias between M2 and M5 of open supply stacks removed"
