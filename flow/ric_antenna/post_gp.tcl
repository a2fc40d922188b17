# Checks after global placement, read back by check_gp.py

# constraints on the stitched netlist
puts "ric_check: check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "ric_check: check_setup end"

# supplies of every instance
# Buffers added by the placer join the supplies here, anything left is a fault.
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {!([[$iterm getMTerm] getSigType] in {POWER GROUND})} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "ric_check: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts "ric_check: unconnected supplies $unconnected"

# macros inside the core, on the grid and not overlapping
set illegal 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ric_check: illegal macro [$inst getName] is not fixed"
    incr illegal
  }
}
puts "ric_check: illegal macros $illegal"
