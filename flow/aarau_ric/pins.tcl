# Pin sides
# The partitions reach the core's edges, and over them the top routes only on
# M7, so every pin group sits where a channel meets its edge.
proc ::port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $micron}]
set pin_channel $::env(RIC_PIN_CHANNEL)

# channel edges from the placed partitions
set south_west [[$block findInst u_ant2] getBBox]
set north_west [[$block findInst u_ant0] getBBox]
set south_east [[$block findInst u_ant3] getBBox]
set channel_low [expr {double([$south_west yMax]) / $micron}]
set channel_high [expr {double([$north_west yMin]) / $micron}]
set central_low [expr {double([$south_west xMax]) / $micron}]
set central_high [expr {double([$south_east xMin]) / $micron}]

# Each group's region ends this far (um) short of the partitions' edges and
# the keep-out, whose obstructions (the partitions' M2 to M6, the M7 guard
# along the central channel's edges, the keep-out's M1 to M7) begin there.
# In runs aarau_ric_r16 and r17 the south pin apb_paddr[11] (M7, x 151.744
# to 151.776 um) stood 0.036 um from the M7 guard over u_ant3's west edge,
# and the router left an M7 spacing marker between the two through every
# pass and every ECO round.
set pin_margin 0.2

# clocks, resets, sync strobe and phase outputs, north
# ric_clkgen sits in the pin channel just west of the keep-out.
set clock_high [expr {$core_right - $::env(RIC_KEEPOUT)}]
set clock_low [expr {$clock_high - $pin_channel}]
set_io_pin_constraint -pin_names [::port_names {clk_root pclk scan_clk rst_n presetn sync_in phase_d2 phase_d4}] \
  -region top:$clock_low-[expr {$clock_high - $pin_margin}]

# DFE samples, west end of the middle channel
set_io_pin_constraint -pin_names [::port_names {dfe_*}] -region left:[expr {$channel_low + $pin_margin}]-[expr {$channel_high - $pin_margin}]

# fronthaul samples, east end of the middle channel
set_io_pin_constraint -pin_names [::port_names {fh_*}] -region right:[expr {$channel_low + $pin_margin}]-[expr {$channel_high - $pin_margin}]

# AXI4-Stream, APB and scan, foot of the central channel
set_io_pin_constraint -pin_names [::port_names {agg_* apb_* scan_mode scan_en scan_in* scan_out*}] \
  -region bottom:[expr {$central_low + $pin_margin}]-[expr {$central_high - $pin_margin}]
