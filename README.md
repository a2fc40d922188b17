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
whole sign-off run (SIGNOFF PASS, 27 checks); it was rebuilt from its
synthesis on a new build folder and reproduced run ric_antenna_eco_07 to the
figure (run ric_antenna_signoff4). The top `aarau_ric` was rebuilt too (run
aarau_ric_r6): placed and given its trees on the partition's clock-tree
views, routed on its final abstract with 65 detailed-route violations left,
and taken to GDS with the partition's own GDS merged in. Its first whole
sign-off run in both modes (aarau_ric_signoff1, below) ends SIGNOFF FAIL
with 14 checks passed: setup misses by 340.8 ps and hold by up to 218.8 ps,
1,309 pins break the slew limit, the router's last shorts join VDD, VSS and
two west pins, and the top is still 1.8 times its largest allowed cell
count. Every miss stands in `signoff/pending` with its figure. The top's ECO
rounds (`make aarau_ric-eco`) have not finished a run, and flat timing in
func mode stops with a crash of sta. `make handoff` ran on r6.

**RTL freeze** is declared at commit `0950ce1`, the last commit that changed
`rtl/`. A later RTL change needs a reason from a report, a review or a
failing test, and its commit and run record give that reason. Coverage of
lines and branches (the command's coverage check, 90%) runs in CI at both
levels from this freeze on.

The die area that the 52% target gives with this RTL is a core of
291.870 × 277.020 µm (80,852 µm², aspect 1.054), on which the placed top
measures 51.9% (run aarau_ric_r2, floorplan check). The specification's Sizes
section derives it.

Top figures come from run aarau_ric_r6 of RTL `0950ce1` and its whole
sign-off run aarau_ric_signoff1. r6 was placed and given its trees by the
flow of commit `d6574fe` (whose shift hold repair still took in the
functional ports), routed with the pass limit of `d99394f`, and its GDS
merged with the partition's as in `82427b4`. Partition
figures come from RTL `0950ce1` (unchanged for the partition since
`4a5e621`) in run ric_antenna_eco_07, which run ric_antenna_signoff4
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
| top cells at synthesis | 34,000 planned, 51,000 at most | 93,672 without buffers and ties (open) | aarau_ric_signoff1 |
| top utilization, core aspect | 52%, 1.2 | 51.8% placed, 54.1% routed; 1.054 | aarau_ric_r6, floorplan check and own script |
| top after the clock trees, setup at SS / hold at FF | 0 | -132.9 / +10.0 ps (open, estimates) | aarau_ric_r6, early views, placement parasitics |
| insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 641.1 / 711.0 / 732.4 ps (open) | aarau_ric_r6 after the tree, estimate |
| skew across levels at SS, clk_root / clk_d2 / clk_d4 | 100 ps | 574.3 / 101.7 / 110.9 ps (open) | aarau_ric_r6 after the tree, estimate |
| divided clock against clk_root at crossing flops | 80 ps | 587.2 ps (open) | aarau_ric_r6 after the tree, estimate |
| top scan shift | every chain | 16 of 16 chains, 30,463 flops | scan_sim.sh on aarau_ric_r6, routed |
| top global route overflow | 0 | 13,043 (CUGR, open) | aarau_ric_r6 |
| top detailed route | 0 violations | 65 after pass 7 (open) | aarau_ric_r6 |
| top routed setup at SS, func | 0 | -340.8 ps, 108 endpoints (open) | aarau_ric_signoff1 |
| top routed hold at SS / TT / FF, func | 0 | -131.0 / -184.5 / -218.8 ps (open) | aarau_ric_signoff1 |
| top routed hold at FF, shift | 0 | -218.8 ps (open) | aarau_ric_signoff1 |
| top slew and capacitance over limit at SS | 0 pins | 1,309 and 9 (open) | aarau_ric_signoff1 |
| top LVS | clean | one short of VDD, VSS and two west pins (open) | aarau_ric_signoff1 |
| top DRC | 0 | 4, M6 bends at the west and east pins (open; 168 of 840 windows) | aarau_ric_signoff1 |
| top power, estimate | . | 130.2 mW | aarau_ric_names (r6 renamed) |
| top IR drop | 2% | 7.2% (open) | aarau_ric_names (r6 renamed) |
| top SLVT share | 28% | 11.2% (whole chip 14.3%) | own script on aarau_ric_r6 |
| flat timing, shift, hold at FF / SS | 0 | -224.5 / -196.0 ps (open); func not run (sta crash) | own script on aarau_ric_r6 |

Placed and clock-tree figures of the top use placement parasitics and the
routed partition's views, so they are estimates. The SRAM views are typical
only, so every figure that rests on SRAM timing is an estimate too.

## Open

Each item stands in `signoff/pending` with its figure; the records are
`runs/aarau_ric/route_02.rst` and `route_03.rst`.

- **Top route.** r6's detailed route converges (42,163 violations after the
  first pass, 65 after the eighth) but leaves shorts on M6 that more passes
  do not mend: at the east edges of the western partitions, where top nets
  reach into the partition's obstruction, and at the west and east die
  edges, where the pin placer put dfe_data and fh_data pins on M6 over the
  M6 straps. One of those is the LVS short of VDD, VSS and two west pins.
  Both need a new placement (pins kept off the straps, the router kept out
  of the partitions' M6).
- **Top timing.** Routed, setup misses by 340.8 ps in the engine's lane
  products (placement estimated +69.9 ps), hold by up to 218.8 ps at the
  partitions' snapshot outputs into the engine, and 1,309 pins break the
  slew limit behind placement buffers with long routed wires. The ECO
  rounds on the routed database (`make aarau_ric-eco`) are written. Their
  hold round on r6 repaired FF hold from -218.8 to -116.0 ps on the routed
  parasitics (2,287 new or resized cells, RSZ-0064 at u_engine.tap_addr),
  and was stopped in its detailed route for time, so no ECO database
  has been judged.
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
- **IR drop** is 7.2% (2% allowed) at a clk_d2 clock buffer near the north
  edge, with the supplies on the 44 M8 pin shapes (run aarau_ric_names).
- **Sign-off items of the whole run** also open: the rtl check (54 final
  registers without names, so the engine's reciprocal registers find no
  partner), the partition's abstract in the top's database (early and final
  obstructions both), port skew and clock slew, and the func budgets of the
  partitions' scan ports.
- **Own checks.** Flat timing, and the flat parts of the clock and crossing
  reports, stop with a crash of sta (exit -11) in func mode after reading
  the parasitics; shift mode runs flat and misses hold by 224.5 ps at FF.
  `make handoff` ran on r6 (GDS with the partition drawn, netlists, SPEF,
  constraints, views), with the crossing report of the level-by-level
  sessions only.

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
| `make aarau_ric-names` | a copy of an older routed top with the scan port buffers renamed, for the power and IR runs |
| `make scan-sim-aarau_ric` | scan shift simulation through every chain of the top |
| `make early` | early sign-off of both levels |
| `make own-checks` | the project's own checks on what is built |
| `make signoff` | every level to GDS, the sign-off command, the own checks and the hand-off |
| `make handoff` | GDS, netlists, constraints, views, SPEF and crossing report for integration |

`build/` holds every result. The documents are in `doc/` (specification,
interface, integration notes and the design review table), and the records
of the runs in `runs/`.
