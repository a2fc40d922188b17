# Clock insertion by segment, from each clock's port to its registers
# Sourced by flat_timing.tcl once the flat design is read, or run by openroad
# on a top database when clock_budget.py sets RIC_ODB.

proc ::budget_arrival {pin {edge rise}} {
  set value [get_property $pin arrival_max_$edge]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Location of a pin in um, or "-" without a placed database
proc ::budget_place {pin} {
  if {![info exists ::budget_micron]} {
    return "- -"
  }
  if {[$pin is_top_level_port]} {
    set box [[lindex [[sta::sta_to_db_port [$pin port]] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [format "%.2f %.2f" \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $::budget_micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::budget_micron}]]
}

# Driver of the net on a load pin, across hierarchy
proc ::budget_driver {load} {
  set driver ""
  set pins [$load connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "input"} {
        set driver $pin
      }
    } elseif {![$pin is_hierarchical] && [$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  return $driver
}

# The input that the clock takes through a cell: a register's clock pin, else
# the input on the clock network, else the latest input. The divided clocks
# leave their divider flops as data, so their mux is found by the last rule.
proc ::budget_input {output} {
  set cell [$output instance]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  foreach pin $inputs {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  set best ""
  set best_arrival -1e30
  foreach pin $inputs {
    if {[sta::is_clock $pin]} {
      return $pin
    }
    set arrival [::budget_arrival $pin]
    if {$arrival ne "" && $arrival > $best_arrival} {
      set best $pin
      set best_arrival $arrival
    }
  }
  return $best
}

# Stages from the source port to a register clock pin, each as
# {kind instance master input output}
proc ::budget_chain {leaf} {
  set cell [$leaf instance]
  set stages [list [list leaf [get_full_name $cell] [get_property $cell ref_name] $leaf ""]]
  set load $leaf
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [::budget_driver $load]
    if {$driver eq ""} {
      error "clock budget: no driver on the net of [get_full_name $load]"
    }
    if {[$driver is_top_level_port]} {
      return [linsert $stages 0 [list port [get_full_name $driver] - "" $driver]]
    }
    set input [::budget_input $driver]
    if {$input eq ""} {
      error "clock budget: no clocked input on [get_full_name [$driver instance]]"
    }
    set cell [$driver instance]
    set inputs [llength [get_pins -of_objects $cell -filter "direction == input"]]
    if {[get_property $input is_register_clock]} {
      set kind register
    } elseif {$inputs == 1} {
      set kind buffer
    } else {
      set kind gate
    }
    set stages [linsert $stages 0 [list $kind [get_full_name $cell] [get_property $cell ref_name] $input $driver]]
    set load $input
  }
  error "clock budget: no port within 200 stages of [get_full_name $leaf]"
}

# One line for each stage from the port to a leaf
# Edges are followed back from the leaf's rising edge, so that an inverting
# mux is timed from the edge that makes the clock rise.
proc ::budget_stages {clock group leaf} {
  set stages [::budget_chain $leaf]
  set edge rise
  set edges {}
  foreach stage [lreverse $stages] {
    lassign $stage kind name master input output
    set out_edge $edge
    if {$kind eq "register"} {
      set edge rise
    } elseif {$input ne "" && $output ne ""} {
      set senses [lsort -unique [lmap arc [get_timing_edges -from $input -to $output] {get_property $arc sense}]]
      if {$senses eq "negative_unate"} {
        set edge [dict get {rise fall fall rise} $edge]
      }
    }
    set edges [linsert $edges 0 [list $edge $out_edge]]
  }

  foreach stage $stages stage_edges $edges {
    lassign $stage kind name master input output
    lassign $stage_edges in_edge out_edge
    set in_arrival [expr {$input eq "" ? "-" : [::budget_arrival $input $in_edge]}]
    set out_arrival [expr {$output eq "" ? "-" : [::budget_arrival $output $out_edge]}]
    if {$in_arrival eq "" || $out_arrival eq ""} {
      error "clock budget: no $clock arrival at $name"
    }
    set in_place [expr {$input eq "" ? "- -" : [::budget_place $input]}]
    set out_place [expr {$output eq "" ? "- -" : [::budget_place $output]}]
    puts [format "ric stage %s %s %s %s %s %s %s %s %s %s %s %s %s" $clock $group $kind $name $master \
      [expr {$input eq "" ? "-" : [get_property $input lib_pin_name]}] $in_edge $in_arrival \
      [expr {$output eq "" ? "-" : [get_property $output lib_pin_name]}] $out_edge $out_arrival \
      $in_place $out_place]
  }
}

# The partitions are found by their cell, a macro on a top database and a
# hierarchical instance flat.
proc ::budget_partitions {} {
  set found {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "ric_antenna"} {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

proc clock_budget {} {
  set partitions [::budget_partitions]
  if {![llength $partitions]} {
    error "clock budget: no ric_antenna instance"
  }
  foreach clock {clk_root clk_d2 clk_d4} {
    if {[get_clocks -quiet $clock] eq ""} {
      error "clock budget: no clock $clock"
    }

    # leaves by partition and top
    # On a top database a partition is a macro whose clock pins all count as
    # registers of every clock, so only its pin of the clock's name is kept.
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_full_name [$pin instance]]
      set group top
      foreach partition $partitions {
        if {$cell eq $partition || [string first $partition/ $cell] == 0} {
          set group $partition
        }
      }
      if {$cell eq $group && [get_property $pin lib_pin_name] ne $clock} {
        continue
      }
      set arrival [::budget_arrival $pin]
      if {$arrival eq ""} {
        continue
      }
      dict lappend groups $group [list $arrival $pin]
    }

    foreach group [list {*}$partitions top] {
      if {![dict exists $groups $group]} {
        puts "ric leaves $clock $group 0 - - - -"
        continue
      }
      set leaves [lsort -real -index 0 [dict get $groups $group]]
      set times [lsearch -all -inline -index 0 -subindices $leaves *]
      set latest [lindex $leaves end 1]
      puts [format "ric leaves %s %s %d %.1f %.1f %.1f %s" $clock $group [llength $times] \
        [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
        [get_full_name $latest]]
      ::budget_stages $clock $group $latest
    }
  }

  # Leaves that a flat session found latest are traced here as well, so that
  # its stages can be placed.
  if {[info exists ::env(RIC_BUDGET_LEAVES)]} {
    foreach name $::env(RIC_BUDGET_LEAVES) {
      set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
      if {$pin ne ""} {
        ::budget_stages - extra $pin
      }
    }
  }
}

# top database alone
# The partitions are their Liberty views here. Without a SPEF the wires are
# estimated from placement, as the flow does before routing.
if {[info exists ::env(RIC_ODB)]} {
  foreach library $::env(RIC_LIBERTY) {
    read_liberty $library
  }
  read_db $::env(RIC_ODB)
  set ::budget_micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {[get_ports -quiet clk_root] eq ""} {
    error "clock budget: $::env(RIC_ODB) has no port clk_root"
  }

  set ::clock_tree_built 1
  read_sdc $::env(RIC_SDC)
  set_propagated_clock [all_clocks]

  if {$::env(RIC_SPEF) ne ""} {
    read_spef $::env(RIC_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set ::budget_unannotated [sta::redirect_string_end]
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set ::budget_unannotated ""
  }

  clock_budget
  foreach line [split $::budget_unannotated "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      puts "ric unannotated $name"
    }
  }
  puts "ric done"
}
