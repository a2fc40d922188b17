# aarau_ric, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# mode
# scan_mode high makes every ric_clock_mux pass scan_clk, so the dividers are
# bypassed and one clock shifts all domains of both levels.
set_case_analysis 1 [get_ports scan_mode]

# scan_clk
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM models are typical only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# resets
# Asynchronous pins into the first stages of ric_reset_sync chains and,
# through the gates behind them, into every reset tree, bounded and not
# checked for hold. The input delay clocks them with the 6 ns port budget of
# this mode, from the clock edge itself because the bound ignores clock
# latency, so the bound is one whole scan_clk period.
set_input_delay -clock scan_clk -max 6000 [get_ports {rst_n presetn}]
set_input_delay -clock scan_clk -min 0 [get_ports {rst_n presetn}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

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
set other_inputs [get_ports {sync_in dfe_* agg_tvalid agg_tdata[*] agg_tlast apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set other_outputs [get_ports {phase_d2 phase_d4 fh_* agg_tready apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 6000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 6000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
