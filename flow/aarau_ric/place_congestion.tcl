# Global route of the placed top, to judge congestion before the clock tree
# The route is only read, never written back. Clock nets are routed as plain
# nets from the placement, so they stand in for the tree that comes later.
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)

set report $::env(REPORTS_DIR)/place_congestion.rpt
set iterations [expr {[info exists ::env(RIC_CONGESTION_ITERATIONS)] ? $::env(RIC_CONGESTION_ITERATIONS) : 10}]
global_route -congestion_iterations $iterations -congestion_report_file $report -allow_congestion -verbose

# overflowing cells by region
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set kind [expr {[$master getName] eq "ric_antenna" ? "partition" : "sram"}]
  lappend boxes [list $kind [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
set south_west [[$block findInst u_ant2] getBBox]
set north_west [[$block findInst u_ant0] getBBox]
set south_east [[$block findInst u_ant3] getBBox]
set quad_top [expr {double([[[$block findInst u_ant0] getBBox] yMax]) / $micron}]
set central_low [expr {double([$south_west xMax]) / $micron}]
set central_high [expr {double([$south_east xMin]) / $micron}]
set middle_low [expr {double([$south_west yMax]) / $micron}]
set middle_high [expr {double([$north_west yMin]) / $micron}]

proc ::region_of {x y boxes quad_top central_low central_high middle_low middle_high} {
  foreach box $boxes {
    lassign $box kind x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "over $kind"
    }
  }
  if {$y > $quad_top} {
    return "band"
  }
  if {$x >= $central_low && $x <= $central_high} {
    if {$y < 20.0} {
      return "foot of the central channel"
    }
    return "central channel"
  }
  if {$y >= $middle_low && $y <= $middle_high} {
    return "middle channel"
  }
  return "elsewhere"
}

set counts [dict create]
set cells 0
if {[file exists $report]} {
  set channel [open $report]
  set kind ""
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (\S+)} $line -> kind]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set region [::region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
        $boxes $quad_top $central_low $central_high $middle_low $middle_high]
      dict incr counts "$kind, $region"
      incr cells
    }
  }
  close $channel
}
puts "congestion: $cells overflowing cells in $report"
dict for {key count} $counts {
  puts [format "congestion: %6d  %s" $count $key]
}
