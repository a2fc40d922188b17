# Core size from the synthesized cell area
# The quad's width is fixed by the partitions and a central channel of at most 12 um,
# and the aspect limit then sets the lowest height. The core is the larger of that
# and the area that holds the top's cells at 52%.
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
# The scan swap after floorplan makes every flop a scan flop, so each flop
# counts at the size of its scan twin.
set db [ord::get_db]
set cell_area 0.0
set cells 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(SL|L|R)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr cells
}
puts [format "scan flops add %.1f um2" $scan_area]

lassign [master_size $block ric_antenna] partition_width partition_height
lassign [master_size $block fakeram_256x128] wide_width wide_height
lassign [master_size $block fakeram_256x64] narrow_width narrow_height
set keepout 40.0
set target 0.52
set max_aspect 1.2
set fixed_area [expr {4 * $partition_width * $partition_height + 8 * $wide_width * $wide_height \
  + 4 * $narrow_width * $narrow_height + $keepout * $keepout}]
set needed [expr {$cell_area / $target}]
puts [format "top cells %d, area %.1f um2, needs %.1f um2 at 52%%" $cells $cell_area $needed]

# width: two partitions and the central channel
# The channel is the widest whole number of sites within the 12 um that the
# requirements allow, because the 181 south pins and their registers
# overflowed its foot at 6 um in global routing. place_macro moves each
# macro onto the routing tracks by up to a pitch, so the core gets two sites
# and one row beyond the sum of its parts.
set site 0.054
set row 0.27
set central_max 12.0
set width [expr {floor((2 * $partition_width + $central_max) / $site + 1e-6) * $site + 2 * $site}]
set central [expr {$width - 2 * $partition_width - 2 * $site}]

# height: the largest of area, stack and aspect
set by_area [expr {($fixed_area + $needed) / $width}]
set by_stack [expr {2 * $partition_height + 6.0 + $wide_height + $row}]
set by_aspect [expr {$width / $max_aspect}]
set height [expr {max($by_area, $by_stack, $by_aspect)}]
set height [expr {ceil($height / $row - 1e-6) * $row}]

# band at the goal's upper end
# The band overflowed in global routing at the 52% outline in four
# placements (runs aarau_ric_r6 to r9), so the core takes the upper end of the
# specification's die area goal, less half a percent, as room for routing.
set limits [open $::env(RIC_LIMITS)]
set limits_text [read $limits]
close $limits
if {![regexp {figure = "die_area_um2"\s*\nmin = [0-9.]+\s*\nmax = ([0-9.]+)} $limits_text -> goal_max]} {
  error "no die_area_um2 goal in $::env(RIC_LIMITS)"
}
set by_goal [expr {floor(0.995 * $goal_max / $width / $row) * $row}]
set limit_by_goal 0
if {$by_goal > $height} {
  set height $by_goal
  set limit_by_goal 1
}
if {$height > $max_aspect * $width} {
  error [format "top cells need a core of %.0f um2, taller than %.1f times the quad's width of %.3f um" \
    [expr {$fixed_area + $needed}] $max_aspect $width]
}
set limit "area at 52%"
if {$limit_by_goal} {
  set limit "die area goal's upper end"
} elseif {$by_stack > $by_area && $by_stack >= $by_aspect} {
  set limit "quad under a band of one SRAM height"
} elseif {$by_aspect > $by_area} {
  set limit "aspect limit"
}

# middle channel, then the band
# The northern partitions start on a row boundary, so that no row is left as
# a sliver between the quad and the band.
set middle_max $::env(RIC_MIDDLE_CHANNEL_MAX)
set north_y [expr {floor(min($partition_height + $middle_max, $height - $partition_height - $wide_height) / $row + 1e-6) * $row}]
set middle [expr {$north_y - $partition_height}]
set band [expr {$height - $north_y - $partition_height}]

# band: four facing pairs of 256x128, a column of two 256x64 and the keep-out,
# with five pin channels between them
set pin_channel [expr {($width - 8 * $wide_width - $narrow_width - $keepout) / 5.0}]

set free [expr {$width * $height - $fixed_area}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "core %.3f x %.3f um (aspect %.3f), height set by the %s" \
  $width $height [expr {$width / $height}] $limit]
puts [format "central channel %.3f um, middle channel %.3f um, band %.3f um, pin channels %.3f um" \
  $central $middle $band $pin_channel]
puts [format "free area %.1f um2, top utilization %.1f%%" $free $utilization]

set out [open $::env(RIC_CORE_MK) w]
puts $out "# written by flow/aarau_ric/core.tcl from the synthesized netlist"
puts $out [format "# %d top cells, %.1f um2, top utilization %.1f%%, height set by the %s" \
  $cells $cell_area $utilization $limit]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export RIC_CENTRAL_CHANNEL = %.3f" $central]
puts $out [format "export RIC_MIDDLE_CHANNEL = %.3f" $middle]
puts $out [format "export RIC_PIN_CHANNEL = %.3f" $pin_channel]
close $out
