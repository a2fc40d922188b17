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
set repair $::env(RIC_ECO_REPAIR)
set corner $::env(RIC_ECO_CORNER)
set source_dir $::env(RESULTS_DIR)/../$::env(RIC_ECO_FROM)
set library_key [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($library_key) {
  read_liberty $library
}
read_db $source_dir/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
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
# The first round reads the flow's final SPEF, later ones their own.
set spef $source_dir/6_eco.spef
if {![file exists $spef]} {
  set spef $source_dir/6_final.spef
}
read_spef $spef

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
  default {
    error "ric_eco: unknown repair $repair"
  }
}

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
if {[llength $changed]} {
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
