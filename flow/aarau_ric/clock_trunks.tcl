# Clock trunks and taps, before the tree builder
# The trunks are built here and not by the tree builder, so that the three
# clocks reach the quad's centre matched by construction.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(RIC_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 941 "clock trunks: no master $::env(RIC_CLOCK_BUFFER)"
}

proc ::um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::place_buffer {block master name x y input output} {
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# centre of the quad and the trunk's path
foreach name {u_ant0 u_ant1 u_ant2} {
  set box($name) [[$block findInst $name] getBBox]
}
set centre_x [expr {([::um [$box(u_ant0) xMax]] + [::um [$box(u_ant1) xMin]]) / 2.0}]
set centre_y [expr {([::um [$box(u_ant2) yMax]] + [::um [$box(u_ant0) yMin]]) / 2.0}]
# The cross itself takes no cells, so ric_clkgen's cells go just west of it
# in the middle channel.
set west_x [expr {[::um [$box(u_ant0) xMax]] - 1.5}]
set band_bottom 1e9
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set band_bottom [expr {min($band_bottom, [::um [[$inst getBBox] yMin]])}]
  }
}
set strip_y [expr {([::um [$box(u_ant0) yMax]] + $band_bottom) / 2.0}]

# clock muxes, dividers and the sync logic
# The clk_root and pclk muxes sit next to the clk_root pin. One trunk takes
# clk_root to the quad's centre, where the dividers, their muxes and the rest
# of ric_clkgen's clk_root logic are placed, so that the divided clocks start
# where their taps are and the dividers' next state comes from registers on
# the balanced tree next to them. Detailed placement legalizes them after the
# tree.
set pin_box [[lindex [[$block findBTerm clk_root] getBPins] 0] getBBox]
set pin_x [::um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [::um [$pin_box yMin]]
set column 0
foreach name {root_clk apb_clk} {
  set driver [::driver_of [$block findNet $name]]
  if {$driver eq ""} {
    utl::error FLW 997 "clock trunks: $name has no driver"
  }
  set inst [$driver getInst]
  $inst setLocation [expr {round(($pin_x - 1.0 * $column) * $micron)}] [expr {round(($pin_y - 2.0) * $micron)}]
  incr column
}

# The divided clocks' muxes are the drivers of d2_clk and d4_clk and the
# gates before them that only scan_clk and scan_mode feed.
proc ::port_behind {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [::driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc ::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 990 "clock trunks: no port $name"
  }
  return [$bterm getNet]
}

set clock_muxes {}
foreach name {d2_clk d4_clk} {
  set driver [::driver_of [$block findNet $name]]
  if {$driver eq ""} {
    utl::error FLW 997 "clock trunks: $name has no driver"
  }
  set mux [$driver getInst]
  lappend clock_muxes $mux
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set gate_driver [::driver_of [$iterm getNet]]
    if {$gate_driver eq ""} continue
    set gate [$gate_driver getInst]
    set gate_master [[$gate getMaster] getName]
    if {[regexp {^(SDF|DFF)} $gate_master] || $gate in $clock_muxes} continue
    if {[regexp {^(BUF|HB|INV)} $gate_master]} {
      set source [::driver_of [[$gate findITerm A] getNet]]
      if {$source ne "" && [string match *divider_d* [[$source getInst] getName]]} {
        lappend clock_muxes $gate
      }
      continue
    }
    set scan_only 1
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [::port_behind [$input getNet]] ni {scan_clk scan_mode}} {
        set scan_only 0
      }
    }
    if {$scan_only} {
      lappend clock_muxes $gate
    }
  }
}
set column 0
foreach inst $clock_muxes {
  $inst setLocation [expr {round(($west_x - 1.4 * $column) * $micron)}] [expr {round(($centre_y + 2.2) * $micron)}]
  incr column
}
utl::info FLW 991 "clock trunks: [llength $clock_muxes] cells of the divided clocks' muxes moved to the quad's centre"

