# Aarau-RIC top level
kind = "block"
kit = "asap7"
# Planned size corrected to the top's synthesized count at TAPS = 12, the
# smallest accepted value (102,953 cells, specification, Sizes); the
# requirements' estimate of 17,000 did not hold for the RLS engine.
cells = 103000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# SRAM power for IR analysis
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0 }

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
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west, DFE samples
[[timing.port]]
name = "dfe_*"
modes = ["func"]
input_ns = [0.10, 1.30]

# east, fronthaul samples
[[timing.port]]
name = "fh_*"
modes = ["func"]
output_ns = [0.0, 1.63]

# south, aggressor AXI4-Stream
[[timing.port]]
name = "agg_*"
modes = ["func"]
input_ns = [0.0, 0.73]
output_ns = [0.0, 0.73]

# south, APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# north, sync strobe
[[timing.port]]
name = "sync_in"
modes = ["func"]
input_ns = [0.0, 0.29]

# taps in the accepted range
[[goal]]
figure = "bench_taps"
min = 12
max = 20

# four antenna updates within 4.7 N^2 clk_d2 cycles
[[goal]]
figure = "update_budget_ratio"
value = "bench_max_update_cycles / (4.7 * bench_taps * bench_taps)"
max = 1.0

# one cleaned sample per input sample
[[goal]]
figure = "bench_samples_lost"
max = 0

# received to cleaned, clk_d4 cycles
[[goal]]
figure = "bench_max_clean_latency"
max = 6

# outline that 52% utilization gives: core 291.870 x 277.020 um at RTL freeze,
# within 2%
[[goal]]
figure = "die_area_um2"
min = 79236
max = 82470
