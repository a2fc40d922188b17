# The partition's final abstract in place of its early one, before global routing
# The top is synthesized and placed on the views of the partition's clock-tree
# database, and its database keeps the LEF it was read with. The routed
# partition has the same pins but obstructions that reach a little further
# (its wiring), so the final LEF's obstructions are added to the master here.
# Any difference in the pins stops the run: the placement would not fit the
# final partition. A line of the LEF that this reader does not know stops it
# too. Run on 4_cts.odb, which it writes again; a second run adds nothing.
set lef_file $::env(RIC_PARTITION_VIEWS)/ric_antenna.lef
set macro ric_antenna

read_db $::env(RESULTS_DIR)/4_cts.odb
set db [ord::get_db]
set tech [$db getTech]
set micron [$tech getDbUnitsPerMicron]
set master [$db findMaster $macro]
if {$master eq "NULL"} {
  utl::error FLW 960 "abstract: no master $macro in the database"
}

proc ::to_dbu {value} {
  return [expr {round($value * $::micron)}]
}

# shapes: {pin {layer x0 y0 x1 y1} ...}, obstructions: {layer x0 y0 x1 y1} ...
set channel [open $lef_file]
set lines [split [read $channel] "\n"]
close $channel
set state outside
set pin ""
set layer ""
set pins [dict create]
set obstructions {}
set line_number 0
foreach line $lines {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set first [lindex $words 0]
  switch -- $state {
    outside {
      if {$first eq "MACRO" && [lindex $words 1] eq $macro} {
        set state macro
      }
    }
    macro {
      switch -- $first {
        PIN { set pin [lindex $words 1]; dict set pins $pin {}; set state pin }
        OBS { set state obs; set layer "" }
        END { if {[lindex $words 1] eq $macro} { set state done } }
        FOREIGN - CLASS - SIZE - ORIGIN - SYMMETRY - SITE {}
        default { utl::error FLW 961 "abstract: line $line_number of $lef_file not understood: $line" }
      }
    }
    pin {
      switch -- $first {
        DIRECTION - USE - SHAPE - PORT - ANTENNAGATEAREA - ANTENNADIFFAREA {}
        LAYER { set layer [lindex $words 1] }
        RECT {
          dict lappend pins $pin [list $layer {*}[lmap value [lrange $words 1 4] {::to_dbu $value}]]
        }
        END {
          if {[llength $words] == 2 && [lindex $words 1] eq $pin} { set state macro }
        }
        default { utl::error FLW 962 "abstract: line $line_number of $lef_file not understood: $line" }
      }
    }
    obs {
      switch -- $first {
        LAYER { set layer [lindex $words 1] }
        RECT { lappend obstructions [list $layer {*}[lmap value [lrange $words 1 4] {::to_dbu $value}]] }
        END { set state macro }
        default { utl::error FLW 963 "abstract: line $line_number of $lef_file not understood: $line" }
      }
    }
    done {}
  }
}
if {$state ne "done" || ![dict size $pins] || ![llength $obstructions]} {
  utl::error FLW 964 "abstract: $lef_file has no complete $macro with pins and obstructions ($state)"
}

# pins of the master in the database against the LEF's
set size_lef ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size_lef [list [::to_dbu $width] [::to_dbu $height]]
  }
}
if {$size_lef ne [list [$master getWidth] [$master getHeight]]} {
  utl::error FLW 965 "abstract: size $size_lef in the LEF, [$master getWidth] [$master getHeight] in the database"
}
set mismatches 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $pins $name]} {
    utl::warn FLW 966 "abstract: pin $name of the database is not in the LEF"
    incr mismatches
    continue
  }
  if {[lsort $shapes] ne [lsort [dict get $pins $name]]} {
    utl::warn FLW 967 "abstract: pin $name differs: [lsort $shapes] in the database, [lsort [dict get $pins $name]] in the LEF"
    incr mismatches
  }
  dict unset pins $name
}
foreach name [dict keys $pins] {
  utl::warn FLW 968 "abstract: pin $name of the LEF is not in the database"
  incr mismatches
}
if {$mismatches} {
  utl::error FLW 969 "abstract: $mismatches pins differ between the database's $macro and $lef_file"
}

# obstructions the master lacks
set present {}
foreach box [$master getObstructions] {
  lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set added 0
foreach shape $obstructions {
  if {$shape in $present} continue
  lassign $shape layer_name x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 970 "abstract: layer $layer_name of the LEF is not in the technology"
  }
  odb::dbBox_create $master $layer $x0 $y0 $x1 $y1
  lappend present $shape
  incr added
}
utl::info FLW 971 "abstract: $macro pins match $lef_file; [llength $obstructions] obstructions there, $added added to the database's [expr {[llength $present] - $added}]"
write_db $::env(RESULTS_DIR)/4_cts.odb
