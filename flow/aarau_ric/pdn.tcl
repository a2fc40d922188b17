# Supply grid: M7 straps over everything, M8 and M9 above

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M5 and M6 serve the channels and the band. They stop at the partitions,
# whose own M5 and M6 they would short, and at the keep-out's obstruction.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The flow's default via pitch between M6 and M7 breaks the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# bump layers
# The bumps sit on a 50 um grid a rail with VDD and VSS 25 um apart, so both
# rails get a strap every 12.5 um. These alone cross the keep-out.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Each brings VDD and VSS out as M6 straps, which the top's M7 straps meet.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ric_antenna
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, whose supply pins run along M4
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}
