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

The design is **not signed off**, and release 1.0 is **not tagged**.

The release run, one `make release` on a fresh clone of commit `a1b1909`
with an empty build folder, no variable set and the thread counts that the
make rules pin, built both levels, ran the sign-off command with its
release bars at both, and ran the simulations and the own checks (record
`runs/aarau_ric/route_09.rst`). Its runs are ric_antenna_eco_08 with its
sign-off ric_antenna_signoff7, and aarau_ric_r12 with its sign-off
aarau_ric_signoff8:

- The partition `ric_antenna` passes with the release bars (SIGNOFF PASS,
  27 checks), with the same figures as ric_antenna_eco_07 and its runs
  ric_antenna_signoff4 to signoff6.
- The top failed (SIGNOFF FAIL, 23 checks pass): setup -105.5 ps, func
  and shift hold, slew, clocks, 19 router violations and 3 LVS shorts from
  the ECO shift round's route.
- The hand-off step failed on its own order (it ran beside the own checks
  whose crossing report it copies); `scripts/signoff_all.sh` now runs it
  after them, an order that has not run in a whole `make signoff`.

Run **aarau_ric_r13** keeps r12's route up to its second design round and
runs the later ECO rounds again with the flow of `7089b1d` (record
`runs/aarau_ric/route_10.rst`): the rounds read the SPEF before the SDC,
so that their port budgets refer to the sign-off's reference registers,
new cells that the repair leaves in a block or on a cut row go to their
nearest pin on a row, a shift round at SS follows the one at FF, and a
route round routes again the nets of the last route's violations. It was
run by make with variables set (`AR_ECO_FROM`, `AR_ECO_ROUNDS`) on a copy
of the release run's build, so it is a stepping stone, not a release. Its
whole sign-off run aarau_ric_signoff9, with the sign-off configuration of
`7089b1d` and without the release bars, ends SIGNOFF FAIL with 23 checks
passing, DRC (0) among them. LVS found no short and failed only on its
pending row, which no longer matched a failure; with that row removed,
`signoff run --only lvs,routing,slack,clocks,electrical` passes LVS and
leaves the other four open, each under its pending row: setup -87.5 ps at
SS on 10 lane endpoints, shift hold -1.6 ps at SS on one DFE input, 72 slew
pins, clk_root's port skew and the clock slew, and one router violation.
The record row stays open. Func hold passes at every corner. A second
whole run with the updated pending list, aarau_ric_signoff10, ends
**SIGNOFF OPEN** with 24 checks passing and the same figures: every item
that fails stands in the pending list. The top is not signed off.

The ECO rounds' defaults are now design, design2, hold, shift, shift_ss
and route (`mk/aarau_ric.mk`). No run has yet taken them from the route in
one go; with them a release run is estimated at about 6.5 hours.

The top has one clk_root trunk to the quad's centre with the dividers and
their muxes there, and every `ric_clkgen` register except the two divider
flops on the balanced tree (run aarau_ric_r7, record
`runs/aarau_ric/route_04.rst`), clk_d2's channel registers on a tap of
their own (r8, `route_05.rst`), RTL forms that the sign-off's rtl proof
reads as synthesis does (r9, `route_06.rst`), a core at the die area goal's
upper end (r10, `route_07.rst`), ECO rounds that estimate the nets they
make and a long-wire slew pass (r11, `route_08.rst`), and, first in r12,
the matrix column's two SRAMs parted by 0.96 µm, far clock pins on a
buffer of their own and two design rounds (`route_09.rst`).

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

