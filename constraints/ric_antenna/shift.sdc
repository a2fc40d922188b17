# ric_antenna, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
# In shift the top's clock muxes put scan_clk on all three clock pins.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {clk_root clk_d2 clk_d4}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# scan ports
set outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 6000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# Their registers shift with everything else, so the neighbours' registers
# launch and capture on scan_clk as well.
set other_inputs [get_ports {rst_* ref_* tap_* snap_strobe snap_addr[*] cfg_* rx_*}]
set other_outputs [get_ports {snap_data[*] snap_done stat_* tx_*}]
set_input_delay {*}$outside -max 6000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 6000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
