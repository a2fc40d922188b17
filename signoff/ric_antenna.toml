# Antenna partition, hardened once and placed four times
include = "signoff/ric_antenna.limits.toml"
design = "designs/ric_antenna.json"

# The three clocks come from one divider in the top's clock generator and keep
# a fixed phase (specification, Clocks), so their crossings are timed paths.
related_clocks = [["clk_root", "clk_d2"], ["clk_root", "clk_d4"], ["clk_d2", "clk_d4"]]

# The layout is the slew repair's (flow variant eco) on the routed database.
[files]
synth = "build/ric_antenna/results/asap7/ric_antenna/base/1_2_yosys.v"
odb = "build/ric_antenna/results/asap7/ric_antenna/eco/6_final.odb"
gds = "build/ric_antenna/results/asap7/ric_antenna/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ric_antenna/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ric_antenna/shift.sdc"]

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan and global placement"

# the top's memories, in the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# port budgets against the top
# Every port is registered at its pin, so the top takes 60% of the period of
# the port's clock. scan_en is static in func and gets 20% of a clk_root
# cycle, which leaves its fan-out tree the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.16276]
output_ns = [0.0, 0.48828]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_root_n"
modes = ["func"]
input_ns = [0.0, 0.48828]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.97656]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.97656]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.97656]

[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 0.97656]
output_ns = [0.0, 0.97656]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 1.95312]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 1.95312]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
