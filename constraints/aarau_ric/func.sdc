# aarau_ric, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# mode
# scan_mode is static, and low makes every ric_clock_mux pass its functional
# clock. scan_en is low whenever the block runs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# clock mux lookup
# ric_clock_mux is plain logic, so synthesis names its cells freely. The mux
# of a divider is the one cell that the divider flop drives through buffers
# and inverters, since the flop drives nothing else. Scan inputs are skipped,
# because a chain may take the divider into a flop of its own.
proc divider_mux_output {flop_pattern} {
  set flop [get_cells $flop_pattern]
  if {[llength $flop] != 1} {
    error "expected one divider flop for $flop_pattern, found [llength $flop]"
  }
  set nets [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]]
  set found {}
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "SI"} {
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend found [get_full_name $cell]
      }
    }
    set nets $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "expected one clock mux after $flop_pattern, found [llength $found]: $found"
  }
  return [get_pins -of_objects [get_cells $found] -filter "direction == output"]
}

# clk_root
create_clock -name clk_root -period 813.802 -waveform {0 406.901} [get_ports clk_root]
set_clock_uncertainty -setup 24.414 [get_clocks clk_root]

# clk_d2 and clk_d4
# The dividers count on clk_root and their flops feed the clock muxes, so the
# divided clocks are defined at the mux outputs, where the trees start.
create_generated_clock -name clk_d2 -source [get_ports clk_root] -divide_by 2 \
  [divider_mux_output {*divider_d2$_DFF_P_}]
create_generated_clock -name clk_d4 -source [get_ports clk_root] -divide_by 4 \
  [divider_mux_output {*divider_d4$_DFF_P_}]
set_clock_uncertainty -setup 48.828 [get_clocks clk_d2]
set_clock_uncertainty -setup 97.656 [get_clocks clk_d4]

# pclk
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]

set_clock_uncertainty -hold 8 [get_clocks {clk_root clk_d2 clk_d4 pclk}]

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

# APB crossing
# pclk has no phase relation to clk_root. The APB request and acknowledge
# cross through ric_sync chains and the data they qualify is held while they
# do, so each direction is bounded to one clk_d2 period instead of being timed.
set datapath_clocks [get_clocks {clk_root clk_d2 clk_d4}]
set_max_delay 1627.604 -ignore_clock_latency -from [get_clocks pclk] -to $datapath_clocks
set_max_delay 1627.604 -ignore_clock_latency -from $datapath_clocks -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to $datapath_clocks
set_false_path -hold -from $datapath_clocks -to [get_clocks pclk]

# resets
# rst_n and presetn are asynchronous. Each enters the first stages of its
# ric_reset_sync chains and, through the gate behind each chain, clears the
# synchronized resets at once, so its paths run through every reset tree into
# the partitions. They get a bound of one clk_d2 period and no hold check. The
# release is timed from the chains' second stages. The bound keeps the
# assertion's arrival at the clk_d2 registers within one clk_d2 cycle, so the
# engine's SRAM request registers, which reset one stage ahead of the macros,
# never pass on a request from a half-reset engine. The input delays only
# clock the pins, so that the bound has a start point. They count from the
# clock edge itself and not from the registers' mean arrival, because the
# bound ignores clock latency and would otherwise lose the whole tree's
# insertion.
set_input_delay -clock clk_root -max 290 [get_ports rst_n]
set_input_delay -clock clk_root -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 290 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
set_max_delay 1627.604 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# sync strobe and phase outputs, north
set outside [at_mean_arrival clk_root]
set_input_delay {*}$outside -max 290 [get_ports sync_in]
set_input_delay {*}$outside -min 0 [get_ports sync_in]
# The specification sets no budget for the phase outputs, so they get the
# sync strobe's external delay.
set_output_delay {*}$outside -max 290 [get_ports {phase_d2 phase_d4}]
set_output_delay {*}$outside -min 0 [get_ports {phase_d2 phase_d4}]

# DFE samples, west
set outside [at_mean_arrival clk_d4]
set_input_delay {*}$outside -max 1300 [get_ports {dfe_valid dfe_data[*]}]
set_input_delay {*}$outside -min 100 [get_ports {dfe_valid dfe_data[*]}]

# fronthaul samples, east
set_output_delay {*}$outside -max 1630 [get_ports {fh_valid fh_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fh_valid fh_data[*]}]

# aggressor AXI4-Stream, south
set outside [at_mean_arrival clk_d2]
set_input_delay {*}$outside -max 730 [get_ports {agg_tvalid agg_tdata[*] agg_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {agg_tvalid agg_tdata[*] agg_tlast}]
set_output_delay {*}$outside -max 730 [get_ports agg_tready]
set_output_delay {*}$outside -min 0 [get_ports agg_tready]

# APB, south
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# scan chain ports, south
# The chains only shift in shift mode. Here each port is clocked by the clock
# of its own chain (top clk_root, clk_d2, clk_d4 and pclk, then clk_root,
# clk_d2 and clk_d4 for each partition) and gets the sync strobe's external
# delay. Half a clk_root period was too much for the top's clk_root chain,
# whose last flop sits in ric_clkgen at the north edge, 277 um from its pin.
set chain_clocks {clk_root clk_d2 clk_d4 pclk}
foreach antenna {0 1 2 3} {
  lappend chain_clocks clk_root clk_d2 clk_d4
}
# Every chain's budget counts from its clock's mean arrival, as every other
# port's does. Until run aarau_ric_r10 a partition's chains counted from that
# partition's own clock pin, from when the top's clk_root registers stayed on
# the root about 500 ps ahead of the partitions'; with every register of a
# domain balanced over both levels, that pin sat 0.21 to 0.25 ns ahead of the
# mean at SS.
set chain 0
foreach clock $chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 290 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 290 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  incr chain
}
