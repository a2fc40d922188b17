# Antenna partition
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# clocks
[[timing.clock]]
name = "clk_root"
modes = ["func"]
period_ns = 0.813802
uncertainty_ns = [0.008, 0.024414]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 1.627604
uncertainty_ns = [0.008, 0.048828]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 3.255208
uncertainty_ns = [0.008, 0.097656]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline that 58% utilization gives: die 139.860 x 69.930 um, within 2%
[[goal]]
figure = "die_area_um2"
min = 9585
max = 9976
