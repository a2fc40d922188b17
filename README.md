# Aarau-RIC

Aarau-RIC is a remote-interference canceller for a four-antenna TDD radio in
ASAP7 at 1228.8 MHz. It rebuilds a distant base station's downlink from the
aggressor symbols it receives over AXI4-Stream, aligns it per antenna with a
cubic Farrow interpolator, filters it with `TAPS` complex taps and subtracts
the estimate from the four uplink streams. A shared RLS engine updates every
antenna's taps from error snapshots. The design has two hardened levels: the
antenna partition `ric_antenna`, placed four times, and the top `aarau_ric`
with the symbol buffer (eight 256x128 SRAMs), the waveform generator, the APB
registers and the RLS engine (four 256x64 SRAMs).

![ric_antenna after routing](runs/ric_antenna/route_06.png)

*`ric_antenna` routed (run ric_antenna_route_06, whose placement and route the slew repair of run ric_antenna_eco_07 kept), cells coloured by unit.*

## Status

The design is **not signed off**. The partition `ric_antenna` passes its
whole sign-off run (SIGNOFF PASS, 27 checks, run ric_antenna_signoff4,
which reproduced run ric_antenna_eco_07 to the figure).

The top has a new clock structure (one clk_root trunk to the quad's centre,
the dividers and their muxes there, every `ric_clkgen` register except the
two divider flops on the balanced tree) and routing fixes at the channel
cross, and was rebuilt with them in run aarau_ric_r7 (commit `ee2a792`,
record `runs/aarau_ric/route_04.rst`). Its detailed route ended with one
violation (M4 spacing) after pass 7, against 65 in r6. At the tree stage
(estimates) the partitions' registers sit at 544.5 / 568.2 / 568.4 ps for
clk_root / clk_d2 / clk_d4 (r6: 639.2 / 642.2 / 640.8) and setup at SS is
-55.8 ps (r6: -132.9). r7's final report stops on supply patches that the
strap trim left behind (PSM-0069, dangling M3 shapes of VDD):
`supply_patches.tcl` removed 189 shapes without a via from its
`6_1_fill.odb`, but the report still stops on stacks whose patches touch
each other's vias (at x = 108.4 µm), so r7 has no final report or GDS yet. No sign-off run, own check or ECO has run
on r7 yet, so every routed figure of the top below is still that of the
previous structure: run aarau_ric_r6 with the ECO rounds of run
aarau_ric_eco1 and its whole sign-off run aarau_ric_signoff2, which stays
open on setup (-64.8 ps at SS), hold (-241.0 ps at FF), 510 slew pins, five
LVS shorts, 79 router violations, clock port skew and the rtl proof. Every
miss stands in `signoff/pending` with its figure.

