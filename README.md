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
whole sign-off run (SIGNOFF PASS, 28 checks, run ric_antenna_signoff5,
which reproduced run ric_antenna_eco_07 as ric_antenna_signoff4 did).

The top has one clk_root trunk to the quad's centre with the dividers and
their muxes there, and every `ric_clkgen` register except the two divider
flops on the balanced tree (run aarau_ric_r7, record
`runs/aarau_ric/route_04.rst`), clk_d2's channel registers on a tap of
their own (r8, `route_05.rst`) and RTL forms that the sign-off's rtl proof
reads as synthesis does (r9, `route_06.rst`). Four placements at the 52%
outline overflowed in global routing, and their routed nets missed setup
and slew.

Run aarau_ric_r10 (record `route_07.rst`) synthesizes the top from RTL
`f06dbbe` and places it on a core at the die area goal's upper end, which
took CUGR's overflow after the tree from 15,893 (r9) to 6,091.

Run aarau_ric_r11 (record `route_08.rst`) keeps r10's synthesis and
placement and builds the trees, the route and the ECO rounds again with the
flow of `2f48b9d`: the clock script changes that r10 predates, ECO rounds
that estimate the nets they make instead of reading wire load models, a
long-wire slew pass, shift hold repair on the DFE and APB ports, and scan
chain budgets counted from the clocks' mean arrival. Its hold round was
ended by the machine's memory while a second design round ran as a trial
beside it; that round's database was copied into the build and the hold
and shift rounds ran from it (`make aarau_ric-eco AR_ECO_FROM=eco_design2
AR_ECO_ROUNDS="hold shift"`), so r11's rounds are design, design2, hold and
shift, now the default, but not from one make. Its whole sign-off run
aarau_ric_signoff7 ends SIGNOFF OPEN (everything that fails stands in
`signoff/pending`; 25 checks pass): it passes LVS, DRC, IR, the rtl check, the sdc row (for the
first time), macros, bench, coverage, gatesim, equivalence, crossings,
levels and goals; hold passes at every corner in func and in shift but for
-1.9 ps on `sync_in` at SS in shift. What remains: setup -15.1 ps at SS on
6 endpoints (r10 -46.5), 32 slew pins (r10 164), the router marker at
u_matrix1's SRAM pin, clk_root's port skew (44.7 ps against 40.7) and the
clock slew (146.7 ps at TT on 26 pclk register pins, r10 104.9). Each
stands in `signoff/pending` with its figure.