proc ::fanin_cells {iterm depth found} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  set driver [::driver_of $net]
  if {$driver eq ""} {
    return $found
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|TIE)} [$master getName]] || [dict exists $found [$inst getName]]} {
    return $found
  }
  # Port buffers stay at their pins.
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
      return $found
    }
  }
  dict set found [$inst getName] $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      set found [::fanin_cells $input [expr {$depth - 1}] $found]
    }
  }
  return $found
}

# ric_clkgen's clk_root logic, six cells to a row
set cluster [dict create]
foreach iterm [all_registers -clock_pins -clock clk_root] {
  set inst [[sta::sta_to_db_pin $iterm] getInst]
  if {![string match u_clkgen.* [$inst getName]]} continue
  dict set cluster [$inst getName] $inst
  set cluster [::fanin_cells [$inst findITerm D] 8 $cluster]
}
set index 0
dict for {name inst} $cluster {
  if {[string match *divider_d* $name]} continue
  set x [expr {$west_x - 3.0 - 1.6 * ($index % 6)}]
  set y [expr {$centre_y - 2.0 + 0.54 * ($index / 6)}]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  incr index
}
utl::info FLW 948 "clock trunks: $index cells of ric_clkgen's clk_root logic moved next to the quad's centre"

set column 0
set dividers {}
foreach inst [$block getInsts] {
  if {![string match *divider_d* [$inst getName]]} continue
  set x [expr {round(($west_x - 2.0 * $column) * $micron)}]
  set y [expr {round(($centre_y + 1.1) * $micron)}]
  $inst setLocation $x $y
  lappend dividers $inst
  incr column
}
if {[llength $dividers] != 2} {
  utl::error FLW 998 "clock trunks: [llength $dividers] divider flops, not 2"
}

# clock path cells in SLVT at a larger drive
# The input mux (AO21x1, 66 ps), the divider flops (82 ps clock to QN) and
# their muxes (40 ps) sat on every path to the partitions in run
# aarau_ric_eco1.
set faster {AO21x1 AO21x2 SDFHx1 SDFHx4 SDFHx2 SDFHx4 SDFHx3 SDFHx4 DFFHQNx1 DFFHQNx3 DFFHQNx2 DFFHQNx3}
set clock_path_cells [concat $dividers $clock_muxes]
foreach name {root_clk apb_clk} {
  lappend clock_path_cells [[::driver_of [$block findNet $name]] getInst]
}
foreach inst $clock_path_cells {
  set old_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_[A-Z]+$} $old_name -> function]} continue
  if {[dict exists $faster $function]} {
    set function [dict get $faster $function]
  }
  set master [$db findMaster ${function}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    utl::error FLW 992 "clock trunks: no master ${function}_ASAP7_75t_SL for [$inst getName]"
  }
  $inst swapMaster $master
}
utl::info FLW 993 "clock trunks: [llength $clock_path_cells] clock path cells in SLVT"

set root_driver [::driver_of [$block findNet root_clk]]
if {$root_driver eq ""} {
  utl::error FLW 942 "clock trunks: root_clk has no driver"
}
lassign [[$root_driver getInst] getLocation] root_x root_y
set root_x [::um $root_x]
set root_y [::um $root_y]
set spacing $::env(RIC_TRUNK_SPACING)

