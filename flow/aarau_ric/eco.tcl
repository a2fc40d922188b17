# One ECO round on the routed top, against extracted parasitics of one corner
# Run through the flow's 'run' target in the variant of the round. It reads
# RIC_ECO_FROM/6_1_fill.odb and the SPEF extracted from it, loads only the
# corner RIC_ECO_CORNER (with both loaded, the divided clocks carry the slow
# latency up to their dividers at the fast corner too), repairs, places the
# new and resized cells with every other cell locked, routes the touched nets
# again and writes 6_1_fill.odb and its SPEF in its own variant.
#   RIC_ECO_REPAIR = hold     hold at the fast corner, functional SDC
#   RIC_ECO_REPAIR = shift    hold at the fast corner, shift SDC, scan_en high
#   RIC_ECO_REPAIR = design   slew at its cause on the SPEF (detoured repeater
#                             chains out, drivers of the nets over the limit
#                             strengthened), then slew, capacitance and setup
#                             at the slow corner
#   RIC_ECO_REPAIR = place    cells of the failing setup paths moved towards
#                             their pins, then as design
#   RIC_ECO_REPAIR = clock    pins off the straps and long clock branches split
#   RIC_ECO_REPAIR = ports    clk_root's port registers one buffer ahead of
#                             their tap and leaf clock buffers far from their
#                             registers moved to them (eco_port_clock.tcl),
#                             then hold at the fast corner
# The hold, ports and shift repairs keep RIC_ECO_HOLD_MARGIN (ps); the hold
# and ports repairs keep a setup guard (::setup_guard).
#   RIC_ECO_REPAIR = slew     drivers of the nets over the slew limit one
#                             size up (twice the drive), at the slow corner
#   RIC_ECO_REPAIR = route    no repair; signal pins too close to an
#                             obstruction moved (eco_pins.tcl), and the nets
#                             of those pins and of the previous round's route
#                             violations routed again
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

