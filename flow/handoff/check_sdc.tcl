# One level of the hand-off package read back in sta at every corner, for check_package.py
set corners $::env(RIC_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(RIC_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}

# Every warning from here to the exceptions is the package's.
puts "ric_check design"
read_verilog $::env(RIC_NETLIST)
link_design $::env(RIC_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(RIC_SPEF_$corner)
}
read_sdc $::env(RIC_SDC)
set_propagated_clock [all_clocks]

# unconstrained endpoints and other setup faults
puts "ric_check setup"
check_setup -verbose

# Each exception must cover some path. An exception's path options are kept
# and its own value and flags dropped. A false path is taken out first,
# because the timer drops its paths from every search, even an unconstrained
# one.
proc exception_paths {command args} {
  set options {}
  set sides {}
  set delay min_max
  while {[llength $args]} {
    set args [lassign $args word]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|to|through)$} {
        set args [lassign $args value]
        lappend options [regsub {^-(rise_|fall_)} $word -] $value
      }
      {^-setup$} {
        set delay max
        lappend sides -setup
      }
      {^-hold$} {
        set delay min
        lappend sides -hold
      }
      {^-comment$} {
        set args [lrange $args 1 end]
      }
    }
  }
  if {$command eq "set_false_path"} {
    unset_path_exceptions {*}$sides {*}$options
  }
  return [llength [find_timing_paths {*}$options -path_delay $delay -unconstrained -group_path_count 1 -endpoint_path_count 1]]
}

puts "ric_check exceptions"
set file [open $::env(RIC_SDC)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  if {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s(.*)$} $line -> command rest]} {
    set paths [eval exception_paths $command $rest]
    puts "ric_exception $number $command $paths"
  }
}
close $file
puts "ric_check done"
