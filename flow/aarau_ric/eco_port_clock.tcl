# clk_root's port registers ahead of their tap, sourced by eco.tcl (repair
# ports) before its placement estimate. Adds the nets it changes to
# ::ric_eco_nets for eco.tcl to estimate and route again, and leaves
# ::ric_port_registers for ::port_offset.
#
# The sign-off's clock check holds the registers on port paths within 5% of
# the period (40.7 ps for clk_root) of the clock's mean arrival at the top's
# registers. Of the top's 16 clk_root registers, 14 stand on one tap
# (clk_root_registers_tap, behind its delay buffers) and two are the divider
# flops, which clock the divided clocks and sit on the trunk about 370 ps
# ahead. On run aarau_ric_r13 the port registers stood at 547.4 ps at SS
# against a mean of 499.9 ps (47.5 ps), u_clkgen.sync_mark the farthest.
# They move from the tap's output to its input, one BUFx12f (about 17 ps at
# SS) earlier. With n of sixteen registers moved by d, the mean moves by
# n d / 16, so the offset falls by (1 - n / 16) d, about 12 ps for four. The
# round then repairs hold at FF, since the moved registers launch earlier
# into the tap's other registers and the phase outputs.
#
# The port registers are the top's clk_root registers on a path from an
# input or to an output port: sync_in, phase_d2 and phase_d4, and the scan
# ports of the top's clk_root chain, which the functional SDC times too.
set block [ord::get_db_block]
set tap [$block findInst clk_root_registers_tap]
if {$tap eq "NULL"} {
  error "ric_eco ports: no clk_root_registers_tap"
}
set tap_input [[$tap findITerm A] getNet]
set tap_output [[$tap findITerm Y] getNet]
set port_registers {}
set ends {}
foreach end [find_timing_paths -from [all_inputs] -to [get_clocks clk_root] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  lappend ends [get_property $end endpoint]
}
# an output's paths from every register, not only its worst one
foreach end [find_timing_paths -from [get_clocks clk_root] -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  lappend ends [get_property $end startpoint]
}
foreach pin $ends {
  if {[$pin is_top_level_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  dict set port_registers [$inst getName] $clock
}
if {![dict size $port_registers]} {
  error "ric_eco ports: no port register found"
}
# clk_root's clock arrival at the top's registers and at the port registers
proc ::port_offset {when port_registers} {
  set all {}
  foreach pin [all_registers -clock_pins -clock clk_root] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend all [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set worst 0.0
  dict for {name clock} $port_registers {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  puts [format "ric_eco ports %s: mean of %d clk_root registers %.1f, port registers at most %.1f from it" \
    $when [llength $all] $mean $worst]
}
set ::ric_port_registers $port_registers
::port_offset "before, extracted" $port_registers
set moved 0
set ahead 0
dict for {name clock} $port_registers {
  set net [$clock getNet]
  if {$net ne "NULL" && [$net getName] eq [$tap_input getName]} {
    puts "ric_eco ports: $name is already on the tap's input net"
    incr ahead
    continue
  }
  if {$net eq "NULL" || [$net getName] ne [$tap_output getName]} {
    puts "ric_eco ports: $name is clocked from [expr {$net eq "NULL" ? "no net" : [$net getName]}], not from the tap, left"
    continue
  }
  $clock disconnect
  $clock connect $tap_input
  puts "ric_eco ports: $name moved to the tap's input net [$tap_input getName]"
  incr moved
}
if {!$moved && !$ahead} {
  error "ric_eco ports: no port register on the tap"
}
if {$moved} {
  dict set ::ric_eco_nets [$tap_input getName] $tap_input
  dict set ::ric_eco_nets [$tap_output getName] $tap_output
}

# Leaf clock buffers far from their registers
# On run aarau_ric_r13 the 23 clock pins over the clock slew limit (95.0 ps at
# TT against 60) all hang on one leaf, clkbuf_leaf_177_clk_d2_registers, at
# (250.2, 229.0) um west of a pocket SRAM, whose 24 registers stand 20 um
# east of it in the gap between the two pocket SRAMs (x 269 to 272 um): the
# leaf's net, with all its loads, crossed the SRAM. A leaf buffer of the
# top's trees whose registers' centre lies more than RIC_ECO_LEAF_DISTANCE
# um from it moves to the nearest row point to that centre, so that only
# its input wire, one pin, makes the crossing.
set units [$block getDbUnitsPerMicron]
set limit [expr {$::env(RIC_ECO_LEAF_DISTANCE) * $units}]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [[$output getNet] getITerms] {
    if {$sink eq $output} continue
    lassign [::centre [$sink getBBox]] px py
    set sum_x [expr {$sum_x + $px}]
    set sum_y [expr {$sum_y + $py}]
    incr count
  }
  if {!$count} continue
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  lassign [::centre [$inst getBBox]] x y
  if {abs($cx - $x) + abs($cy - $y) <= $limit} continue
  lassign [::nearest_on_row [expr {round($cx)}] [expr {round($cy)}] $block_boxes] tx ty
  set box [$inst getBBox]
  $inst setLocation [expr {round($tx - [$box getDX] / 2.0)}] [expr {round($ty - [$box getDY] / 2.0)}]
  dict set ::ric_moved [$inst getName] $inst
  lappend leaves $inst
  puts [format "ric_eco ports: leaf %s moved %.1f um to its %d registers' centre" [$inst getName] \
    [expr {(abs($tx - $x) + abs($ty - $y)) / $units}] $count]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::ric_eco_nets [$net getName] $net
    }
  }
}
puts "ric_eco ports: [llength $leaves] leaf buffers moved"
if {[llength $leaves]} {
  ::legalize_moved
}
