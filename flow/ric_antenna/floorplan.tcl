# Pin sides, before the flow's pin placement
# The layout is drawn as u_ant0 (R0, north-west of the quad). Its east edge
# faces the quad's centre and its south edge the middle channel, and the other
# three copies keep that by their orientation.
proc ::port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set height [expr {double([$die dy]) / $micron}]

# clock pins at the south end of the east edge, nearest the quad's centre
set clock_low [expr {0.08 * $height}]
set clock_high [expr {0.24 * $height}]
set_io_pin_constraint -pin_names [::port_names {clk_root clk_d2 clk_d4}] \
  -region right:$clock_low-$clock_high

# taps, snapshot, reference, configuration, resets and scan face the centre
set_io_pin_constraint -pin_names [::port_names {rst_* ref_* tap_* snap_* cfg_* stat_tap_switch scan_*}] \
  -region right:*

# samples face the middle channel
set_io_pin_constraint -pin_names [::port_names {rx_* tx_* stat_est_missing}] \
  -region bottom:*
