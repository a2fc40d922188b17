# Setup and hold by clock on a placed or routed database, one corner
# Run through the flow's 'run' target with RIC_DB and RIC_CORNER set.
set corner $::env(RIC_CORNER)
set library_key [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library $::env($library_key) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(RIC_DB).odb
source $::env(LAYER_PARASITICS_FILE)
if {[string match 4_* $::env(RIC_DB)] || [string match 5_* $::env(RIC_DB)] || [string match 6_* $::env(RIC_DB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(RIC_SDC_FILE)
if {$::env(RIC_DB) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

foreach clock {clk_root clk_d2 clk_d4} {
  foreach side {max min} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts [format "ric_clock %s %s %s worst %.1f total %.1f failing %d of %d" $corner $clock $side $worst $total $failing [llength $paths]]
  }
}

# insertion, skew and crossings once the tree is built
if {[info exists ::clock_tree_built]} {
  source $::env(RIC_FLOW_DIR)/clock_tree.tcl
  ric_clock_report $corner
}

foreach clock {clk_root clk_d2 clk_d4} {
  puts "ric_paths $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
