# Clock and pin round of the top's ECO, sourced by eco.tcl
# Adds the nets it changes to ::ric_eco_nets for eco.tcl to route again.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# west and east pins off the M6 straps
source $::env(RIC_FLOW_DIR)/pins_off_straps.tcl

# long clock branches
# The tree builder hung the register leaves of the middle channel and of the
# central channel's foot on level-6 buffers in the logic band above the
# partitions. Routed, those nets ran up to 395 um, and their far leaves were
# clocked about 0.28 ns after the rest at FF. Each far group of sinks gets a
# clock buffer of its own at its centre, so that the long wire carries one
# input pin.
set clock_buffer $::env(RIC_CLOCK_BUFFER)
set far [expr {50.0 * $micron}]
set gap [expr {30.0 * $micron}]
proc ::ric_wire_length {wire} {
  set length 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {![$box isVia]} {
        set length [expr {$length + max([$box getDX], [$box getDY])}]
      }
    }
  }
  return $length
}

set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && [::ric_wire_length $wire] > 150 * $micron} {
    lappend long_nets $net
  }
}

set count 0
foreach net $long_nets {
  puts "ric_eco clock [$net getName] routed [expr {[::ric_wire_length [$net getWire]] / $micron}] um"
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far_sinks {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
      lappend far_sinks [list $iterm $x $y]
    }
  }

  # single-link groups of the far sinks
  set groups {}
  foreach sink $far_sinks {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 1] - [lindex $sink 1]) + abs([lindex $member 2] - [lindex $sink 2]) < $gap} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    lappend rest [concat $joined [list $sink]]
    set groups $rest
  }

  foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member iterm x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {double($sum_x) / [llength $group] / $micron}] [expr {double($sum_y) / [llength $group] / $micron}]]
    set name [$net getName]_far_$count
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name ${name}_buffer -net_name $name
    incr count
    puts "ric_eco clock [$net getName] [llength $group] sinks to a buffer at $location"
  }
  dict set ::ric_eco_nets [$net getName] $net
}
puts "ric_eco clock buffers $count"
