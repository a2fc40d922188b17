# Top level with four antenna partitions
# The bump file holds the supply feed points that scripts/bump_sources.py
# writes from the routed grid.
include = ["signoff/aarau_ric.limits.toml", "signoff/aarau_ric.bumps.toml"]
design = "designs/aarau_ric.json"
patience = 4

# The layout is the last ECO round's (make aarau_ric-eco, flow variant eco);
# -D variant=base judges the route's own.
[vars]
variant = "eco"

[files]
synth = "build/aarau_ric/results/asap7/aarau_ric/base/1_2_yosys.v"
odb = "build/aarau_ric/results/asap7/aarau_ric/$variant/6_final.odb"
gds = "build/aarau_ric/results/asap7/aarau_ric/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aarau_ric/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aarau_ric/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "ric_antenna"
lef = "build/ric_antenna/views/ric_antenna.lef"
gds = "build/ric_antenna/results/asap7/ric_antenna/eco/6_final.gds"
lib = { slow = "build/ric_antenna/views/ric_antenna_slow.lib", fast = "build/ric_antenna/views/ric_antenna_fast.lib", typical = "build/ric_antenna/views/ric_antenna_typical.lib" }

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan and global placement"

# unread inputs of the APB slave
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte address's bits 1:0 are ignored (interface table); an access starts at the first selected cycle not yet taken, from apb_psel and the slave's own taken flag, and ends with apb_pready, so the slave has no use for apb_penable"

# APB registers between pclk and the register side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.request"]
reason = "four-phase request and acknowledge of ric_apb_regs, each through a two-stage ric_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.d2_read_data"]
to = ["u_regs.apb_prdata"]
reason = "read data held on the register side while the acknowledge is high; pclk takes it only when the synchronized acknowledge ends the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_data", "u_regs.held_word", "u_regs.held_write"]
reason = "word, data and direction held on pclk while the request is high; the register side uses them only while the synchronized request is high and before its acknowledge"

# asynchronous pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_clkgen.u_reset_*.sync_stage1*"]
reason = "both resets are asynchronous at the pins, and their release reaches the logic only through the two-stage ric_reset_sync chains onto every clock in ric_clkgen"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
reason = "the pins clear each synchronized reset at once through the AND gate behind its chain's second stage, before any clock edge and whatever the chain holds. The gate can only lower the reset, only the chain raises it again, and the path is bounded to one clk_d2 period"

# drivers and loads at every port, and budgets for the ports that the
# specification's interface table leaves open: the phase outputs and the scan
# ports take the sync strobe's budget in func, and every port 6 ns in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