# Setup guard of the functional hold repair at FF
# A hold round loads one corner, and at FF the setup slack that the hold
# repair keeps is FF's: on run aarau_ric_r17 the ports round's 1,781 hold
# buffers (945 endpoints of engine lane 1 at -63.2 ps, whose leaf buffers
# sit behind a 39 fF branch of the clk_d2 tree) went into lane 1's adder
# carry chains, and setup at SS fell from +4.9 to -145.3 ps
# (u_update.sum_a[32], 20 hold buffers on its path). For the functional
# hold repair at FF, the data cells' late delays are scaled by the ratio of
# their SS to FF delays, by threshold voltage (RIC_ECO_SETUP_SCALES, pairs
# of a cell name's suffix or a block's name and a factor), so that the
# setup slack the repair keeps above RIC_ECO_SETUP_MARGIN (ps) stands for
# SS's; the clock paths and the early delays that hold reads keep FF's.
# On the carry chain of sum_a[32] on r18's ports database the cells' SS
# delays were 2.08 to 2.20 times their FF delays for RVT, 1.75 to 1.84 for
# SLVT, and 1.9 to 2.6 for LVT (the hold buffers are BUFx2 in RVT). One
# factor of 1.9 for every cell and 10 ps kept put 17 hold buffers on that
# chain all the same (its SS slack had been about +500 ps) and left setup at
# -56.5 ps. With 2.25, 2.15 and 1.85 by LVT, RVT and SLVT, r17's design2
# database read -60.4 ps on the guard at lane 0's m_sum[48] (+4.9 ps at
# SS) and -90.8 ps worst, and r18's ports database -92.1 ps at sum_a[32]
# (-56.5 ps at SS), so the flow's factors sit a little lower. The SRAMs
# keep their own derate (their models are typical only). The shift rounds
# time the shift mode's slow scan clock, where the functional paths are not
# seen at all, and take no guard.
proc ::setup_guard {state} {
  if {$::repair eq "shift" || $::corner ne "fast"} return
  foreach pair $::env(RIC_ECO_SETUP_SCALES) {
    lassign [split $pair :] name factor
    set cells [get_lib_cells -quiet [expr {$name eq "ric_antenna" ? "*/$name" : "*/*_ASAP7_75t_$name"}]]
    if {![llength $cells]} {
      error "ric_eco: no library cell for the setup guard's $name"
    }
    if {$state eq "on"} {
      set_timing_derate -late -data -cell_delay [expr {1.05 * $factor}] $cells
      puts "ric_eco setup guard: late data delays of [llength $cells] $name cells x$factor"
    } else {
      set_timing_derate -late -data -cell_delay 1.05 $cells
    }
  }
  if {$state eq "on"} {
    report_worst_slack -max -digits 1
    report_tns -digits 1
  } else {
    puts "ric_eco setup guard off"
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

# Slew at its cause, on the extracted wires
# repair_design sees a slew miss on the SPEF but judges its own fix on the
# placement estimate of the nets that it touches, which knows nothing of the
# router's detours. On run aarau_ric_r14 the third design round found 66
# misses and mended them with one buffer, and after its route 68 pins were
# over the limit again, on 41 nets whose routes ran 2 to 4 times their
# bounding box (net20693, 109 um between its pins, 330 um of wire on M2 to
# M5, 11.5 kOhm and 51 fF). Before the repair, the design and place rounds
# therefore
# - take out repeater chains that stand off the straight path between their
#   ends: a chain of single-fanout buffers between a driver and one sink,
#   whose buffers lie more than 1.5 times that distance plus 20 um apart in
#   all, loses its buffers, and the driver drives the sink over one net
#   (the DFE inputs ran from the middle channel's western end up to the
#   band on u_ant0's north edge and back down to u_sample_io.rx_data at the
#   channel cross, each design round's repeaters legalized in the band); a
#   port's own input buffer stays;
# - give the driver of each net over the limit on the SPEF, and of each net
#   whose chain came out, the strongest cell of its kind and threshold
#   voltage, or a BUFx12f beside it where it has none stronger. Resized,
#   the drivers of r14's misses left 27 pins of 68 over the limit on the same
#   wires, all on detoured repeater chains and on gates with no stronger
#   size.
# The new single nets take the placement estimate and are routed again;
# resized drivers keep their extracted wires. This comes before the
# incremental global route opens: with it open, removing the buffers
# stopped on the merged nets (GRT-0703).
proc ::box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc ::slew_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^BUFx[0-9]+f?_ASAP7_75t_} $master]
}
proc ::single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  return [lindex $loads 0]
}
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc ::point {iterm} {
  return [::box_centre [[$iterm getInst] getBBox]]
}
proc ::dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc ::strongest {master_name} {
  if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} $master_name -> base drive f vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} $name -> cell_base cell_drive cell_f cell_vt]} continue
    if {$cell_base ne $base || $cell_vt ne $vt} continue
    # scan flops are kept out of the repair by DONT_USE_CELLS, but one scan
    # flop for another keeps the chain as it is
    if {![string match SDF* $base] && [::dont_use $name]} continue
    if {$cell_drive > $best_drive} {
      set best_drive $cell_drive
      set best $name
    }
  }
  return [expr {$best ne "" && $best_drive > $drive ? $best : ""}]
}
# The next size up of a cell: of the same kind and threshold voltage, the
# weakest with at least factor times its drive, or the strongest below that.
proc ::stronger {master_name factor} {
  if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} $master_name -> base drive f vt]} {
    return ""
  }
  set choices {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} $name -> cell_base cell_drive cell_f cell_vt]} continue
    if {$cell_base ne $base || $cell_vt ne $vt || $cell_drive <= $drive || [::dont_use $name]} continue
    lappend choices [list $cell_drive [expr {$cell_f eq "f"}] $name]
  }
  if {![llength $choices]} {
    return ""
  }
  set choices [lsort -integer -index 1 $choices]
  set choices [lsort -integer -index 0 $choices]
  foreach choice $choices {
    if {[lindex $choice 0] >= $factor * $drive} {
      return [lindex $choice 2]
    }
  }
  return [lindex [lindex $choices end] 2]
}

