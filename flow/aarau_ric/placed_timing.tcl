# Setup at SS on the placed top, ideal clocks, one corner in the session
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(RIC_STAGE)] ? $::env(RIC_STAGE) : "3_place"}].odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(RIC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 1 -format end
foreach clock {clk_root clk_d2 clk_d4 pclk} {
  puts "\n== $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 8 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
}
report_tns -digits 1
report_wns -digits 1
check_setup -verbose -unconstrained_endpoints
