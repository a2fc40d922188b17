# Instance boxes by unit and clock connections, for unit_picture.py
read_db $::env(RIC_ODB)
set block [ord::get_db_block]
set out [open $::env(RIC_DUMP) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# Flat synthesis keeps the unit in register names only, so any other cell
# takes the unit that most of its neighbours have, over three rounds.
set unit [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+)\.} $name -> prefix]} {
    dict set unit $name $prefix
  }
}
for {set round 0} {$round < 3} {incr round} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit $name] || [[$inst getMaster] isBlock]} continue
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 30} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $unit $other_name]} {
          dict incr votes [dict get $unit $other_name]
        }
      }
    }
    set best ""
    set most 0
    dict for {prefix count} $votes {
      if {$count > $most} {
        set best $prefix
        set most $count
      }
    }
    if {$best ne ""} {
      lappend found $name $best
    }
  }
  foreach {name prefix} $found {
    dict set unit $name $prefix
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram* [$master getName]] ? "sram" : "partition"}]
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[dict exists $unit [$inst getName]]} {
    set kind [dict get $unit [$inst getName]]
  } else {
    set kind other
  }
  puts $out "inst $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# The trunks, lines and taps are drawn from their drivers to every load, the
# tree builder's nets below the taps are not.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clknet_* [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    if {[$iterm isOutputSignal]} {
      set driver "$x $y"
    } else {
      lappend loads "$x $y"
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      set driver "$x $y"
    }
  }
  if {$driver eq "" || [llength $loads] > 40} continue
  foreach load $loads {
    puts $out "clock $driver $load"
  }
}
close $out
