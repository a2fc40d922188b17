# Quad of partitions under the SRAM band, and the PLL keep-out
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set central $::env(RIC_CENTRAL_CHANNEL)
set middle $::env(RIC_MIDDLE_CHANNEL)
set pin_channel $::env(RIC_PIN_CHANNEL)
set keepout $::env(RIC_KEEPOUT)

proc ::macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc ::macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set micron [$block getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

proc ::snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc ::snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# partitions
# One layout in four orientations, so that every copy's clock and bus pins
# face the quad's centre and its sample pins face the middle channel.
set partitions [::macros_of $block ric_antenna]
if {[llength $partitions] != 4} {
  error "expected four ric_antenna instances, found [llength $partitions]"
}
lassign [::macro_size $block [lindex $partitions 0]] partition_width partition_height
# The northern pair starts on a row boundary, so that no row is left as a
# sliver between the quad and the band.
set east_x [expr {$core_left + $partition_width + $central}]
set north_y [expr {ceil(($core_bottom + $partition_height + $middle) / 0.27 - 1e-6) * 0.27}]
set partition_places [dict create \
  u_ant0 [list $core_left $north_y R0] \
  u_ant1 [list $east_x $north_y MY] \
  u_ant2 [list $core_left $core_bottom MX] \
  u_ant3 [list $east_x $core_bottom R180]]
proc ::place_partitions {block partitions places} {
  set micron [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach name $partitions {
    set leaf [lindex [split $name "./"] end]
    lassign [dict get $places $leaf] x y orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    dict set boxes $leaf [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
      [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
  }
  return $boxes
}

# place_macro moves each partition onto the tracks of its pin layers, which
# can widen a channel past its setting (the east pair's M5 pins put an
# 11.988 um central channel at 12.000 um). The pair beyond that channel
# then moves back in steps of 12 nm until the channel is within its setting.
set step 0.012
for {set try 0} {$try < 16} {incr try} {
  set boxes [::place_partitions $block $partitions $partition_places]
  set central_placed [expr {min([lindex [dict get $boxes u_ant1] 0], [lindex [dict get $boxes u_ant3] 0]) \
    - max([lindex [dict get $boxes u_ant0] 2], [lindex [dict get $boxes u_ant2] 2])}]
  set middle_placed [expr {min([lindex [dict get $boxes u_ant0] 1], [lindex [dict get $boxes u_ant1] 1]) \
    - max([lindex [dict get $boxes u_ant2] 3], [lindex [dict get $boxes u_ant3] 3])}]
  set wide_central [expr {$central_placed > $central + 1e-6}]
  set wide_middle [expr {$middle_placed > $middle + 1e-6}]
  if {!$wide_central && !$wide_middle} break
  foreach leaf {u_ant0 u_ant1 u_ant2 u_ant3} {
    lassign [dict get $partition_places $leaf] x y orientation
    if {$wide_central && $leaf in {u_ant1 u_ant3}} {
      set x [expr {$x - $step}]
    }
    if {$wide_middle && $leaf in {u_ant0 u_ant1}} {
      set y [expr {$y - $step}]
    }
    dict set partition_places $leaf [list $x $y $orientation]
  }
}
if {$wide_central || $wide_middle} {
  error [format "placed channels %.3f and %.3f um, wider than their settings %.3f and %.3f um" \
    $central_placed $middle_placed $central $middle]
}
puts [format "central channel %.3f um, middle channel %.3f um as placed" $central_placed $middle_placed]

# symbol buffer SRAMs
# Facing pairs, each with its pins on a shared channel that holds the
# buffer's interface registers and the waveform's read path. The 256x128
# pins lie on the macro's west edge, so the west SRAM of a pair is mirrored.
set band_bottom [expr {$north_y + $partition_height}]
set wide [::macros_of $block fakeram_256x128]
if {[llength $wide] != 8} {
  error "expected eight fakeram_256x128 instances, found [llength $wide]"
}
lassign [::macro_size $block [lindex $wide 0]] wide_width wide_height
set wide_y [::snap_down [expr {$core_top - $wide_height}] 0.048]
set x $core_left
foreach {west east} $wide {
  place_macro -macro_name $west -location [list [::snap $x 0.054] $wide_y] -orientation MY
  set x [expr {$x + $wide_width + $pin_channel}]
  place_macro -macro_name $east -location [list [::snap $x 0.054] $wide_y] -orientation R0
  set x [expr {$x + $wide_width + 0.054}]
}

# matrix SRAMs
# Two stand in a column at the band's east end with their pins towards
# ric_clkgen, and two face each other in the pocket under the keep-out.
# The column's lower SRAM stands 0.96 um below the upper one: abutted, the
# upper one's rd_out[0] pin (48 nm above its bottom edge) left its wire too
# close to the lower one's M4 obstruction, the one M4 spacing marker of runs
# aarau_ric_r7 to aarau_ric_r10 (at 231.79, 239.06 um on r10).
set column_gap 0.96
set narrow [::macros_of $block fakeram_256x64]
if {[llength $narrow] != 4} {
  error "expected four fakeram_256x64 instances, found [llength $narrow]"
}
lassign [::macro_size $block [lindex $narrow 0]] narrow_width narrow_height
set column_x [::snap $x 0.054]
place_macro -macro_name [lindex $narrow 0] -location [list $column_x [::snap_down [expr {$core_top - $narrow_height}] 0.048]] -orientation MY
place_macro -macro_name [lindex $narrow 1] -location [list $column_x [::snap_down [expr {$core_top - 2 * $narrow_height - $column_gap}] 0.048]] -orientation MY
set keepout_left [expr {$core_right - $keepout}]
set keepout_bottom [expr {$core_top - $keepout}]
set pocket_y [::snap_down [expr {$keepout_bottom - $narrow_height}] 0.048]
if {$pocket_y < $band_bottom} {
  error "the pocket under the keep-out is lower than a 256x64"
}
place_macro -macro_name [lindex $narrow 2] -location [list [::snap $keepout_left 0.054] $pocket_y] -orientation MY
place_macro -macro_name [lindex $narrow 3] -location [list [::snap_down [expr {$core_right - $narrow_width - 0.054}] 0.054] $pocket_y] -orientation R0

# Rows are cut back where the placer must leave room for routing. Within
# x0..x1, the rows between y0 and y1 lose that span, or with a period only
# the rows past the first keep of each period do. A placement blockage would
# not serve, because the detailed placer treats a partial one as full and
# then fails the tap cells under it (DPL-0033).
proc ::cut_rows {block x0 y0 x1 y1 {period 1} {keep 0}} {
  set micron [$block getDbUnitsPerMicron]
  set left [expr {round($x0 * $micron)}]
  set right [expr {round($x1 * $micron)}]
  set bottom [expr {round($y0 * $micron)}]
  set top [expr {round($y1 * $micron)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} continue
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
    set index [expr {int(round(double([$row_box yMin] - $bottom) / [$row_box dy]))}]
    if {$index % $period < $keep} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set west_sites [expr {max(0, ($left - $row_x) / $site_width)}]
    set east_start [expr {$row_x + int(ceil(double($right - $row_x) / $site_width)) * $site_width}]
    set east_sites [expr {max(0, ([$row_box xMax] - $east_start) / $site_width)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient $direction $east_sites $spacing
    }
  }
}

# middle channel
# Cells in the channel's long arms reach the band only over the northern
# partitions, where the top has nothing but M7. Engine lanes placed there left
# 11,768 overflowing grid cells over those partitions in a global route, so
# both arms lose their rows. The sample registers keep 25 um at each end.
set arm_end 25.0
set arm_start 40.0
set channel_bottom [expr {$core_bottom + $partition_height}]
set central_left [expr {$core_left + $partition_width}]
set central_right [expr {$central_left + $central}]
::cut_rows $block [expr {$core_left + $arm_end}] $channel_bottom [expr {$central_left - $arm_start}] $north_y
::cut_rows $block [expr {$central_right + $arm_start}] $channel_bottom [expr {$core_right - $arm_end}] $north_y

# central channel
# Every partition's bus pins face this channel, and their nets climb it to the
# band on M3, M5 and M7. In run aarau_ric_r2 the placer had filled it with
# about 4,000 engine cells, whose local wiring left too few vertical tracks
# for those nets. The channel above the foot therefore loses its rows. The
# cross, the 40 um of the middle channel on either side of it and the band's
# edge above the channel keep half their rows, in groups of eight, and the
# foot keeps all of its rows for the port registers. Run aarau_ric_r7 took
# the cross's half rows out as well; its 461 cells (APB registers at the
# partitions' corner pins, engine and ric_clkgen cells) moved further from
# the pins they serve, and the global route's overflow rose from 15,964 to
# 18,822, so the cross keeps them.
set foot 20.0
::cut_rows $block $central_left $north_y $central_right $band_bottom
::cut_rows $block $central_left [expr {$core_bottom + $foot}] $central_right $channel_bottom
::cut_rows $block [expr {$central_left - $arm_start}] $channel_bottom [expr {$central_right + $arm_start}] $north_y 16 8
::cut_rows $block [expr {$central_left - 24.0}] $band_bottom [expr {$central_right + 24.0}] [expr {$band_bottom + 17.28}] 16 8

# The foot's lowest row has its VSS rail on the die's edge, where the grid
# places no via to the straps. In run aarau_ric_r3 its 43 cells failed the
# final report's supply check (PSM-0069), so the row goes.
::cut_rows $block $central_left $core_bottom $central_right [expr {$core_bottom + 0.27}]

# PLL keep-out
# No cells, and no routing below M8. The supply grid stops at it too.
set box [list [expr {round($keepout_left * $micron)}] [expr {round($keepout_bottom * $micron)}] \
  [expr {round($core_right * $micron)}] [expr {round($core_top * $micron)}]]
odb::dbBlockage_create $block {*}$box
set tech [[ord::get_db] getTech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box
}

# The tap and endcap insertion ignores placement blockages, so the rows that
# reach into the keep-out are cut back to its west edge.
set keepout_left_dbu [lindex $box 0]
set keepout_bottom_dbu [lindex $box 1]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $keepout_bottom_dbu || [$row_box xMax] <= $keepout_left_dbu} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set site_width [$site getWidth]
  set sites [expr {($keepout_left_dbu - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
  }
}
