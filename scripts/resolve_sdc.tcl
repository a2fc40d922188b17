# Resolved hand-off SDC of one level and mode, run in sta by resolve_sdc.py
set top $::env(RIC_TOP)
set source_sdc [file normalize $::env(RIC_SDC)]
set corners $::env(RIC_CORNERS)

# design at every corner
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(RIC_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(RIC_NETLIST)
link_design $top
foreach corner $corners {
  read_spef -corner $corner $::env(RIC_SPEF_$corner)
}

# command recorder
# Every SDC command that the source runs at its own top level is kept with
# its arguments as evaluated. Commands run inside a proc (the sign-off
# helper's and the source's lookups) are left out, because their effect is
# already in the arguments of the command that called them.
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_driving_cell set_false_path set_ideal_network set_input_delay
  set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_delay set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_sense set_timing_derate set_wire_load_model
}
set recorded {}

proc record {command operation} {
  if {[info level] != 1} {
    return
  }
  set frame [info frame [expr {[info frame] - 2}]]
  if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $::source_sdc} {
    return
  }
  lappend ::recorded [list [dict get $frame line] $command [dict get $frame cmd]]
}

foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    trace add execution $command enter record
  }
}

# source constraints
# The helper measures the mean arrival only on propagated clocks, as the
# flow does once the tree is built.
set ::clock_tree_built 1
source $source_sdc
foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    trace remove execution $command enter record
  }
}
if {![llength $recorded]} {
  error "no SDC command recorded from $source_sdc"
}

# object names
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}

proc port_names {ports} {
  set names {}
  set bits {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend names $name
    }
  }
  dict for {base members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $::bus_width $base]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return $names
}

# A list of names goes in braces as it is, unless a name would need quoting.
proc names_word {names} {
  if {[llength $names] == 1 && [regexp {^[\w./*]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  foreach name $names {
    if {[regexp {[\s{}\\"]} $name]} {
      return [list $names]
    }
  }
  return "{[join $names { }]}"
}

proc object_word {word} {
  set types {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return ""
    }
    lappend types $type
  }
  set types [lsort -unique $types]
  if {[llength $types] != 1} {
    return ""
  }
  switch [lindex $types 0] {
    Port {
      return "\[get_ports [names_word [port_names $word]]\]"
    }
    Pin {
      return "\[get_pins [names_word [lmap pin $word {get_full_name $pin}]]\]"
    }
    Instance {
      return "\[get_cells [names_word [lmap cell $word {get_full_name $cell}]]\]"
    }
    Net {
      return "\[get_nets [names_word [lmap net $word {get_full_name $net}]]\]"
    }
    Clock {
      return "\[get_clocks [names_word [lmap clock $word {get_name $clock}]]\]"
    }
    LibertyCell {
      set names [lsort -unique [lmap cell $word {$cell name}]]
      return "\[get_lib_cells [names_word [lmap name $names {string cat */ $name}]]\]"
    }
  }
  error "no SDC form for objects of type [lindex $types 0]"
}

proc number_word {word} {
  if {[string is double -strict $word] && [regexp {\.\d{7,}} $word]} {
    return [string trimright [string trimright [format %.6f $word] 0] .]
  }
  return $word
}

proc render {command} {
  set words [list [lindex $command 0]]
  foreach word [lrange $command 1 end] {
    set objects [object_word $word]
    if {$objects ne ""} {
      lappend words $objects
    } elseif {[llength $word] == 1 && [string is double -strict $word]} {
      lappend words [number_word $word]
    } else {
      lappend words [list $word]
    }
  }
  return [join $words " "]
}

# A command of the source is copied as written when it uses no variable and
# no lookup of its own, and written from its evaluated arguments otherwise.
set plain_lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}

