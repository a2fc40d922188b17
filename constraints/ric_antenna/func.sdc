# ric_antenna, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
# The three clocks come from one divider at the top and share their origin, so
# every ratio crossing is timed as one clk_root cycle by default.
create_clock -name clk_root -period 813.802 -waveform {0 406.901} [get_ports clk_root]
create_clock -name clk_d2 -period 1627.604 -waveform {0 813.802} [get_ports clk_d2]
create_clock -name clk_d4 -period 3255.208 -waveform {0 1627.604} [get_ports clk_d4]

set_clock_uncertainty -setup 24.414 [get_clocks clk_root]
set_clock_uncertainty -setup 48.828 [get_clocks clk_d2]
set_clock_uncertainty -setup 97.656 [get_clocks clk_d4]
set_clock_uncertainty -hold 8 [get_clocks {clk_root clk_d2 clk_d4}]
# Hold across the ratios also takes the top's share of the crossing budget
# (specification, clock budget: 30 ps of the 80 ps between a divided clock
# and clk_root at a crossing flop), the offset that the top may leave
# between this partition's three clock pins, either way round. On run
# aarau_ric_r14 flat timing put clk_d4 at the crossing flops 19.6 ps (FF)
# and 30.5 ps (SS) later against clk_root than the partition alone, and
# hold from clk_root to clk_d4 inside the partitions failed by 15.1 ps at FF
# with 8 ps of uncertainty.
foreach {from to} {clk_root {clk_d2 clk_d4} {clk_d2 clk_d4} clk_root clk_d2 clk_d4 clk_d4 clk_d2} {
  set_clock_uncertainty -hold 38 -from [get_clocks $from] -to [get_clocks $to]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# The timing views are written without the driving cell, which would
# otherwise be counted into every arc of the model.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# port budgets
# Every port is registered next to its pin, so 60% of the period is left to
# the top and 40% to the partition.
set budget_in 0.6
set budget_out 0.6

# clk_root ports
set outside [at_mean_arrival clk_root]
set root_inputs [get_ports {rst_root_n scan_in[0]}]
set_input_delay {*}$outside -max [expr {$budget_in * 813.802}] $root_inputs
set_input_delay {*}$outside -min 0 $root_inputs

# scan_en is static in this mode and shifts on scan_clk. It keeps a short
# delay here only so that its fan-out tree and the shift paths behind it are
# timed and hold-repaired by the flow; 60% would ask for a 300 ps tree.
set_input_delay {*}$outside -max [expr {0.2 * 813.802}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max [expr {$budget_out * 813.802}] [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

# clk_d2 ports: reference, taps, snapshot, configuration
set outside [at_mean_arrival clk_d2]
set d2_inputs [get_ports {rst_d2_n ref_* tap_* snap_strobe snap_addr[*] cfg_* scan_in[1]}]
set d2_outputs [get_ports {snap_data[*] snap_done stat_tap_switch scan_out[1]}]
set_input_delay {*}$outside -max [expr {$budget_in * 1627.604}] $d2_inputs
set_input_delay {*}$outside -min 0 $d2_inputs
set_output_delay {*}$outside -max [expr {$budget_out * 1627.604}] $d2_outputs
set_output_delay {*}$outside -min 0 $d2_outputs

# clk_d4 ports: samples and status
set outside [at_mean_arrival clk_d4]
set d4_inputs [get_ports {rst_d4_n rx_* scan_in[2]}]
set d4_outputs [get_ports {tx_* stat_est_missing scan_out[2]}]
set_input_delay {*}$outside -max [expr {$budget_in * 3255.208}] $d4_inputs
set_input_delay {*}$outside -min 0 $d4_inputs
set_output_delay {*}$outside -max [expr {$budget_out * 3255.208}] $d4_outputs
set_output_delay {*}$outside -min 0 $d4_outputs
