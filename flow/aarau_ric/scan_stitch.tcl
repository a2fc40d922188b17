# Scan stitch by location, after global placement
# A chain of 10,839 flops stitched before global placement drags the
# engine's flops apart (clk_d2 went from -59 to -700 ps at placement), so we
# stitch once the cells have their places.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_clocks {clk_root clk_d2 clk_d4 pclk}

# source of a net through buffers and inverters: a port name or a cell
proc ::scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# clock domain of a flop
# The clock comes from a ric_clock_mux in ric_clkgen, whose functional input
# is the clk_root or pclk port or one of the divider flops.
proc ::scan_domain {flop} {
  lassign [::scan_source [[$flop findITerm CLK] getNet]] kind item
  if {$kind ne "cell"} {
    return ""
  }
  set found {}
  foreach iterm [$item getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [::scan_source [$iterm getNet]] input_kind input_item
    if {$input_kind eq "port" && $input_item in {clk_root pclk}} {
      lappend found $input_item
    } elseif {$input_kind eq "cell" && [string match *divider_d2* [$input_item getName]]} {
      lappend found clk_d2
    } elseif {$input_kind eq "cell" && [string match *divider_d4* [$input_item getName]]} {
      lappend found clk_d4
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# second stage of a synchronizer: the flop whose D the first stage drives,
# through buffers and inverters
proc ::second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# A net left without loads loses its buffers and tie cells back to the
# first other driver.
proc ::drop_dead_driver {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      odb::dbNet_destroy $net
      return
    }
    set inst [[lindex $iterms 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {![[lindex $iterms 0] isOutputSignal] || ![regexp {^(BUF|HB|TIE)} $master_name]} {
      return
    }
    set input "NULL"
    if {![string match TIE* $master_name]} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Port buffers
# The flow buffers the ports before global placement. A scan input that
# drove nothing got no buffer, so it gets one here beside its pin.
proc ::port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A name made from a bus port keeps no brackets: "scan_out[2]_buffer" came
# back from the extracted SPEF as scan_out\[2\]_buffer, which the sign-off's
# power and IR runs could not find in the netlist (run aarau_ric_r6).
proc ::flat_name {name} {
  return [string map {[ _ ] {}} $name]
}

proc ::new_port_buffer {block bterm name input output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RIC_PORT_BUFFER)] $name]
  $inst setLocation {*}[::port_location $bterm]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

proc ::scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set base [::flat_name $name]
  set output [odb::dbNet_create $block "${base}_buffered"]
  ::new_port_buffer $block $bterm "${base}_buffer" $net $output
  return $output
}

# The RTL ties scan_out low, so the tie gives way to the chain in front of
# the port's buffer.
proc ::drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "scan stitch: port $name is missing"
  }
  set port_net [$bterm getNet]
  set driver [::driver_of_net $port_net]
  if {$driver ne "" && [regexp {^output} [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    ::drop_dead_driver $block $old
    return
  }
  $bterm disconnect
  ::drop_dead_driver $block $port_net
  set base [::flat_name $name]
  set port_net [odb::dbNet_create $block "${base}_port"]
  $bterm connect $port_net
  ::new_port_buffer $block $bterm "${base}_buffer" $net $port_net
}

proc ::driver_of_net {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# scan pins at the foot of the central channel
set micron [$block getDbUnitsPerMicron]
lassign [::port_location [$block findBTerm "scan_in\[0\]"]] pin_x pin_y

# flops by domain
# Clock nets carry thousands of flops, so each net's domain is found once.
foreach clock $chain_clocks {
  set flops($clock) {}
}
set lost {}
set net_domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  if {![dict exists $net_domains $key]} {
    dict set net_domains $key [::scan_domain $inst]
  }
  set domain [dict get $net_domains $key]
  if {$domain eq ""} {
    lappend lost [$inst getName]
    continue
  }
  lappend flops($domain) $inst
}
if {[llength $lost]} {
  utl::error FLW 933 "scan stitch: [llength $lost] scan flops reach none of $chain_clocks, first [lrange $lost 0 4]"
}

# chain order
# A chain sweeps the die in fan-shaped sectors around its scan pins,
# outwards and back in turn, so it starts and ends next to them. An even
# count of sectors makes the last one run inwards.
set sectors 48
set pi [expr {acos(-1)}]

set chain 0
foreach clock $chain_clocks {
  if {![llength $flops($clock)]} {
    utl::error FLW 934 "scan stitch: no scan flops on $clock"
  }

  # order: sectors from west to east, radius alternating
  set keyed {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $pin_x}]
    set dy [expr {max($y - $pin_y, 0)}]
    set angle [expr {atan2($dy, $dx)}]
    set sector [expr {min($sectors - 1, int(($pi - $angle) / $pi * $sectors))}]
    set radius [expr {hypot($dx, $dy)}]
    set along [expr {$sector % 2 ? -$radius : $radius}]
    lappend keyed [list $sector $along [$inst getName] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }

  # Each synchronizer's first stage goes right ahead of its second, so that
  # it drives no other flop, and a chain never ends on one.
  foreach inst $order {
    if {![string match *sync_stage1* [$inst getName]]} continue
    set partner [::second_stage $inst]
    if {$partner eq ""} continue
    set index [lsearch -exact $order $inst]
    set order [lreplace $order $index $index]
    set target [lsearch -exact $order $partner]
    if {$target < 0} {
      set order [linsert $order $index $inst]
      continue
    }
    set order [linsert $order $target $inst]
  }
  set last [lindex $order end]
  if {[string match *sync_stage1* [$last getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set previous [::scan_input_net $block "scan_in\[$chain\]"]
  set index 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $qn connect $previous
    }
    incr index
  }

  ::drive_port $block "scan_out\[$chain\]" $previous
  utl::info FLW 935 "scan stitch: chain $chain on $clock with [llength $order] flops"
  incr chain
}

# partition chains
# The partitions' scan inputs are already on their ports. Their scan outputs
# replace the RTL's ties, chain 4 + 3a + k from partition a's chain k.
foreach partition {u_ant0 u_ant1 u_ant2 u_ant3} {
  set inst [$block findInst $partition]
  if {$inst eq "NULL"} {
    utl::error FLW 936 "scan stitch: partition $partition is missing"
  }
  for {set k 0} {$k < 3} {incr k} {
    set pin [$inst findITerm "scan_out\[$k\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$partition"]
      $pin connect $net
    }
    ::drive_port $block "scan_out\[$chain\]" $net
    utl::info FLW 937 "scan stitch: chain $chain from $partition/scan_out\[$k\]"
    incr chain
  }
}

# scan_en fan-out tree
# scan_en is held at 0 by case analysis in func, so the flow's repair leaves
# its net alone, with one load on every scan flop. Shift needs it buffered,
# so it gets a tree here: a buffer for each 12 um bin of scan enables (at
# most 32 a buffer), one for each 60 um bin of those, one for each 150 um
# bin of those and one at the root. Without the 150 um level the root drove
# every branch buffer across the die, at 1.42 ns of slew at SS after routing
# (run aarau_ric_r3).
proc ::bin_loads {block net bin most master prefix} {
  set micron [$block getDbUnitsPerMicron]
  set size [expr {round($bin * $micron)}]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set key [list [expr {[$box xMin] / $size}] [expr {[$box yMin] / $size}]]
    dict lappend bins $key [list [$box xMin] $iterm]
  }
  set groups {}
  dict for {key members} $bins {
    set sorted {}
    foreach member [lsort -integer -index 0 $members] {
      lappend sorted [lindex $member 1]
    }
    for {set first 0} {$first < [llength $sorted]} {incr first $most} {
      lappend groups [lrange $sorted $first [expr {$first + $most - 1}]]
    }
  }
  set index 0
  foreach iterms $groups {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set count [llength $iterms]
    set output [odb::dbNet_create $block "${prefix}_$index"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr index
  }
  return $index
}

set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set leaves [::bin_loads $block $scan_en_net 12.0 32 [$db findMaster BUFx4_ASAP7_75t_L] scan_en_leaf]
set branches [::bin_loads $block $scan_en_net 60.0 32 [$db findMaster BUFx12_ASAP7_75t_L] scan_en_branch]
set trunks [::bin_loads $block $scan_en_net 150.0 16 [$db findMaster BUFx16f_ASAP7_75t_L] scan_en_trunk]
set roots [::bin_loads $block $scan_en_net 1000.0 64 [$db findMaster BUFx16f_ASAP7_75t_L] scan_en_root]
utl::info FLW 938 "scan stitch: scan_en tree of $leaves leaf, $branches branch, $trunks trunk and $roots root buffers"

# scan_mode fan-out
# scan_mode is held at 0 by case analysis in func and at 1 in shift, so the
# flow's repair leaves its net alone as well. It feeds the clock muxes by the
# clock generator and the pclk muxes by the APB registers, over 200 um apart,
# and unbuffered its net reached 1.54 ns of slew at SS at the pclk muxes
# (run aarau_ric_r8). Each 12 um group of its loads gets a buffer, and one
# root buffer drives those.
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set mode_leaves [::bin_loads $block $scan_mode_net 12.0 32 [$db findMaster BUFx4_ASAP7_75t_L] scan_mode_leaf]
set mode_roots [::bin_loads $block $scan_mode_net 1000.0 16 [$db findMaster BUFx12_ASAP7_75t_L] scan_mode_root]
utl::info FLW 939 "scan stitch: scan_mode tree of $mode_leaves leaf and $mode_roots root buffers"