proc plain {text} {
  if {[string first "\$" $text] >= 0 || [string first "\{*\}" $text] >= 0} {
    return 0
  }
  foreach {-> name} [regexp -all -inline {\[\s*([A-Za-z_:][\w:]*)} $text] {
    if {$name ni $::plain_lookups} {
      return 0
    }
  }
  return 1
}

# source lines
set file [open $source_sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# Comments right above a proc describe the lookup, which is resolved away.
set drop {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[regexp {^\s*proc\s} [lindex $lines $index]]} {
    for {set above [expr {$index - 1}]} {$above >= 0 && [regexp {^\s*#} [lindex $lines $above]]} {incr above -1} {
      dict set drop $above 1
    }
  }
}

# Each command of the source gives the commands recorded on the lines it
# spans, in the order they ran, so a loop gives them as it ran them.
set body {}
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  if {[regexp {^\s*#} $line]} {
    if {![dict exists $drop $index]} {
      lappend body [string trimleft $line]
    }
    incr index
    continue
  }
  if {[string trim $line] eq ""} {
    if {[lindex $body end] ne ""} {
      lappend body ""
    }
    incr index
    continue
  }

  set text $line
  set last $index
  while {![info complete "$text\n"] && $last + 1 < [llength $lines]} {
    incr last
    append text "\n" [lindex $lines $last]
  }
  set entries {}
  foreach entry $recorded {
    if {[lindex $entry 0] > $index && [lindex $entry 0] <= $last + 1} {
      lappend entries $entry
    }
  }
  # A command of the source that left no record would be lost, so anything
  # but plain Tcl without a record stops the run.
  set word [lindex [regexp -inline {^\s*([^\s\{\[]+)} $text] 1]
  if {![llength $entries] && $word ni {set unset proc foreach for while if incr lappend source}} {
    error "line [expr {$index + 1}] of $source_sdc ran no recorded command: $word"
  }
  foreach entry $entries {
    lassign $entry number command source
    set runs [llength [lsearch -all -index 0 $entries $number]]
    if {$runs == 1 && [plain $source]} {
      lappend body [regsub -all {\\\n\s*} [string trim $source] ""]
    } else {
      lappend body [render $command]
    }
  }
  set index [expr {$last + 1}]
}
set body [lrange $body 1 end]
while {[lindex $body 0] eq ""} {
  set body [lrange $body 1 end]
}
while {[lindex $body end] eq ""} {
  set body [lrange $body 0 end-1]
}

# mean arrivals behind the reference pins
set arrivals {}
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock label
  set means {}
  foreach corner $corners {
    lappend means "$corner [format %.1f [mean_clock_arrival $clock $corner]]"
  }
  lappend arrivals [format "#   %-9s %-44s %s" $clock $label [join $means ", "]]
}

# header
set output [open $::env(RIC_OUT) w]
puts $output [lindex $lines 0]
puts $output "# Generated by scripts/resolve_sdc.py (scripts/resolve_sdc.tcl in sta) from"
puts $output "# $::env(RIC_SDC_NAME), on the routed netlist and SPEF of"
puts $output "# $::env(RIC_FROM)."
puts $output "# Do not edit: make handoff writes it again."
puts $output "#"
puts $output "# The source counts each port budget from the mean arrival of its clock at"
puts $output "# the registers, through the helper at_mean_arrival, which the sign-off's SDC"
puts $output "# library provides. Here it was run once with the corners [join $corners {, }] loaded,"
puts $output "# each with its own extracted SPEF and propagated clocks. It takes the mean"
puts $output "# of each register clock pin's early and late arrival, averages it over the"
puts $output "# clock's registers (clock gates, dividers and macros left out), and names the"
puts $output "# register whose rising-edge arrival lies nearest that mean at every corner."
puts $output "# That pin stands below as -reference_pin. Mean arrivals in ps:"
foreach line [lsort $arrivals] {
  puts $output $line
}
puts $output "# Tcl variables, loops and the source's own lookups are replaced by their"
puts $output "# values, and everything else is as in the source. Clocks are to be"
puts $output "# propagated."
puts $output ""
puts $output [join $body "\n"]
close $output
puts "resolve_sdc: [llength $recorded] commands from $source_sdc, [array size ::clock_arrival::chosen] reference pins, written to $::env(RIC_OUT)"
