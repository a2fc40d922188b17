# Core size from the synthesized cell area
# The quad of partitions and the SRAM band fill the core's width, so the top's
# free area grows only with the channel width c. We pick the narrowest c in
# 6 to 12 um that holds the top's cells at 52%, and derive the die from it.
read_db $::env(RIC_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc master_size {block name} {
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $name} {
      return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
    }
  }
  error "no instance of $name"
}

# top cell area
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr cells
  }
}

lassign [master_size $block ric_antenna] partition_width partition_height
lassign [master_size $block fakeram_256x128] wide_width wide_height
lassign [master_size $block fakeram_256x64] narrow_width narrow_height
set keepout 40.0
set target 0.52
set band_height $wide_height
set fixed_area [expr {4 * $partition_width * $partition_height + 8 * $wide_width * $wide_height \
  + 4 * $narrow_width * $narrow_height + $keepout * $keepout}]
set needed [expr {$cell_area / $target}]
puts [format "top cells %d, area %.1f um2, needs %.1f um2 at 52%%" $cells $cell_area $needed]

proc free_area {c} {
  global partition_width partition_height band_height fixed_area
  set width [expr {2 * $partition_width + $c}]
  set height [expr {2 * $partition_height + $c + $band_height}]
  return [expr {$width * $height - $fixed_area}]
}

# channel width, bisection on the free area
# RIC_CHANNEL_LIMIT can only widen the plan's 12 um for a trial run of an
# oversized netlist. Such a floorplan is not the plan.
set low 6.0
set high 12.0
if {[info exists ::env(RIC_CHANNEL_LIMIT)] && $::env(RIC_CHANNEL_LIMIT) ne ""} {
  set high $::env(RIC_CHANNEL_LIMIT)
}
if {[free_area $high] < $needed} {
  error [format "top cells need %.0f um2 of free area, more than %.1f um channels give (%.0f um2)" \
    $needed $high [free_area $high]]
}
if {[free_area $low] >= $needed} {
  set channel $low
} else {
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {0.5 * ($low + $high)}]
    if {[free_area $middle] >= $needed} { set high $middle } else { set low $middle }
  }
  set channel $high
}

# snap to the site and row grid
# place_macro moves each macro onto the routing tracks by up to a pitch, so
# the die gets two sites and one row beyond the sum of its parts.
set site 0.054
set row 0.27
set width [expr {ceil((2 * $partition_width + $channel) / $site) * $site + 2 * $site}]
set height [expr {ceil((2 * $partition_height + $channel + $band_height) / $row) * $row + $row}]
set channel [expr {$width - 2 * $partition_width - 2 * $site}]
set free [expr {$width * $height - $fixed_area}]

# band: four facing pairs of 256x128, a column of two 256x64 and the keep-out,
# with five pin channels between them
set pin_channel [expr {($width - 8 * $wide_width - $narrow_width - $keepout) / 5.0}]

puts [format "core %.3f x %.3f um (aspect %.3f), channel %.3f um, pin channels %.3f um" \
  $width $height [expr {$width / $height}] $channel $pin_channel]
puts [format "free area %.1f um2, top utilization %.1f%%" $free [expr {100.0 * $cell_area / $free}]]

set out [open $::env(RIC_CORE_MK) w]
puts $out "# written by flow/aarau_ric/core.tcl from the synthesized netlist"
puts $out [format "# %d top cells, %.1f um2, top utilization %.1f%%" $cells $cell_area [expr {100.0 * $cell_area / $free}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export RIC_CHANNEL = %.3f" $channel]
puts $out [format "export RIC_PIN_CHANNEL = %.3f" $pin_channel]
close $out