# buffers along a path of points
# The first buffer sits 2 um from the start, next to the driver, and the last
# at the end. On a leg across the die the buffers move by offset in y, on a
# leg along it in x, so that parallel trunks do not collide.
proc ::buffer_path {block master prefix input path spacing offset} {
  set lengths {}
  set total 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {hypot([lindex $to 0] - [lindex $from 0], [lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set stops {2.0}
  set count [expr {max(1, int(ceil(($total - 2.0) / $spacing)))}]
  for {set index 1} {$index <= $count} {incr index} {
    lappend stops [expr {2.0 + ($total - 2.0) * $index / $count}]
  }
  set index 0
  foreach stop $stops {
    set distance $stop
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] length $lengths {
      if {$distance <= $length || $to eq [lindex $path end]} {
        set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        if {[lindex $to 0] != [lindex $from 0]} {
          set y [expr {$y + $offset}]
        } else {
          set x [expr {$x + $offset}]
        }
        break
      }
      set distance [expr {$distance - $length}]
    }
    set output [odb::dbNet_create $block "${prefix}_$index"]
    $output setSigType CLOCK
    ::place_buffer $block $master "${prefix}_buffer_$index" $x $y $input $output
    set input $output
    incr index
  }
  return [list $input [llength $stops] $total]
}

# sinks by clock, as the timer sees them
# The sinks are found by clock and not by the mux's net, in case the placer's
# repair has cloned a mux. A partition counts as a register of every clock,
# with all its clock pins, so only its pin of the clock's own name is taken.
# The dividers stay on the root, because the divided clocks start at them.
# SRAM clock pins are taken off for the tree builder, which would otherwise
# put them on a macro tree of their own, and go back on the register tree
# after it.
proc ::clock_sinks {clock} {
  set sinks {partition {} sram {} register {}}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "ric_antenna"} {
      if {[[$iterm getMTerm] getName] eq $clock} {
        dict lappend sinks partition $iterm
      }
    } elseif {[string match fakeram* $master_name]} {
      dict lappend sinks sram $iterm
    } elseif {![string match *divider_d* [$inst getName]]} {
      dict lappend sinks register $iterm
    }
  }
  return $sinks
}

# A clock net that lost all its loads goes, with a mux clone behind it.
proc ::drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} return
  set inst [[lindex $iterms 0] getInst]
  if {![string match clone* [$inst getName]]} return
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc ::move_sinks {iterms net} {
  set old {}
  foreach iterm $iterms {
    set previous [$iterm getNet]
    if {$previous ne "NULL"} {
      lappend old $previous
      $iterm disconnect
    }
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  foreach previous [lsort -unique $old] {
    ::drop_unloaded $previous
  }
}

proc ::centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + [::um $inst_x]}]
    set y [expr {$y + [::um $inst_y]}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A tap is a buffer driving its own clock net, which takes the sinks.
proc ::tap {block master name input iterms x y} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  ::move_sinks $iterms $net
  ::place_buffer $block $master "${name}_tap" $x $y $input $net
}

# trunk
set ::ric_sram_pins {}
set path [list [list $root_x $root_y] [list $root_x $strip_y] [list $centre_x $strip_y] [list $centre_x $centre_y]]
set root [$block findNet root_clk]
lassign [::buffer_path $block $buffer_master clk_root_trunk $root $path $spacing 0.0] hub stops total
utl::info FLW 945 [format "clock trunks: clk_root with %d buffers over %.1f um" $stops $total]

# dividers on the trunk's end
# A buffer takes every other load of a divider flop (a scan chain's next
# flop), so that the flop drives only its clock mux.
set divider_loads_master [$db findMaster $::env(RIC_DELAY_BUFFER)]
foreach inst $dividers {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $hub

  set output [[$inst findITerm QN] getNet]
  set others {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getInst] in $clock_muxes} continue
    lappend others $iterm
  }
  if {[llength $others]} {
    set others_net [odb::dbNet_create $block "[$output getName]_logic"]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $others_net
    }
    lassign [$inst getLocation] x y
    set buffer [odb::dbInst_create $block $divider_loads_master "[$inst getName]_logic_buffer"]
    $buffer setLocation [expr {$x - round(1.0 * $micron)}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $others_net
  }
}

# scan clock to the divided clocks' muxes
# In shift mode the muxes at the centre pass scan_clk, which comes down a
# line of its own beside the trunk with buffers at the same places, so that
# both divided domains shift in step with clk_root.
lassign [::buffer_path $block $buffer_master scan_clk_line [::port_net scan_clk] $path $spacing -1.6] scan_line stops total
set moved 0
foreach inst $clock_muxes {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[::port_behind [$iterm getNet]] ne "scan_clk"} continue
    $iterm disconnect
    $iterm connect $scan_line
    incr moved
  }
}
if {$moved == 0} {
  utl::error FLW 994 "clock trunks: no scan_clk input on the divided clocks' muxes"
}
utl::info FLW 995 [format "clock trunks: scan_clk line with %d buffers over %.1f um to %d mux inputs" $stops $total $moved]

