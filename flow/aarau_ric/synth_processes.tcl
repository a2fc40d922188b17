# Processes without ROM inference
# The reciprocal's seed table would become a ROM that takes the mant
# register into its read port, which leaves those registers unprovable
# against the RTL. As plain logic the table keeps every register.
yosys proc -norom