Top figures below come from run aarau_ric_r13 (RTL `f06dbbe`, the release
run's route of `a1b1909` with the ECO rounds of `7089b1d`), and its
sign-off aarau_ric_signoff9 or the own checks on it, where the run column
names them; the release run's figures (aarau_ric_r12, sign-off
aarau_ric_signoff8) stand in parentheses. Partition figures come from RTL
`0950ce1` (unchanged for the partition since `4a5e621`) in run
ric_antenna_eco_07, which ric_antenna_eco_08 and ric_antenna_signoff7 of
the release run reproduced, and bench figures from `f06dbbe`.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672 | bench, workload |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| coverage, lines and branches | 90% | passes at both levels (top 99.8% lines) | signoff coverage, ric_antenna_signoff7 and aarau_ric_signoff9 |
| mutants caught, top (all, control) | 85%, 70% | 30 of 30, 19 of 20 | signoff mutants, aarau_ric_signoff9 |
| mutants caught, partition (all, control) | 85%, 70% | 27 of 30, 16 of 20 | signoff mutants, partition |
| partition sign-off | SIGNOFF PASS | PASS with the release bars, 27 checks | ric_antenna_signoff7 |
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
| top cells at synthesis | 103,000 planned, 154,500 at most | 102,689 (r9 103,224) | aarau_ric_signoff9, core.tcl |
| top utilization, core aspect | 52% ± 3, 1.2 | 51.9% routed, 1.038 (r12 51.9%) | own script on aarau_ric_r13 |
| top SLVT share | 28% | 11.0% (whole chip 14.2%) | own script on aarau_ric_r13 |
| top global route overflow | 0 | 9,961 (CUGR, open; r11 6,673, r10 6,091, r9 15,893, r8 12,229, r7 18,822, r6 13,043) | aarau_ric_r12, whose route r13 keeps |
| top detailed route | 0 violations | 1, an M3 spacing at u_ant0's north-east corner under the edge guard's M7 strip, from the hold round's route (open; r12 19 after its shift round's route, 4 of them shorts) | aarau_ric_signoff9 |
| top LVS | clean | clean (r12 3 shorts) | aarau_ric_signoff9, and `--only lvs` with its pending row removed |
| top DRC | 0 | 0 | aarau_ric_signoff9 |
| top routed setup at SS, func | 0 | -87.5 ps, 10 endpoints, worst in lane 0's u_product, whose nets detour across an SRAM pair (open; r12 -105.5, r11 -15.1) | aarau_ric_signoff9 |
| top routed hold at SS / TT / FF, func | 0 | passes at every corner (r12 -13.5 ps at TT and -22.5 ps at FF) | aarau_ric_signoff9 |
| top routed hold at SS / TT / FF, shift | 0 | -1.6 ps at SS on dfe_data[114], 1 endpoint; TT and FF pass (open; r12 -31.8 ps at SS, 43 endpoints) | aarau_ric_signoff9 |
| top slew and capacitance over limit at SS | 0 pins | 72 and 0, worst 0.739 ns at a repeater that r12's design rounds left on u_ant0's north edge (open; r12 92) | aarau_ric_signoff9 |
| top clock port skew | 5% of the period | clk_root 47.5 ps against 40.7 (open; r12 47.6), clk_d2 and clk_d4 pass | aarau_ric_signoff9 |
| top clock slew | 60 ps | 95.0 ps at TT, 23 pins (open; r12 94.1, the same tree) | aarau_ric_signoff9 |
| top IR drop, fed at the bumps | 2% | 1.05% on VDD, 1.92% on VSS | aarau_ric_signoff9 |
| top power, estimate | . | 128.7 mW | aarau_ric_signoff9 |
| top scan shift | every chain | 16 of 16 chains, 30,409 flops | scan_sim.sh on aarau_ric_r13 |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 581.3 / 630.9 / 598.6 ps (r12 583.4 / 632.8 / 600.6) | own script on aarau_ric_signoff9 |
| flat skew over both levels at SS, clk_root / clk_d2 / clk_d4 / pclk | 100 ps | 44.6 / 85.6 / 17.8 / 181.3 ps, pclk open (221.5 at FF; r12 45.0 / 85.3 / 17.9 / 185.0, r11 pclk 51.9) | own script on aarau_ric_signoff9 |
| flat skew across the partitions at SS | 100 ps | 21.3 / 25.4 / 11.6 ps | own script on aarau_ric_signoff9 |
| divided clocks against clk_root at crossing flops, worst of SS and FF | 80 ps | 59.1 ps (r12 59.5) | own script on aarau_ric_signoff9 |
| flat timing, func, setup at SS / hold at FF | 0 | -87.5 / -15.0 ps (clk_d4 inside the partitions; the top's own paths pass) (open; r12 -105.5 / -22.5) | own script on aarau_ric_signoff9 |
| flat timing, shift, hold at SS / FF | 0 | -63.7 / -45.0 ps inside the partitions (open; r12 -65.5 / -46.5) | own script on aarau_ric_signoff9 |

Placed and clock-tree figures of the top use placement parasitics and the
partition's views, so they are estimates. The SRAM views are typical only,
so every figure that rests on SRAM timing is an estimate too.

## Open

Each item stands in `signoff/pending` with its figure; the records are
`runs/aarau_ric/route_04.rst` (r7) to `route_10.rst` (r13).

- **Global route overflow.** Every placement so far overflowed (r6 13,043,
  r7 18,822, r8 12,229, r9 15,893, r10 6,091, r11 6,673, r12 9,961), and
  detailed routing was started from it. The goal's area leaves no more
  room, and the two other floorplan trials of r10 were worse.
- **Setup.** r13's third design round read +0.8 ps on its estimate and
  -87.5 ps once routed (r12's rounds -162.0 and -105.5 ps). The worst path,
  in lane 0's `u_product`, runs four times between two SRAM pin channels
  across the SRAM pair u_bank5 and u_bank6, and its nets detour: 195.0 µm
  of wire for 38.1 µm between the pins of one of them. A round with every
  cell locked cannot move that logic; the placement of the engine lanes
  around the SRAM band is the cause to work on.
- **Slew.** 72 pins at SS, the worst on DFE input repeaters that r12's
  design rounds legalized on u_ant0's north edge. r13 keeps them from r12;
  rounds run from the route with the flow of `7089b1d` would place them at
  their pins, which has not run.
- **Shift hold at SS**: -1.6 ps on one DFE input after the shift round at SS
  (r12 -31.8 ps on 43).
- **Router.** One M3 spacing at u_ant0's north-east corner, where a net
  crosses the partition under the edge guard's M7 strip; the route round
  routed it the same way.
- **Clocks.** clk_root's port skew (47.5 ps against 40.7) is set by the two
  divider flops, which pull the command's mean arrival below the tree's
  registers; clocking the four port registers about 10 ps earlier would
  meet it, and has not been tried. The clock slew is 95.0 ps at TT on 23
  lane result registers of clk_d2 leaves. pclk's skew over both levels is
  181.3 ps at SS (own clock report; r11 51.9): the far clock pin step hung
  three pclk groups on buffers fed from one long pclk tree net, whose far
  end reads 483 ps of slew at SS. A better rule for groups far from their
  feed has not been written.
- **Flat timing and the crossing report** on r13: func setup -87.5 and
  -33.3 ps at SS; hold -15.0 ps at FF inside the partitions (19.5 ps worse
  flat than alone); shift hold -63.7 ps at SS inside the partitions, where
  scan_clk reaches a partition's three clock pins over the top's separate
  taps while the functional clocks pass the trunk and the dividers. Feeding
  the divided clocks' scan mux input from the clk_root net at the dividers
  would remove most of that offset; it is an RTL change and has not been
  made.
- **Partition insertion.** The partition's own tree takes 263 ps from its
  corner pin against a 220 ps share. The flat insertion limits hold all
  the same. A partition with 25 ps of hold margin (for the flat hold inside
  it) grew 6.8% in cell area and was not kept.
- **Hand-off and release.** The hand-off package and the integration notes'
  tables are built from r13 (`make handoff` with its run names on the
  command line); they come from a stepping stone, not from a release run.
  Release 1.0 is not tagged: a release needs a top that passes, from one
  run. The record row waits for that top.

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
| `make aarau_ric-eco` | ECO rounds on the routed top (two rounds of slew and setup at SS, hold at FF in func, shift hold at FF and at SS, and a route round for what their routes left; a clock round can be named) to GDS, read again with the final partition LEF |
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
