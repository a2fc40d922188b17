# Netlist of a routed level with its physical-only cells and supply nets
read_db $::env(RIC_ODB)
write_verilog -include_pwr_gnd $::env(RIC_NETLIST)
