# Global route of the placed top, to judge congestion before the clock tree
# The route is only read, never written back. Clock nets are routed as plain
# nets from the placement, so they stand in for the tree that comes later.
# CUGR is the flow's global router here, and it writes no congestion report,
# so the guides are kept for reading by region.
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -use_cugr -allow_congestion -verbose
write_guides $::env(RESULTS_DIR)/3_place.guide

# cells in the channels
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set south_west [[$block findInst u_ant2] getBBox]
set north_west [[$block findInst u_ant0] getBBox]
set south_east [[$block findInst u_ant3] getBBox]
set central_low [$south_west xMax]
set central_high [$south_east xMin]
set middle_low [$south_west yMax]
set middle_high [$north_west yMin]
set quad_top [$north_west yMax]
set counts [dict create "central channel" 0 "channel cross" 0 "middle channel" 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y >= $quad_top} continue
  set central [expr {$x >= $central_low && $x < $central_high}]
  set middle [expr {$y >= $middle_low && $y < $middle_high}]
  if {$central && $middle} {
    dict incr counts "channel cross"
  } elseif {$central} {
    dict incr counts "central channel"
  } elseif {$middle} {
    dict incr counts "middle channel"
  }
}
dict for {region count} $counts {
  puts [format "congestion: %6d cells in the %s" $count $region]
}
