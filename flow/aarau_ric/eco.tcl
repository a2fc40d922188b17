# One ECO round on the routed top, against extracted parasitics of one corner
# Run through the flow's 'run' target in the variant of the round. It reads
# RIC_ECO_FROM/6_1_fill.odb and the SPEF extracted from it, loads only the
# corner RIC_ECO_CORNER (with both loaded, the divided clocks carry the slow
# latency up to their dividers at the fast corner too), repairs, places the
# new and resized cells with every other cell locked, routes the touched nets
# again and writes 6_1_fill.odb and its SPEF in its own variant.
#   RIC_ECO_REPAIR = hold     hold at the fast corner, functional SDC
#   RIC_ECO_REPAIR = shift    hold at the fast corner, shift SDC, scan_en high
#   RIC_ECO_REPAIR = design   slew, capacitance and setup at the slow corner
#   RIC_ECO_REPAIR = clock    pins off the straps and long clock branches split
#   RIC_ECO_REPAIR = route    no repair; the nets of the previous round's route
#                             violations are routed again
set repair $::env(RIC_ECO_REPAIR)
set corner $::env(RIC_ECO_CORNER)
set source_dir $::env(RESULTS_DIR)/../$::env(RIC_ECO_FROM)
set library_key [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($library_key) {
  read_liberty $library
}
read_db $source_dir/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
# The first round reads the flow's final SPEF, later ones their own. It is
# read before the SDC: the SDC's at_mean_arrival picks its reference register
# from the clock arrivals when it is read, and with no parasitics it picked
# another register than the sign-off, which reads the SPEF first. On run
# aarau_ric_r12 the hold round so read -2.3 ps at FF where the sign-off read
# -22.5 ps, on apb_paddr[6] into u_regs.held_word[4]: the APB ports' delays
# referred to u_clkgen.u_sync_rst_p.q, 50 ps ahead of u_regs.held_word.
set spef $source_dir/6_eco.spef
if {![file exists $spef]} {
  set spef $source_dir/6_final.spef
}
read_spef $spef
set ::clock_tree_built 1
if {$repair eq "shift"} {
  read_sdc $::env(RIC_SHIFT_SDC_FILE)
  set_case_analysis 1 [get_ports scan_en]
  source $::env(RIC_FLOW_DIR)/shift_ports.tcl
} else {
  read_sdc $::env(RIC_SDC_FILE)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Second slew pass on the nets that repair_design left over the limit, with
# repeaters at most max_length um apart, every other net held. Those nets
# are long wires across the channels, where the router's detours make the
# extracted wire far heavier than the layer estimate: on run aarau_ric_r10,
# net11259 (169 um between its pins) read 7.5 kOhm and 60 fF, 1.4 and 2.1
# times the estimate, and net12673 (96 um) 8.2 kOhm and 53 fF, 2.7 and 3.2
# times. The resizer's own repeater spacing on the estimate is 151 um
# (RSZ-0065), so it saw no need to buffer them. On r10's route this pass took
# the slew misses left after repair_design from 64 nets to 21 pins, and
# repair_timing after it ended at +0.2 ps (repair alone, before its route).
proc ::repair_long_nets {max_length} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_0_eco_slew_left.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $pin_name]
      }
      if {![llength $pin]} {
        error "ric_eco: no pin or port $pin_name in the slew report"
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  puts "ric_eco long-wire pass on [dict size $nets] nets"
  if {![dict size $nets]} {
    return
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design -max_wire_length $max_length -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
}

proc ::report_state {when} {
  puts "ric_eco $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
::report_state before

set block [ord::get_db_block]
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# repair, with every placed cell locked
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
# The nets that the repair makes or changes need parasitics of their own:
# with none estimated, the resizer reads them from wire load models
# (EST-0027). On run aarau_ric_r10 the design round so left the divider
# flop's scan input at -46.5 ps, fed by a BUFx2 at the far end of the reset's
# 185 um line; with the estimate below, the repair alone (before its route)
# took that path from -82.4 to +30.7 ps. An estimate from placement with the
# layers' RC (setrc.tcl) serves the changed
# nets, and the SPEF read again over it keeps every untouched net at its
# extracted values (on r10's route, setup before and after the two reads
# is the same, -238.7 ps worst and -3,601.4 ps total at SS). An estimate
# from the global routes read the slack closest to the SPEF (-248.2 ps), but
# the repair then stopped with RSZ-0074 on a net whose guides miss a pin.
# The placement estimate alone reads -5.2 ps there, far too hopeful, so a
# round's own figures after its route come from a new extraction.
estimate_parasitics -placement
read_spef $spef
set ::ric_eco_nets {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
switch -- $repair {
  hold - shift {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  clock {
    source $::env(RIC_FLOW_DIR)/eco_clock.tcl
  }
  design {
    # scan_mode and scan_en are constants under case analysis, so repair
    # leaves their nets alone. Lifted for repair_design, their fan-out trees
    # get mended where placement and the clock muxes' move stretched them.
    set static_ports [get_ports {scan_mode scan_en}]
    unset_case_analysis $static_ports
    repair_design -verbose
    ::repair_long_nets 50
    set_case_analysis 0 $static_ports
    repair_timing -setup -verbose
  }
  route {
    # No repair: the nets in the previous round's route violations are torn
    # up and routed again from their global route on. On run aarau_ric_r12
    # the shift round's route stopped at 19 violations from pass 4 to 5, four
    # of them shorts (DFE port nets and hold buffer nets at the partitions'
    # corners by the central channel), which failed LVS.
    set report $::env(REPORTS_DIR)/../$::env(RIC_ECO_FROM)/6_0_eco_route_drc.rpt
    if {![file exists $report]} {
      error "ric_eco: no route report $report"
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach line [split $text "\n"] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        # the report escapes the brackets of an internal net's name as the
        # database does, but not those of a port's net
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
          error "ric_eco: no net $name from $report"
        }
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set ::ric_eco_nets $name $net
      }
    }
    puts "ric_eco nets from the previous route's violations [dict size $::ric_eco_nets]"
  }
  default {
    error "ric_eco: unknown repair $repair"
  }
}

# New cells off the rows
# The resizer puts a new buffer on the straight line between the pins it
# serves, which may cross a partition, an SRAM or a channel arm whose rows
# the floorplan cut, and detailed placement then takes it to the nearest
# rows, which may be far from both pins. Over a partition the top routes on
# M7 alone, so such a net detours through the channels. On run aarau_ric_r12
# the DFE inputs run along the middle channel's western arm, which has no
# rows, and their hold buffers and repeaters (hold18943, hold20663,
# wire19573) stood on u_ant0's north edge (y 152.6 um), between a driver and
# a register both in the channel (y 78 to 81 um): the nets climbed over the
# partition and back, and the buffers' inputs read 755 to 857 ps of slew at
# SS (limit 320). Each new cell that is inside a block (halo included) or on
# no row moves to the connected pin, outside every block and on a row, that
# is nearest to it; in the hold and shift rounds the pins that it drives come
# first, since a hold buffer belongs next to the register that it delays. A
# cell whose pins are all off the rows is moved after the cells that it
# connects to.
proc ::inside_block {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  foreach box $::ric_row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
set ::ric_row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::ric_row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set block_boxes {}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set inside {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  set box [$inst getBBox]
  if {[::inside_block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $block_boxes]} {
    lappend inside $inst
  }
}
set moved_out 0
set moved_from {}
for {set pass 0} {$pass < 8 && [llength $inside]} {incr pass} {
  set left {}
  foreach inst $inside {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driven {}
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set output [$iterm isOutputSignal]
      set pin_boxes {}
      foreach pin [$net getITerms] {
        set other [$pin getInst]
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        lappend pin_boxes [$other getBBox]
      }
      foreach pin [$net getBTerms] {
        lappend pin_boxes [$pin getBBox]
      }
      foreach place $pin_boxes {
        set px [expr {([$place xMin] + [$place xMax]) / 2}]
        set py [expr {([$place yMin] + [$place yMax]) / 2}]
        if {[::inside_block $px $py $block_boxes]} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$output && $repair in {hold shift}} {
          lappend driven [list $distance $px $py]
        } else {
          lappend others [list $distance $px $py]
        }
      }
    }
    set choices [expr {[llength $driven] ? $driven : $others}]
    if {![llength $choices]} {
      lappend left $inst
      continue
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] distance px py
    lappend moved_from [list $inst {*}[$inst getLocation]]
    $inst setLocation [expr {$px - [$box getDX] / 2}] [expr {$py - [$box getDY] / 2}]
    incr moved_out
  }
  if {[llength $left] == [llength $inside]} break
  set inside $left
}
puts "ric_eco new cells moved onto rows near their pins $moved_out, left off the rows [llength $inside]"

# new and resized cells are placed, the rest stays where it was
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
puts "ric_eco new or resized cells [llength $changed]"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Should the moved cells find no legal site near their pins, they go back to
# where the resizer put them and the placement is tried once more.
if {[llength $changed] && [catch {detailed_placement} message]} {
  puts "ric_eco detailed placement failed with the moved cells: $message"
  foreach item $moved_from {
    lassign $item inst x y
    $inst setLocation $x $y
  }
  detailed_placement
}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst $locked {
  if {$inst in $changed} continue
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    incr moved
  }
}
puts "ric_eco other cells moved $moved"
if {$moved} {
  error "ric_eco: cells outside the repair moved"
}

# nets to route again: those of new and resized cells, and those of the pins
# that an earlier try's detailed_route stopped on (DRT-1231)
set nets $::ric_eco_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set reroute_file $::env(RESULTS_DIR)/eco_reroute_pins.txt
if {[file exists $reroute_file]} {
  set stream [open $reroute_file]
  foreach pin_name [split [string trim [read $stream]] "\n"] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "ric_eco: no pin $pin_name"
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
  close $stream
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ric_eco rerouted nets [dict size $nets]"
global_route -end_incremental -allow_congestion

# The tree's untouched wires are read against their non-default rules by the
# router, which then reports spacing at their pins that it never mends (seen
# on the partition): the rules come off for the route and go back after it.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
set route_report $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt
detailed_route -output_drc $route_report -droute_end_iter $::env(RIC_ECO_ROUTE_PASSES) -verbose 1
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# parasitics for the next round and the figures after this one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
::report_state after
set violations [expr {[file exists $route_report] ? [llength [regexp -all -inline {violation type} [read [open $route_report]]]] : 0}]
puts "ric_eco route violations $violations"
