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
whole sign-off run (SIGNOFF PASS, 27 checks, run ric_antenna_eco_07 on the
routed database after its slew repair). The top `aarau_ric` is placed on a
floorplan whose central channel has no rows above its foot, and has a first
route to GDS (run aarau_ric_r3) that was stopped after two detailed passes
at 4,431 violations, so it is not clean. Its timing read by the sign-off
command misses setup by 245.9 ps and hold by up to 327.4 ps. The top is three times
its planned cell count, and its clock insertion and skew miss their limits.
The top's whole sign-off run, flat timing across the levels and the hand-off
have not run yet.

**RTL freeze** is declared at commit `0950ce1`, the last commit that changed
`rtl/`. A later RTL change needs a reason from a report, a review or a
failing test, and its commit and run record give that reason. Coverage of
lines and branches (the command's coverage check, 90%) runs in CI at both
levels from this freeze on.

The die area that the 52% target gives with this RTL is a core of
291.870 × 277.020 µm (80,852 µm², aspect 1.054), on which the placed top
measures 51.9% (run aarau_ric_r2, floorplan check). The specification's Sizes
section derives it.

The top's figures of run aarau_ric_r3 come from the flow at commit `b67b115`
(its finish settings and the foot's edge row changed after it).
Partition figures come from RTL `0950ce1` (the partition's RTL is unchanged
since `4a5e621`) in run ric_antenna_eco_07, the top's from RTL `0950ce1` in
the run that each row names, and bench figures from `0950ce1`.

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
| top cells at synthesis | 34,000 planned, 51,000 at most | 102,953 (open) | aarau_ric_eng2 |
| top utilization, core aspect | 52%, 1.2 | 51.8%, 1.054 | aarau_ric_r3, floorplan check |
| top after the clock trees, setup at SS / hold at FF | 0 | -6.0 / +10.0 ps | aarau_ric_r3, placement parasitics |
| insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 632.1 / 720.2 / 676.2 ps (open) | aarau_ric_r3 after the tree, estimate |
| skew across levels at SS, clk_root / clk_d2 / clk_d4 | 100 ps | 563.8 / 108.4 / 78.8 ps (open) | aarau_ric_r3 after the tree, estimate |
| divided clock against clk_root at crossing flops | 80 ps | 557.3 ps (open) | aarau_ric_r3 after the tree, estimate |
| top scan shift | every chain | 16 of 16 chains pass | scan_sim.sh on aarau_ric_r3 after the tree |
| top global route overflow | 0 | 12,232 (CUGR, open) | aarau_ric_r3 |
| top detailed route, after two passes | 0 violations | 4,431 (stopped, open) | aarau_ric_r3 |
| top routed setup at SS, func | 0 | -245.9 ps, 151 endpoints (open) | aarau_ric_r3, signoff timing only |
| top routed hold at SS / FF, func | 0 | -155.1 / -208.0 ps (open) | aarau_ric_r3, signoff timing only |
| top routed hold at FF, shift | 0 | -327.4 ps (open) | aarau_ric_r3, signoff timing only |
| top slew over limit at SS | 0 pins | 1,262 (open) | aarau_ric_r3, signoff timing only |
| top DRC, flat timing, IR drop | see the specification | not run | . |

Placed and clock-tree figures of the top use placement parasitics and the
routed partition's views, so they are estimates. The SRAM views are typical
only, so every figure that rests on SRAM timing is an estimate too.

## Open

- **Top routing.** In run aarau_ric_r2 the placer had filled the central
  channel with about 4,000 engine cells, which left too few vertical tracks
  for the partitions' bus nets. The channel now has no rows above its foot,
  and the cross and the band's edge above the channel keep half of theirs
  (`runs/aarau_ric/route_02.rst`). That took the placed design's CUGR
  overflow from 8,874 to 5,145 (12,232 after the tree). The detailed
  router's first pass ended at 40,384 violations (42,508 in r2) and its
  second at 4,431, mostly end-of-line keep-outs on M2, where the route was
  stopped to reach GDS within the session. A pass takes 40 to 75 minutes on
  8 threads, and the full route has not run. The routed timing of that
  stopped route, with opens still in it, misses setup and hold, and the scan
  enable's branch buffers drive 1.42 ns slews. The foot's lowest row had
  its VSS rail on the die's edge without a via (43 cells); the floorplan now
  removes it, which r3 does not yet have.
- **Top size.** The RLS engine synthesizes to about 93,400 cells, each lane
  with two complex multipliers of three 33x18 Booth products. The top
  (102,953 cells) fails the size check (at most 51,000), and the engine's
  area is also what crowds the channels. Reaching the plan needs a narrower
  operand in the rank-one update, which changes the reference model's
  arithmetic. The item stands in `signoff/pending`.
- **Clock insertion and skew.** After the tree the partitions' clk_root
  registers arrive at 631 ps at SS (595 allowed), behind a 285 µm trunk and
  their own 263 ps. The top's own clk_d2 tree spreads from 617 to 765 ps.
  `ric_clkgen`'s clk_root registers stay on the root to keep the divider
  loop and the sync strobe within a cycle, so clk_root skew and the crossing
  offset there are about 530 ps.
- The flat timing, clock and crossing reports across levels, the top's whole
  sign-off run and `make handoff` wait for the routed top
  (`signoff/pending`).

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
| `make aarau_ric-eco` | ECO rounds on the routed top (slew and setup at SS, hold at FF in func and shift) to GDS |
| `make scan-sim-aarau_ric` | scan shift simulation through every chain of the top |
| `make early` | early sign-off of both levels |
| `make own-checks` | the project's own checks on what is built |
| `make signoff` | every level to GDS, the sign-off command, the own checks and the hand-off |
| `make handoff` | GDS, netlists, constraints, views, SPEF and crossing report for integration |

`build/` holds every result. The documents are in `doc/` (specification,
interface, integration notes and the design review table), and the records
of the runs in `runs/`.
