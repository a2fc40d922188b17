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
dict for {name clock} $port_registers {
  set net [$clock getNet]
  if {$net eq "NULL" || [$net getName] ne [$tap_output getName]} {
    puts "ric_eco ports: $name is clocked from [expr {$net eq "NULL" ? "no net" : [$net getName]}], not from the tap, left"
    continue
  }
  $clock disconnect
  $clock connect $tap_input
  puts "ric_eco ports: $name moved to the tap's input net [$tap_input getName]"
  incr moved
}
if {!$moved} {
  error "ric_eco ports: no port register on the tap's output"
}
dict set ::ric_eco_nets [$tap_input getName] $tap_input
dict set ::ric_eco_nets [$tap_output getName] $tap_output
