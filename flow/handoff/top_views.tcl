# Timing and abstract views of the routed aarau_ric, one corner a session
# With several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, so each corner gets a session of its own.
set corner $::env(RIC_CORNER)
set library_key [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library $::env($library_key) {
  read_liberty $library
}

# SRAMs and the partition, at the same corner
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}
read_liberty $::env(RIC_PARTITION_VIEWS)/ric_antenna_$corner.lib

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# The SDC is read without its driving cells, which write_timing_model would
# otherwise count into every arc.
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc $::env(RIC_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name aarau_ric_$corner $::env(RIC_VIEWS)/aarau_ric_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RIC_VIEWS)/aarau_ric.lef
}