# taps at the centre
# One tap of each clock drives the four partitions' pins and one the top's
# registers, which the tree builder takes over. The tree builder centres its
# tree on its sinks, so with clk_d2's 10,510 band registers and its 336 in
# the middle channel and the foot on one tap (run aarau_ric_r7), the
# channels' leaves hung on a level-6 buffer at the band's edge, whose net
# ran 381 um routed for 157 um between its pins and clocked them about
# 250 ps late at FF (hold -152 ps at FF, engine and register captures in
# the channels). A clock named in RIC_SPLIT_CLOCKS gets a second register
# tap for its registers south of the band, listed in CTS_ARGS' -clk_nets.
set split_clocks $::env(RIC_SPLIT_CLOCKS)
set band_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ric_antenna"} continue
  set band_y [expr {max($band_y, [[$inst getBBox] yMax])}]
}
if {$band_y == 0} {
  utl::error FLW 972 "clock trunks: no ric_antenna instance for the band's edge"
}
proc ::inst_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names [[$iterm getInst] getName]
  }
  return $names
}
set offsets {clk_root 0.0 clk_d2 -1.6 clk_d4 1.6}
foreach {clock source} [list clk_root $hub clk_d2 [$block findNet d2_clk] clk_d4 [$block findNet d4_clk]] {
  set offset [dict get $offsets $clock]

  # A divided clock's mux (OAI21x1) drove its taps with a 257 ps edge in a
  # trial, so a clock buffer next to it takes them.
  if {$clock ne "clk_root"} {
    lassign [[[::driver_of $source] getInst] getLocation] x y
    set buffered [odb::dbNet_create $block ${clock}_mux_out]
    $buffered setSigType CLOCK
    ::place_buffer $block $buffer_master ${clock}_mux_buffer [expr {[::um $x] + 1.0}] [::um $y] $source $buffered
    set source $buffered
  }
  set sinks [::clock_sinks $clock]
  if {[llength [dict get $sinks partition]] != 4} {
    utl::error FLW 944 "clock trunks: $clock reaches [llength [dict get $sinks partition]] partition pins, not 4"
  }
  foreach iterm [dict get $sinks sram] {
    lappend ::ric_sram_pins [list $clock [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  ::move_sinks [dict get $sinks sram] NULL

  ::tap $block $buffer_master ${clock}_partitions $source [dict get $sinks partition] \
    [expr {$centre_x + $offset}] [expr {$centre_y - 1.0}]
  set registers [dict get $sinks register]
  set ::ric_register_taps($clock) {}
  if {$clock in $split_clocks} {
    # The band's registers and the channels' (middle channel and foot) get
    # a tap each, so that the tree builder's tree over the band does not
    # also carry the channels' leaves (see the note above).
    set band {}
    set channel {}
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      if {$y >= $band_y} {
        lappend band $iterm
      } else {
        lappend channel $iterm
      }
    }
    if {![llength $band] || ![llength $channel]} {
      utl::error FLW 973 "clock trunks: $clock has [llength $band] band and [llength $channel] channel registers, so no split"
    }

    # The tree builder moves a tap to the root of its tree, the centre of its
    # registers' box, which for the band is 135 um north of the mux. A line
    # buffered like the trunks takes the clock there, since unbuffered that
    # net ran 211 um (run aarau_ric_r8).
    set low_x 1e9
    set low_y 1e9
    set high_x -1e9
    set high_y -1e9
    foreach iterm $band {
      lassign [[$iterm getInst] getLocation] x y
      set low_x [expr {min($low_x, [::um $x])}]
      set low_y [expr {min($low_y, [::um $y])}]
      set high_x [expr {max($high_x, [::um $x])}]
      set high_y [expr {max($high_y, [::um $y])}]
    }
    set tree_x [expr {($low_x + $high_x) / 2.0}]
    set tree_y [expr {($low_y + $high_y) / 2.0}]
    set band_path [list [list $centre_x $centre_y] [list $centre_x $tree_y] [list $tree_x $tree_y]]
    lassign [::buffer_path $block $buffer_master ${clock}_band_line $source $band_path $spacing -3.2] band_line stops total
    ::tap $block $buffer_master ${clock}_registers $band_line $band $tree_x $tree_y
    utl::info FLW 975 [format "clock trunks: %s band line with %d buffers over %.1f um" $clock $stops $total]
    ::tap $block $buffer_master ${clock}_channel $source $channel \
      [expr {$centre_x + $offset}] [expr {$centre_y + 2.0}]
    set ::ric_register_taps($clock) [list registers_tap [::inst_names $band] channel_tap [::inst_names $channel]]
    utl::info FLW 974 [format "clock trunks: %s taps, %d band and %d channel registers, %d SRAMs" \
      $clock [llength $band] [llength $channel] [llength [dict get $sinks sram]]]
  } else {
    ::tap $block $buffer_master ${clock}_registers $source $registers \
      [expr {$centre_x + $offset}] [expr {$centre_y + 1.0}]
    set ::ric_register_taps($clock) [list registers_tap [::inst_names $registers]]
    utl::info FLW 996 [format "clock trunks: %s taps, %d registers, %d SRAMs" \
      $clock [llength $registers] [llength [dict get $sinks sram]]]
  }
}

# pclk
# The APB registers sit at the foot of the central channel, far from the
# mux, so a buffered line takes pclk there to a tap at their centre. The
# synchronizers in ric_clkgen keep a tap of their own beside the mux.
set apb_root [$block findNet apb_clk]
if {$apb_root eq "NULL"} {
  utl::error FLW 946 "clock trunks: no net apb_clk"
}
# The rst_n synchronizer of pclk is placed at the foot beside the APB
# registers, so it joins their tap. On the local tap, the tree builder
# gave it a copy of the tap that bypassed the tap's delay buffers (run
# aarau_ric_r8).
set local {}
set remote {}
foreach iterm [dict get [::clock_sinks pclk] register] {
  set inst [$iterm getInst]
  if {[string match u_clkgen.* [$inst getName]] && [lindex [$inst getLocation] 1] >= $band_y} {
    lappend local $iterm
  } else {
    lappend remote $iterm
  }
}
lassign [[[::driver_of $apb_root] getInst] getLocation] apb_x apb_y
set apb_x [::um $apb_x]
set apb_y [::um $apb_y]
# With reset synchronizers that assert with their pins, the placer puts both
# pclk chains at the foot, where their gates drive the APB registers' resets.
# They then join the registers' tap, and the tree builder is not given the
# local tap's net.
if {[llength $local]} {
  ::tap $block $buffer_master pclk_local $apb_root $local {*}[::centroid $local]
} else {
  set ::env(CTS_ARGS) [string map {" pclk_local" ""} $::env(CTS_ARGS)]
  utl::info FLW 943 "clock trunks: no pclk register of ric_clkgen beside the mux, no local tap"
}
set ::ric_register_taps(pclk) [list local_tap [::inst_names $local] registers_tap [::inst_names $remote]]
lassign [::centroid $remote] remote_x remote_y
set apb_path [list [list $apb_x $apb_y] [list $apb_x $strip_y] [list $centre_x $strip_y] [list $centre_x $remote_y] [list $remote_x $remote_y]]
lassign [::buffer_path $block $buffer_master pclk_line $apb_root $apb_path $spacing 2.6] line_end stops total
::tap $block $buffer_master pclk_registers $line_end $remote $remote_x $remote_y
utl::info FLW 947 [format "clock trunks: pclk with %d buffers over %.1f um to %d registers, %d beside the mux" \
  $stops $total [llength $remote] [llength $local]]