**RTL freeze** was declared at commit `0950ce1`. Commit `507a0b4` changed
`rtl/ric_clkgen.sv` after it, for the flat clock report of run
aarau_ric_eco1 (divided clocks 549.8 and 833.0 ps off clk_root at crossing
flops, against 80): the divider flops copy a counter on the balanced tree,
cycle for cycle the same, with bench, coverage and mutants passing
(30 of 30, 19 of 20). A later RTL change needs a reason from a report, a review or a
failing test, and its commit and run record give that reason. Coverage of
lines and branches (the command's coverage check, 90%) runs in CI at both
levels from this freeze on.

The die area that the 52% target gives with this RTL is a core of
291.870 × 277.020 µm (80,852 µm², aspect 1.054), on which the placed top
measures 51.9% (run aarau_ric_r2, floorplan check). The specification's Sizes
section derives it.

Top figures come from run aarau_ric_r6 of RTL `0950ce1`, repaired by the
ECO rounds of run aarau_ric_eco1, and from its whole sign-off run
aarau_ric_signoff2. r6 was placed and given its trees by the flow of commit
`d6574fe` (whose shift hold repair still took in the functional ports),
routed with the pass limit of `d99394f`, and its GDS merged with the
partition's as in `82427b4`. The ECO rounds ran with the scripts of commit
`b9c5b61`: the clock round with `AR_ECO_ROUTE_PASSES=7`, then the design
round from it (`AR_ECO_FROM=eco_clock`), and the last steps from the
design round (`AR_ECO_FROM=eco_design AR_ECO_ROUNDS=`). Figures marked r6
come from the route before the ECO (whole run aarau_ric_signoff1).
Partition figures come from RTL `0950ce1` (unchanged for the partition
since `4a5e621`) in run ric_antenna_eco_07, which run ric_antenna_signoff4
reproduced, and bench figures from `0950ce1`.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672 | bench, workload |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| coverage, lines and branches | 90% | passes at both levels | signoff coverage, ric_antenna_eco_07 and top |
| mutants caught, top (all, control) | 85%, 70% | 30 of 30, 19 of 20 | signoff mutants, top |
| mutants caught, partition (all, control) | 85%, 70% | 27 of 30, 16 of 20 | signoff mutants, partition |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks | ric_antenna_eco_07 |
| partition cells at synthesis | 48,000 planned, 72,000 at most | 40,372 | ric_antenna_eco_07 |
| partition utilization, routed | 58% | 60.5% | ric_antenna_route_06, own script |
| partition setup WNS at SS | 0 | +24.1 ps | signoff slack, ric_antenna_eco_07 |
| partition hold WNS at FF | 0 | +4.5 ps | signoff slack, ric_antenna_eco_07 |
| partition worst slew at FF | 320 ps | 242.8 ps | ric_antenna_eco_07 |
| partition insertion from pin at SS, clk_root / clk_d2 / clk_d4 | 220 ps share | 263.1 / 256.9 / 266.9 ps (over the share) | ric_antenna_eco_07 |
| partition skew at SS | 50 ps share of 100 | 20.7 / 24.7 / 9.9 ps | ric_antenna_eco_07 |
| partition DRC, IR drop, power | 0, 1% | 0, 0.64%, 10.9 mW | signoff, ric_antenna_eco_07 |
| partition SLVT share | 28% | 16.2% | ric_antenna_route_06, own script |
| partition scan shift | every chain | 3 of 3 chains pass | scan-sim on ric_antenna_eco_07 |
| top cells at synthesis | 103,000 at most | 93,672 without buffers and ties (passes the corrected limit) | aarau_ric_signoff2 |
| top utilization, core aspect | 52%, 1.2 | 51.8% placed, 54.2% after the ECO; 1.054 | aarau_ric_r6 floorplan check, own script on aarau_ric_eco1 |
| top after the clock trees, setup at SS / hold at FF | 0 | -132.9 / +10.0 ps (open, estimates) | aarau_ric_r6, early views, placement parasitics |
| insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 641.1 / 711.0 / 732.4 ps (open) | aarau_ric_r6 after the tree, estimate |
| skew across levels at SS, clk_root / clk_d2 / clk_d4 | 100 ps | 574.3 / 101.7 / 110.9 ps (open) | aarau_ric_r6 after the tree, estimate |
| divided clock against clk_root at crossing flops | 80 ps | 587.2 ps (open) | aarau_ric_r6 after the tree, estimate |
| top scan shift | every chain | 16 of 16 chains, 30,463 flops | scan_sim.sh on aarau_ric_eco1 |
| top global route overflow | 0 | 13,043 (CUGR, open) | aarau_ric_r6 |
| top detailed route | 0 violations | 79, nearly all at the partitions' edges by the channel cross (open; r6 65) | aarau_ric_signoff2 |
| top routed setup at SS, func | 0 | -64.8 ps, 12 endpoints (open; r6 -340.8 ps) | aarau_ric_signoff2 |
| top routed hold at SS / TT / FF, func | 0 | -195.6 / -216.6 / -241.0 ps (open; r6 -131.0 / -184.5 / -218.8) | aarau_ric_signoff2 |
| top routed hold at FF, shift | 0 | -241.0 ps (open; r6 -218.8) | aarau_ric_signoff2 |
| top slew and capacitance over limit at SS | 0 pins | 510 and 0 (open; r6 1,309 and 9) | aarau_ric_signoff2 |
| top LVS | clean | 5 shorts at the partitions' edges by the channel cross (open) | aarau_ric_signoff2 |
| top DRC | 0 | 2 M5 bends at u_ant0's corner (open; 168 of 840 windows) | aarau_ric_signoff2 |
| top power, estimate | . | 129.5 mW | aarau_ric_signoff2 |
| top IR drop, fed at the bumps | 2% | 1.85% on VSS, 1.11% on VDD | aarau_ric_signoff2 |
| top SLVT share | 28% | 11.3% (whole chip 14.4%) | own script on aarau_ric_eco1 |
| flat timing, func, setup at SS / hold at FF | 0 | -344.9 / -245.6 ps (open) | own script on aarau_ric_eco1 |
| flat timing, shift, hold at FF / SS | 0 | -245.6 / -205.5 ps (open) | own script on aarau_ric_eco1 |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 674.9 / 883.0 / 1,001.7 ps (open) | own script on aarau_ric_eco1 |
| flat skew across the partitions at SS | 100 ps | 21.1 / 25.0 / 11.0 ps | own script on aarau_ric_eco1 |

Placed and clock-tree figures of the top use placement parasitics and the
routed partition's views, so they are estimates. The SRAM views are typical
only, so every figure that rests on SRAM timing is an estimate too.

## Open

Each item stands in `signoff/pending` with its figure; the records are
`runs/aarau_ric/route_03.rst` (route) and `eco_01.rst` (ECO rounds).

- **Top route.** The route's last violations sit at the partitions' edges
  by the channel cross (x = 135 to 154 µm), where top nets run into a
  partition's M6 obstruction and over the top's straps beside it. After the
  ECO there are 79, which also give the five LVS shorts and the two DRC
  markers. More router passes did not mend them, so they need a new
  placement that keeps the router out of the partitions' M6 there. The west
  and east pins that sat on the M6 straps in r6 (the earlier LVS short) are
  now on M4, and `pins_off_straps.tcl` keeps new placements off the straps.
- **Top timing.** The ECO's design round took setup at SS from -340.8 to
  -64.8 ps and the slew pins from 1,309 to 510. Its clock round gave the
  middle channel's and the foot's clk_d2 leaves buffers of their own, which
  took the snapshot paths off the worst hold list, but its split of a clk_d4
  net was routed 273 ps long at FF, so the fronthaul sample registers now
  miss hold by 241.0 ps at FF and set the clk_d4 port skew. The hold round's
  route began at 102,359 violations and was stopped, and the shift round has
  not run. Hold needs that clk_d4 buffer undone and a hold round that routes
  cleanly.
- **Top size.** The RLS engine synthesizes to about 93,400 cells, each lane
  with two complex multipliers of three 33x18 Booth products. The top fails
  the size check (93,672 cells without buffers and ties, at most 51,000),
  and the engine's area is also what crowds the channels. Reaching the plan
  needs a narrower operand in the rank-one update, which changes the
  reference model's arithmetic.
- **Clock insertion and skew.** After r6's tree the partitions' clk_root
  registers arrive at 641 ps at SS (595 allowed), behind a 285 µm trunk and
  their own 241 to 263 ps. `ric_clkgen`'s clk_root registers stay on the
  root to keep the divider loop and the sync strobe within a cycle, so
  clk_root skew and the crossing offset there are about 575 ps.
- **Sign-off items of the whole run** also open: the rtl check (Yosys
  turns the reciprocal's seed table into a ROM and moves a register into
  it, so 255 engine registers find no proof), clock port skew and clock
  slew, and the func budgets of the partitions' scan ports.
- **Own checks.** Flat timing now runs in func mode as well (sta crashed
  on the partitions' clock pins as reference pins of port delays, which the
  flat session now refers to the first buffer behind each pin). On
  aarau_ric_eco1 it misses as the top does, and shows hold inside the
  partitions 116 to 220 ps worse than the partition alone, because the
  top's clocks reach the partitions' pins apart. The clock report misses
  insertion (674.9 / 883.0 / 1,001.7 ps at SS) and the divided clocks'
  offset against clk_root (549.8 and 833.0 ps); skew across the partitions
  passes. Utilization and SLVT share pass, and the scan shift simulation
  passes 16 of 16 chains on the ECO netlist. `make handoff` ran on the ECO
  database (GDS with the partition drawn, netlists, SPEF, constraints,
  views and the flat crossing report).

## Use

The tools this project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in slang front end), Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, what continuous integration runs |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | lock, design, bench, coverage and mutants sign-off at both levels |
| `make reset-sim` | four-state reset simulation of the whole RTL (Icarus) |
| `make scan-sim` | scan shift simulation through every chain of the partition |
| `make ric_antenna-route` | the partition through clock tree and routing to GDS |
| `make ric_antenna-eco` | the slew repair on the routed partition (flow variant `eco`) |
| `make ric_antenna-views` | LEF and Liberty (one session a corner) of the repaired partition |
| `make ric_antenna-views-cts` | early views from the partition's clock-tree database, on which the top is placed |
| `make aarau_ric-place` | the top through detailed placement on the partition's views |
| `make aarau_ric-check` | floorplan checks of the placed top |
| `make aarau_ric-place-congestion` | CUGR global route of the placed top, read for congestion only |
| `make aarau_ric-cts` | the top's clock trunks, trees and repair after them |
| `make aarau_ric-route` | the final partition abstract, then the top's route to GDS (the router stops after pass 7; `AR_ROUTE_LAST_PASS=N` sets another pass and skips the antenna repair) |
| `make aarau_ric-eco` | ECO rounds on the routed top (pins off the straps and long clock branches split, slew and setup at SS, hold at FF in func and shift) to GDS, read again with the final partition LEF |
| `make aarau_ric-bumps` | the bumps' supply feed points for the IR check (`signoff/aarau_ric.bumps.toml`) |
| `make aarau_ric-names` | a copy of an older routed top with the scan port buffers renamed, for the power and IR runs |
| `make scan-sim-aarau_ric` | scan shift simulation through every chain of the top |
| `make early` | early sign-off of both levels |
| `make own-checks` | the project's own checks on what is built |
| `make signoff` | every level to GDS, the sign-off command, the own checks and the hand-off |
| `make handoff` | GDS, netlists, constraints, views, SPEF and crossing report for integration |

`build/` holds every result. The documents are in `doc/` (specification,
interface, integration notes and the design review table), and the records
of the runs in `runs/`.