# Repair slew: the driver of each signal net over the slew limit on the SPEF
# takes the next size up with twice its drive, and nothing else changes. The
# design rounds' own slew step gives the strongest size, which in a full
# channel finds no site: on run aarau_ric_r17 three of design2's four
# resized drivers (BUFx2 hold buffers of the flow's hold repair, each on
# 35 to 52 fF of wire into SRAM data inputs, up to 446 ps at SS against
# 320) went back to their old size, and no later round looks at slew. The
# round runs at SS before the hold rounds, so that they time the new sizes.
proc ::slew_drivers {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_0_eco_slew_drivers.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $pin_name]
    }
    if {![llength $pin]} {
      error "ric_eco: no pin or port $pin_name in the slew report"
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
      set driver [::net_driver $db_net]
      if {$driver ne ""} {
        dict set drivers [[$driver getInst] getName] [$db_net getName]
      }
    }
  }
  set resized 0
  set kept {}
  dict for {name net_name} $drivers {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      lappend kept $name
      continue
    }
    set old [[$inst getMaster] getName]
    set new [::stronger $old 2]
    if {$new eq ""} {
      lappend kept $name
      continue
    }
    replace_cell [get_cells $name] $new
    puts "ric_eco slew: $name $old -> $new, driving $net_name"
    incr resized
  }
  puts "ric_eco slew: [dict size $drivers] drivers of nets over the limit, $resized resized, kept [llength $kept] $kept"
}

proc ::slew_at_cause {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set report $::env(REPORTS_DIR)/6_0_eco_slew_cause.rpt
  report_check_types -max_slew -violators > $report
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
        set db_net [sta::sta_to_db_net $net]
        # clock nets are the trees' and the ports round's
        if {[$db_net getSigType] eq "CLOCK"} continue
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  puts "ric_eco slew at its cause: [dict size $nets] signal nets over the limit on the SPEF"
  set driver_names {}
  dict for {name net} $nets {
    set driver [::net_driver $net]
    if {$driver ne ""} {
      dict set driver_names [[$driver getInst] getName] 1
    }
  }
  # detoured repeater chains
  set seen {}
  set removed {}
  set drivers {}
  dict for {name net} $nets {
    set driver [::net_driver $net]
    if {$driver eq "" || ![::slew_buffer [$driver getInst]] || [dict exists $seen [[$driver getInst] getName]]} continue
    # back to the first buffer whose input has another driver, or a port's buffer
    set first [$driver getInst]
    while 1 {
      set input [[$first findITerm A] getNet]
      if {$input eq "NULL" || [::single_load $input] eq ""} break
      set before [::net_driver $input]
      if {$before eq "" || ![::slew_buffer [$before getInst]]} break
      set before_input [[[$before getInst] findITerm A] getNet]
      if {$before_input ne "NULL" && [llength [$before_input getBTerms]]} break
      set first [$before getInst]
    }
    set head [::net_driver [[$first findITerm A] getNet]]
    if {$head eq ""} continue
    # forward to the first sink that is not such a buffer
    set chain [list $first]
    set last $first
    set sink ""
    while 1 {
      set output [[$last findITerm Y] getNet]
      set load [::single_load $output]
      if {$load eq ""} break
      if {[::slew_buffer [$load getInst]] && [[$load getMTerm] getName] eq "A"} {
        set last [$load getInst]
        lappend chain $last
        continue
      }
      set sink $load
      break
    }
    foreach inst $chain {
      dict set seen [$inst getName] 1
    }
    if {$sink eq ""} continue
    set points [list [::point $head]]
    foreach inst $chain {
      lappend points [::box_centre [$inst getBBox]]
    }
    lappend points [::point $sink]
    set walk 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set walk [expr {$walk + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points end] x1 y1
    set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walk <= 1.5 * $direct + 20.0 * $units} continue
    puts [format "ric_eco slew: chain of %d buffers from %s to %s takes %.1f um for %.1f um" \
      [llength $chain] [[$head getInst] getName] [[$sink getInst] getName] \
      [expr {$walk / $units}] [expr {$direct / $units}]]
    foreach inst $chain {
      lappend removed [$inst getName]
    }
    dict set drivers [[$head getInst] getName] $sink
    dict set driver_names [[$head getInst] getName] 1
  }
  # the chains' wires go with them
  foreach name $removed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "ric_eco slew: [llength $removed] buffers of detoured chains removed, [dict size $drivers] chains"
  dict for {name sink} $drivers {
    set net [$sink getNet]
    dict set ::ric_eco_nets [$net getName] $net
  }
  # drivers (their names were taken before the chains came out)
  set resized 0
  set inserted 0
  set kept 0
  foreach name [dict keys $driver_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      incr kept
      continue
    }
    set stronger [::strongest [[$inst getMaster] getName]]
    if {$stronger ne ""} {
      replace_cell [get_cells [$inst getName]] $stronger
      incr resized
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || [$output getSigType] in {CLOCK POWER GROUND}} {
      incr kept
      continue
    }
    set sta_net [get_nets -quiet [$output getName]]
    if {![llength $sta_net]} {
      error "ric_eco: no net [$output getName] for a slew buffer"
    }
    set original [$output getName]
    lassign [::box_centre [$inst getBBox]] x y
    insert_buffer -net $sta_net -buffer_cell $::env(RIC_SLEW_BUFFER) \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name ric_slew_buffer_[incr inserted]
    # the new buffer is the one load left on the driver's output (the
    # command adds a number to the name that it is given)
    set near_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set near_net [$iterm getNet]
      }
    }
    set load [::single_load $near_net]
    if {$load eq "" || ![string match ric_slew_buffer_* [[$load getInst] getName]]} {
      error "ric_eco: no slew buffer on [$near_net getName] after insert_buffer"
    }
    set far_net [[[$load getInst] findITerm Y] getNet]
    dict set ::ric_eco_nets [$near_net getName] $near_net
    dict set ::ric_eco_nets [$far_net getName] $far_net
    # the one that is new has no SPEF to leave out
    foreach net [list $near_net $far_net] {
      if {[$net getName] ne $original} {
        dict set ::ric_new_nets [$net getName] 1
      }
    }
  }
  puts "ric_eco slew: $resized drivers resized, $inserted buffers beside drivers with no stronger size, $kept kept"
}
set ::ric_eco_nets {}
set ::ric_new_nets {}
if {$repair in {design place}} {
  ::slew_at_cause
}
if {$repair eq "slew"} {
  ::slew_drivers
}
if {$repair eq "route"} {
  source $::env(RIC_FLOW_DIR)/eco_pins.tcl
  ::move_pins_off_obstructions $block
}

