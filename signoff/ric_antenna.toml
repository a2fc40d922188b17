# Antenna partition, hardened once and placed four times
include = "signoff/ric_antenna.limits.toml"
design = "designs/ric_antenna.json"

[files]
synth = "build/ric_antenna/results/asap7/ric_antenna/base/1_2_yosys.v"
odb = "build/ric_antenna/results/asap7/ric_antenna/base/6_final.odb"
gds = "build/ric_antenna/results/asap7/ric_antenna/base/6_final.gds"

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