Three changes for the next placement came from r11's causes and have not
been through a whole run: the matrix column's lower SRAM stands 0.96 µm
below the upper one (the marker's cause), far clock pins get a buffer of
their own after the tree (the clock slew's cause), and the ECO rounds run
design twice. The release run builds every stage from one commit with
them.

**RTL freeze** was declared at commit `0950ce1`. Commit `507a0b4` changed
`rtl/ric_clkgen.sv` after it, for the flat clock report of run
aarau_ric_eco1 (divided clocks 549.8 and 833.0 ps off clk_root at crossing
flops, against 80): the divider flops copy a counter on the balanced tree,
cycle for cycle the same, with bench, coverage and mutants passing
(30 of 30, 19 of 20). Commit `1043487` changed `rtl/ric_rls_recip.sv`
and `rtl/ric_waveform.sv` for the sign-off's rtl check (211 registers
unproved on r8), again cycle
for cycle the same, with bench, coverage, mutants and the reset simulation
passing; `runs/aarau_ric/route_06.rst` gives the reason. Commit `f06dbbe`
changed `rtl/ric_rls_lane.sv` for the same check (74 registers differed on
r9): the lane's `finished` output is `mark_pending[1]` itself, cycle for
cycle the same, with bench, coverage, mutants and the reset simulation
passing (`route_07.rst`). A later RTL change
needs a reason from a report, a review or a failing test, and its commit
and run record give that reason.
Coverage of lines and branches (the command's coverage check, 90%) runs in
CI at both levels from this freeze on.

The die area that the 52% target gives with the RTL of `f06dbbe` is a
core of 291.87 × 276.48 µm. Since four placements at that outline
overflowed, the core takes the die area goal's upper end less half a
percent: 291.870 × 281.070 µm (82,036 µm², aspect 1.038, within the goal of
79,236 to 82,470 µm²), with the top at 49.4% after synthesis. The
specification's Sizes section derives it.

Top figures below come from run aarau_ric_r11 (synthesis and placement of
r10, RTL `f06dbbe`; tree, route and ECO rounds by the flow of `2f48b9d`)
and its whole sign-off run aarau_ric_signoff7 where the run column names
them, and from run aarau_ric_r10 and aarau_ric_signoff6 where it names
those; earlier runs' figures stand in parentheses. Partition
figures come from RTL `0950ce1` (unchanged for the partition since
`4a5e621`) in run ric_antenna_eco_07, which runs ric_antenna_signoff4 to
ric_antenna_signoff6 reproduced (signoff6 repeated for the top's RTL
change), and bench figures from `f06dbbe`.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672 | bench, workload |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| coverage, lines and branches | 90% | passes at both levels | signoff coverage, ric_antenna_eco_07 and aarau_ric_signoff6 |
| mutants caught, top (all, control) | 85%, 70% | passes | signoff mutants, aarau_ric_signoff6 |
| mutants caught, partition (all, control) | 85%, 70% | 27 of 30, 16 of 20 | signoff mutants, partition |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | ric_antenna_signoff6 |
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
| top cells at synthesis | 103,000 planned, 154,500 at most | 102,689 (r9 103,224) | aarau_ric_signoff6, core.tcl |
| top utilization, core aspect | 52% ± 3, 1.2 | 51.6% routed, 1.038 (r10 51.4%) | own script on aarau_ric_r11 |
| top SLVT share | 28% | 11.0% (whole chip 14.2%) | own script on aarau_ric_r11 |
| top global route overflow | 0 | 6,673 (CUGR, open; r10 6,091, r9 15,893, r8 12,229, r7 18,822, r6 13,043) | aarau_ric_r11 |
| top detailed route | 0 violations | 1 after the ECO rounds, the M4 spacing at u_matrix1's SRAM pin (open; the same in r7 to r11) | aarau_ric_signoff7 |
| top LVS | clean | clean | aarau_ric_signoff7 |
| top DRC | 0 | 0 (174 of 870 windows) | aarau_ric_signoff7 |
| top routed setup at SS, func | 0 | -15.1 ps, 6 endpoints in lane 1's and lane 0's u_product (open; r10 -46.5), TT and FF pass | aarau_ric_signoff7 |
| top routed hold at SS / TT / FF, func | 0 | passes at every corner | aarau_ric_signoff7 |
| top routed hold at SS / TT / FF, shift | 0 | -1.9 ps at SS on sync_in (open; r10 -103.5 ps on the dfe_data ports), TT and FF pass | aarau_ric_signoff7 |
| top slew and capacitance over limit at SS | 0 pins | 32 and 0 (open; r10 164, r9 1,098) | aarau_ric_signoff7 |
| top clock port skew | 5% of the period | clk_root 44.7 ps against 40.7 (open), clk_d2 and clk_d4 pass | aarau_ric_signoff7 |
| top clock slew | 60 ps | 146.7 ps at TT, 26 pins (open; r10 104.9) | aarau_ric_signoff7 |
| top IR drop, fed at the bumps | 2% | 1.13% on VDD, 1.88% on VSS | aarau_ric_signoff7 |
| top power, estimate | . | 128.3 mW | aarau_ric_signoff7 |
| top scan shift | every chain | 16 of 16 chains, 30,409 flops | scan_sim.sh on aarau_ric_r11 |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 561.5 / 627.8 / 610.0 ps (r10 558.4 / 631.3 / 600.6) | own script on aarau_ric_signoff7 |
| flat skew over both levels at SS, clk_root / clk_d2 / clk_d4 / pclk | 100 ps | 27.5 / 89.3 / 67.1 / 51.9 ps (r10 27.8 / 88.0 / 51.9 / 379.8) | own script on aarau_ric_signoff7 |
| flat skew across the partitions at SS | 100 ps | 21.5 / 25.2 / 10.8 ps | own script on aarau_ric_signoff7 |
| divided clocks against clk_root at crossing flops, worst of SS and FF | 80 ps | 40.5 ps (r10 45.7) | own script on aarau_ric_signoff7 |
| flat timing, func, setup at SS / hold at FF | 0 | -15.1 / -3.1 ps (open; r10 -66.3 / -6.0) | own script on aarau_ric_signoff7 |
| flat timing, shift, hold at SS / FF | 0 | -90.8 / -65.2 ps inside the partitions (open; r10 -88.1 / -62.4) | own script on aarau_ric_signoff7 |

Placed and clock-tree figures of the top use placement parasitics and the
partition's views, so they are estimates. The SRAM views are typical only,
so every figure that rests on SRAM timing is an estimate too.

## Open

Each item stands in `signoff/pending` with its figure; the records are
`runs/aarau_ric/route_04.rst` (r7) to `route_08.rst` (r11).

- **Global route overflow.** Every placement so far overflowed (r6 13,043,
  r7 18,822, r8 12,229, r9 15,893, r10 6,091, r11 6,673 on r10's
  placement), and detailed routing was started from it. The goal's area
  leaves no more room, and the two other floorplan trials of r10 were
  worse.
- **Setup and slew.** -15.1 ps at SS on 6 engine endpoints and 32 slew
  pins after two design rounds. The rounds' repair reads its own new nets
  on a placement estimate, and the routed repeater chains come out heavier
  (the first round read +1.9 ps before its route and -74.9 ps after).
- **Router marker.** The M4 spacing at u_matrix1's SRAM pin that r7 to r11
  left at the same place; the floorplan now parts the two SRAMs by
  0.96 µm, not yet placed and routed.
- **Clocks.** clk_root's port skew (44.7 ps against 40.7) is set by the two
  divider flops, which pull the command's mean arrival below the tree's
  registers. The clock slew (146.7 ps at TT, 26 pins) sits on pclk
  registers 93 to 99 µm from their tree buffer; the tree step now hangs such
  pins on a buffer of their own (a tree trial took the farthest to
  39.5 µm), not yet routed.
- **Shift hold on sync_in** (-1.9 ps at SS): the port stays out of the
  shift repair for its 290 ps functional budget.
- **Flat timing and the crossing report** on r11: func setup -15.1 and
  -5.9 ps at SS, hold -3.1 ps at FF inside the partitions (7.6 ps worse
  flat than alone), and shift hold -90.8 ps at SS inside the partitions,
  113 ps worse flat than alone, where scan_clk reaches a partition's three
  clock pins over the top's separate taps. The clock report passes on r11
  (pclk's skew over both levels 51.9 ps, r10 379.8).
- **Partition insertion.** The partition's own tree takes 263 ps from its
  corner pin against a 220 ps share. The flat insertion limits hold all
  the same. A partition with 25 ps of hold margin (for the flat hold inside
  it) grew 6.8% in cell area and was not kept.
- **Hand-off and release.** The package and the integration notes are
  still those of r10 and ric_antenna_eco_07 (`make handoff`); they were not
  rebuilt from r11. `make signoff` now runs independent steps side by side
  (`scripts/signoff_all.sh`), and `make release` is the same run with the
  release bars; neither has run in one go, and the release has not started.
  The record row waits for a top that passes.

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
| `make aarau_ric-eco` | ECO rounds on the routed top (two rounds of slew and setup at SS, then hold at FF in func and in shift; a clock round can be named) to GDS, read again with the final partition LEF |
| `make aarau_ric-bumps` | the bumps' supply feed points for the IR check (`signoff/aarau_ric.bumps.toml`) |
| `make aarau_ric-names` | a copy of an older routed top with the scan port buffers renamed, for the power and IR runs |
| `make scan-sim-aarau_ric` | scan shift simulation through every chain of the top |
| `make early` | early sign-off of both levels |
| `make own-checks` | the project's own checks on what is built |
| `make signoff` | every level to GDS, the sign-off command at both levels, the reset and scan simulations, the own checks and the hand-off, independent steps side by side (`scripts/signoff_all.sh`, logs in `build/signoff_all`) |
| `make release` | the same run with the sign-off command's release bars (`--release`), under which an open item fails |
| `make handoff` | GDS, netlists, constraints, views, SPEF and crossing report for integration |

`build/` holds every result. The documents are in `doc/` (specification,
interface, integration notes and the design review table), and the records
of the runs in `runs/`.