# repair, with every placed cell locked
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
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

# Repair place: the cells of the failing setup paths move towards the pins
# they connect, before the repair. On run aarau_ric_r13 the worst path, lane
# 0's u_product.sum_a[2] into m_sum[47] (-87.5 ps at SS), ran four times
# between the pin channels on both sides of the SRAM pair u_bank5 and
# u_bank6: placement had put its cells on both sides, and its nets routed
# over the SRAMs with detours (_057356_ 195.0 um of wire for 38.1 um between
# its pins). A round with every cell locked cannot undo that. Each
# combinational cell on a register-to-register path of the slow corner with
# slack below RIC_ECO_PLACE_SLACK (ns) goes to the weighted mean of its nets'
# centres (the other pins of each net; nets on a path weigh 4, the others
# 1), taken four times over so that the cells of one path pull together. A target in a
# block, its halo or a cut row goes to the nearest point of a row. Registers,
# clock cells and fixed cells stay. Only the moved cells are legalized, every
# other cell locked, and their nets take the placement estimate (the SPEF is
# read again without them) and are routed again.
set ::ric_moved {}
if {![info exists ::ric_eco_nets]} {
  set ::ric_eco_nets {}
}
proc ::nearest_on_row {x y boxes} {
  if {![::inside_block $x $y $boxes]} {
    return [list $x $y]
  }
  set best {}
  foreach row $::ric_row_boxes {
    lassign $row x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    if {[::inside_block $cx $cy $boxes]} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {![llength $best]} {
    error "ric_eco: no row near $x $y"
  }
  return [lrange $best 1 2]
}
proc ::movable {inst} {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 0
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
# Only the moved cells are legalized, every other placed cell held.
proc ::legalize_moved {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::ric_moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
proc ::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {$repair eq "place"} {
  set slack_max $::env(RIC_ECO_PLACE_SLACK)
  set cells {}
  set path_nets {}
  set path_count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $slack_max -sort_by_slack] {
    # Paths from or to a port stay as they are: their repeater chains and
    # port buffers were built along the port's route. On run aarau_ric_r14 a
    # second place round moved the chain from u_clkgen.sync_pin to
    # scan_out[0], port buffer included (28 um off its port), and took that
    # path from -5.9 to -58.1 ps after its route.
    if {[[get_property $end startpoint] is_top_level_port] || [[get_property $end endpoint] is_top_level_port]} continue
    incr path_count
    foreach pin [[$end path] pins] {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set path_nets [$net getName] 1
      }
      set inst [$iterm getInst]
      if {[::movable $inst]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  puts "ric_eco place: [dict size $cells] movable cells on $path_count paths with slack below $slack_max ns"
  set position {}
  set target {}
  dict for {name inst} $cells {
    dict set position $name [::centre [$inst getBBox]]
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $cells {
      set sum_x 0.0
      set sum_y 0.0
      set sum_w 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set points {}
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set other_name [$other_inst getName]
          if {[dict exists $position $other_name]} {
            lappend points [dict get $position $other_name]
          } else {
            lappend points [::centre [$other getBBox]]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend points [::centre [$bterm getBBox]]
        }
        if {![llength $points]} continue
        set net_x 0.0
        set net_y 0.0
        foreach point $points {
          set net_x [expr {$net_x + [lindex $point 0]}]
          set net_y [expr {$net_y + [lindex $point 1]}]
        }
        set weight [expr {[dict exists $path_nets [$net getName]] ? 4.0 : 1.0}]
        set sum_x [expr {$sum_x + $weight * $net_x / [llength $points]}]
        set sum_y [expr {$sum_y + $weight * $net_y / [llength $points]}]
        set sum_w [expr {$sum_w + $weight}]
      }
      if {$sum_w > 0} {
        dict set target $name [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
      }
    }
    dict for {name point} $target {
      dict set position $name $point
    }
  }
  set units [$block getDbUnitsPerMicron]
  set moved_length 0.0
  dict for {name inst} $cells {
    if {![dict exists $target $name]} continue
    lassign [::centre [$inst getBBox]] x y
    lassign [dict get $target $name] tx ty
    lassign [::nearest_on_row [expr {round($tx)}] [expr {round($ty)}] $block_boxes] tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($units)}]
    if {$distance < 2.0} continue
    set box [$inst getBBox]
    $inst setLocation [expr {round($tx - [$box getDX] / 2.0)}] [expr {round($ty - [$box getDY] / 2.0)}]
    dict set ::ric_moved $name $inst
    set moved_length [expr {$moved_length + $distance}]
  }
  puts [format "ric_eco place: %d cells moved, %.1f um in all" [dict size $::ric_moved] $moved_length]
  ::legalize_moved
  set drift 0.0
  dict for {name inst} $::ric_moved {
    lassign [::centre [$inst getBBox]] x y
    lassign [::nearest_on_row {*}[dict get $target $name] $block_boxes] tx ty
    set drift [expr {max($drift, (abs($tx - $x) + abs($ty - $y)) / double($units))}]
  }
  puts [format "ric_eco place: largest distance from target after legalization %.1f um" $drift]
}

if {$repair eq "ports"} {
  source $::env(RIC_FLOW_DIR)/eco_port_clock.tcl
}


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
# The nets of the cells that the place step moved and the clock nets that
# the ports step changed keep the placement estimate.
set estimated {}
dict for {name inst} $::ric_moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set estimated [$net getName] 1
    }
  }
}
dict for {name net} $::ric_eco_nets {
  if {![dict exists $::ric_new_nets $name]} {
    dict set estimated $name 1
  }
}
if {[dict size $estimated]} {
  set dropped $::env(RESULTS_DIR)/6_0_eco_estimated_nets.txt
  set stream [open $dropped w]
  foreach name [dict keys $estimated] {
    puts $stream [string map {\\ ""} $name]
  }
  close $stream
  set kept $::env(RESULTS_DIR)/6_0_eco_kept.spef
  exec awk -f $::env(RIC_FLOW_DIR)/spef_without.awk $dropped $spef > $kept
  read_spef $kept
  ::report_state "after the moves, on the placement estimate of the moved and changed nets"
  if {$repair eq "ports"} {
    ::port_offset "after, estimated" $::ric_port_registers
  }
} else {
  read_spef $spef
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
switch -- $repair {
  hold - shift - ports {
    # (the ports round's clock change came before the estimate)
    ::setup_guard on
    repair_timing -hold -hold_margin $::env(RIC_ECO_HOLD_MARGIN) \
      -setup_margin $::env(RIC_ECO_SETUP_MARGIN) -verbose
    ::setup_guard off
  }
  clock {
    source $::env(RIC_FLOW_DIR)/eco_clock.tcl
  }
  design - place {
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
  slew {
    # the drivers were sized before the incremental route opened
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
    # A violation against a block (a partition's or an SRAM's obstruction)
    # also gets a routing obstruction over its marker, 0.1 um wider on each
    # side, for this route only: on runs aarau_ric_r13 and r14 the route
    # round routed net19369 past u_ant0's north-east corner the same way
    # again, with the same M3 spacing marker.
    set ::ric_route_guards {}
    set units [$block getDbUnitsPerMicron]
    set sources ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
            -> x0 y0 x1 y1 layer_name]} {
        foreach {-> inst_name} [regexp -all -inline {inst:(\S+)} $sources] {
          set inst [$block findInst $inst_name]
          if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
          set layer [[[ord::get_db] getTech] findLayer $layer_name]
          if {$layer eq "NULL"} {
            error "ric_eco: no layer $layer_name in $report"
          }
          lappend ::ric_route_guards [odb::dbObstruction_create $block $layer \
            [expr {round(($x0 - 0.1) * $units)}] [expr {round(($y0 - 0.1) * $units)}] \
            [expr {round(($x1 + 0.1) * $units)}] [expr {round(($y1 + 0.1) * $units)}]]
          puts "ric_eco route guard on $layer_name at ($x0, $y0) - ($x1, $y1) by $inst_name"
          break
        }
        continue
      }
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
# where the resizer put them and the placement is tried once more. A resized
# cell that still finds no site among the locked cells takes its old size
# again: in run aarau_ric_r16's design round, 15 drivers that the slew step
# had given their strongest size found none in the channels (DPL-0036).
if {[llength $changed] && [catch {detailed_placement} message]} {
  puts "ric_eco detailed placement failed with the moved cells: $message"
  foreach item $moved_from {
    lassign $item inst x y
    $inst setLocation $x $y
  }
  set failures $::env(REPORTS_DIR)/6_0_eco_placement_failures.json
  file delete $failures
  if {[catch {detailed_placement -report_file_name $failures} message]} {
    if {![file exists $failures]} {
      catch {check_placement -verbose -report_file_name $failures}
    }
    package require json
    set stream [open $failures]
    set report [json::json2dict [read $stream]]
    close $stream
    set failed {}
    dict for {category content} [dict get $report DPL category] {
      if {![dict exists $content violations]} continue
      foreach violation [dict get $content violations] {
        foreach source [dict get $violation sources] {
          if {[dict get $source type] eq "inst"} {
            dict set failed [dict get $source name] 1
          }
        }
      }
    }
    if {![dict size $failed]} {
      error "ric_eco: detailed placement failed ($message) and its report names no cell"
    }
    set restored 0
    foreach name [dict keys $failed] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $masters $name]} continue
      set old_master [dict get $masters $name]
      if {[[$inst getMaster] getName] ne $old_master} {
        replace_cell [get_cells [$inst getName]] $old_master
        incr restored
      }
    }
    puts "ric_eco detailed placement failed ($message) on [dict size $failed] cells, $restored of them back at their old size"
    if {!$restored} {
      error "ric_eco: detailed placement failed, and no cell it names was resized"
    }
    detailed_placement
  }
}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst $locked {
  if {$inst in $changed || [dict exists $::ric_moved [$inst getName]]} continue
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    incr moved
  }
}
puts "ric_eco other cells moved $moved"
if {$moved} {
  error "ric_eco: cells outside the repair moved"
}
# A trial can stop here and judge the round at placement, on the estimate
# of the nets that the repair made or moved.
if {[info exists ::env(RIC_ECO_STOP_AFTER_PLACE)] && $::env(RIC_ECO_STOP_AFTER_PLACE)} {
  ::report_state "placed, before the route"
  write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  exit
}

# nets to route again: those of new and resized cells, and those of the pins
# that an earlier try's detailed_route stopped on (DRT-1231)
set nets $::ric_eco_nets
foreach inst [concat $changed [dict values $::ric_moved]] {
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
if {[info exists ::ric_route_guards]} {
  foreach guard $::ric_route_guards {
    odb::dbObstruction_destroy $guard
  }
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
