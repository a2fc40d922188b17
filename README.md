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

Run aarau_ric_r13 kept r12's route up to its second design round and ran
the later ECO rounds again with the flow of `7089b1d` (record
`runs/aarau_ric/route_10.rst`); its whole sign-off run aarau_ric_signoff10
ended SIGNOFF OPEN with setup -87.5 ps, shift hold -1.6 ps, 72 slew pins,
clk_root's port skew, the clock slew and one router marker open.

Run **aarau_ric_r14** keeps r13's route and runs ECO rounds that move
cells, with the flow of `b307c68` and `0a14511` (record
`runs/aarau_ric/route_11.rst`): a place round moves the combinational cells
of the failing setup paths towards their pins before the design repair, a
ports round clocks clk_root's port registers from their tap's input and
moves leaf clock buffers far from their registers to them, then a third
design round, shift hold rounds at FF and SS and a route round. It was run
by make with variables set (`AR_ECO_FROM`, `AR_ECO_ROUNDS`) on a copy of
r13's build, so it is a stepping stone, not a release. Its whole sign-off
run aarau_ric_signoff11, with the sign-off configuration of `0a14511` and
without the release bars, has 24 checks passing and fails only where the
pending list still named r13's slack and clocks rows, which r14 no longer
needs: **setup and hold pass in both modes at SS, TT and FF** (setup +1.0
ps at SS, hold +6.0 ps at worst), and **the clocks check passes** (clk_root's
port skew 34.5 ps against 40.7, clock slew 51.4 ps at TT against 60). LVS
is clean, DRC 0, IR 1.04% on VDD and 1.91% on VSS. Open: 68 slew pins at SS
on the DFE input repeaters, one router marker (an M3 spacing against u_ant0
on net19369) and the record row. A second whole run with the slack and
clocks rows removed from the pending list, aarau_ric_signoff12, ends
**SIGNOFF OPEN** with 26 checks passing: every item that fails stands in
the pending list.
The top is not signed off.

The ECO rounds' defaults are now design, place, ports, shift, shift_ss and
route, on 12 threads (`mk/aarau_ric.mk`); the top's detailed route also
runs on 12. No run has yet taken them from the route in one go; with them a
release run is estimated at about 5 hours.

The top has one clk_root trunk to the quad's centre with the dividers and
their muxes there, and every `ric_clkgen` register except the two divider
flops on the balanced tree (run aarau_ric_r7, record
`runs/aarau_ric/route_04.rst`), clk_d2's channel registers on a tap of
their own (r8, `route_05.rst`), RTL forms that the sign-off's rtl proof
reads as synthesis does (r9, `route_06.rst`), a core at the die area goal's
upper end (r10, `route_07.rst`), ECO rounds that estimate the nets they
make and a long-wire slew pass (r11, `route_08.rst`), first in r12 the
matrix column's two SRAMs parted by 0.96 µm, far clock pins on a buffer of
their own and two design rounds (`route_09.rst`), and in r14 the place and
ports rounds (`route_11.rst`).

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

Top figures below come from run aarau_ric_r14 (RTL `f06dbbe`, the
release run's route of `a1b1909` with the ECO rounds of `7089b1d`, then of
`b307c68` and `0a14511`), and its sign-off aarau_ric_signoff11 or the own
checks on it, where the run column names them; r13's figures (sign-off
aarau_ric_signoff9 and signoff10) stand in parentheses. Partition figures
come from RTL `0950ce1` (unchanged for the partition since `4a5e621`) in
run ric_antenna_eco_07, which ric_antenna_eco_08 and ric_antenna_signoff7
of the release run reproduced, and bench figures from `f06dbbe`.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672 | bench, workload |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| coverage, lines and branches | 90% | passes at both levels (top 99.8% lines) | signoff coverage, ric_antenna_signoff7 and aarau_ric_signoff11 |
| mutants caught, top (all, control) | 85%, 70% | 30 of 30, 19 of 20 | signoff mutants, aarau_ric_signoff11 |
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
| top cells at synthesis | 103,000 planned, 154,500 at most | 102,689 (r9 103,224) | aarau_ric_signoff11, core.tcl |
| top utilization, core aspect | 52% ± 3, 1.2 | 51.9% routed, 1.038 (r13 51.9%) | own script on aarau_ric_r14 |
| top SLVT share | 28% | 11.0% (whole chip 14.2%) | own script on aarau_ric_r14 |
| top global route overflow | 0 | 9,961 (CUGR, open; r11 6,673, r10 6,091, r9 15,893, r8 12,229, r7 18,822, r6 13,043) | aarau_ric_r12, whose route r13 and r14 keep |
| top detailed route | 0 violations | 1, an M3 spacing against u_ant0's north-east edge on net19369 (open; r13 the same net 0.4 µm further west, r12 19 after its shift round's route) | aarau_ric_signoff11 |
| top LVS | clean | clean (r12 3 shorts) | aarau_ric_signoff11 |
| top DRC | 0 | 0 | aarau_ric_signoff11 |
| top routed setup at SS, func | 0 | +1.0 ps (r13 -87.5 ps on 10 endpoints in lane 0's u_product, whose nets detoured across an SRAM pair; r12 -105.5) | aarau_ric_signoff11 |
| top routed hold at SS / TT / FF, func | 0 | +19.3 / +15.8 / +6.4 ps (r13 passed; r12 -13.5 ps at TT and -22.5 ps at FF) | aarau_ric_signoff11 |
| top routed hold at SS / TT / FF, shift | 0 | +7.7 / +12.3 / +6.0 ps (r13 -1.6 ps at SS, r12 -31.8 ps) | aarau_ric_signoff11 |
| top slew and capacitance over limit at SS | 0 pins | 68 and 0, worst 0.806 ns at a DFE input repeater on u_ant0's north edge (open; r13 72, r12 92) | aarau_ric_signoff11 |
| top clock port skew | 5% of the period | passes: clk_root 34.5 ps against 40.7 (r13 47.5), clk_d2 13.5 and clk_d4 3.4 ps | aarau_ric_signoff11 |
| top clock slew | 60 ps | passes: 51.4 ps at TT (r13 95.0 ps on 23 pins of one leaf) | aarau_ric_signoff11 |
| top IR drop, fed at the bumps | 2% | 1.04% on VDD, 1.91% on VSS | aarau_ric_signoff11 |
| top power, estimate | . | 128.7 mW | aarau_ric_signoff11 |
| top scan shift | every chain | 16 of 16 chains, 30,409 flops | scan_sim.sh on aarau_ric_r14 |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 594.5 / 624.5 / 599.0 ps (r13 581.3 / 630.9 / 598.6) | own script on aarau_ric_signoff11 |
| flat skew over both levels at SS, clk_root / clk_d2 / clk_d4 / pclk | 100 ps | 57.6 / 79.3 / 17.4 / 180.3 ps, pclk open (220.6 at FF; r13 44.6 / 85.6 / 17.8 / 181.3, r11 pclk 51.9) | own script on aarau_ric_signoff11 |
| flat skew across the partitions at SS | 100 ps | 21.3 / 25.2 / 11.6 ps | own script on aarau_ric_signoff11 |
| divided clocks against clk_root at crossing flops, worst of SS and FF | 80 ps | 59.3 ps (r13 59.1) | own script on aarau_ric_signoff11 |
| flat timing, func, setup at SS / hold at FF | 0 | -16.8 ps (clk_root at the top, +1.0 alone) / -15.1 ps (clk_d4 inside the partitions; the top's own paths pass) (open; r13 -87.5 / -15.0) | own script on aarau_ric_signoff11 |
| flat timing, shift, hold at SS / FF | 0 | -64.4 / -45.5 ps inside the partitions (open; r13 -63.7 / -45.0) | own script on aarau_ric_signoff11 |

Placed and clock-tree figures of the top use placement parasitics and the
partition's views, so they are estimates. The SRAM views are typical only,
so every figure that rests on SRAM timing is an estimate too.

## Open

Each item stands in `signoff/pending` with its figure; the records are
`runs/aarau_ric/route_04.rst` (r7) to `route_11.rst` (r14).

- **Global route overflow.** Every placement so far overflowed (r6 13,043,
  r7 18,822, r8 12,229, r9 15,893, r10 6,091, r11 6,673, r12 9,961), and
  detailed routing was started from it. The goal's area leaves no more
  room, and the two other floorplan trials of r10 were worse. r13 and r14
  keep r12's route.
- **Slew.** 68 pins at SS, on the DFE input nets. They run from the middle
  channel's western arm, whose rows the floorplan cut, to
  `u_sample_io.rx_data`, which placement put near the channel cross rather
  than at the arm's western end, so the design rounds' repeaters stand at
  the arm's ends and on u_ant0's north edge, and each design round buffers
  the same nets again. The cause is the placement of those registers; a
  placement rule for them has not been written.
- **Router.** One M3 spacing against u_ant0 on net19369, which runs from
  the middle channel down the partition's north-east edge to a hold buffer
  north of it. The route round's obstruction over the marker moved the
  wire 0.4 µm east, with the same spacing.
- **The new ECO defaults** (design, place, ports, shift, shift_ss, route)
  have not run from a route in one go. r14 ran place, ports, a second
  ports round, a third design round, shift, shift_ss and route; a second
  place round there took a port path from -5.9 to -58.1 ps and was set
  aside, and the place round now leaves port paths alone, which has not
  run.
- **Clocks, own report.** pclk's skew over both levels is 180.3 ps at SS
  (220.6 at FF; r11 51.9): the far clock pin step of r12's tree hung three
  pclk groups on buffers fed from one long pclk tree net, whose far
  registers arrive about 150 ps after the rest. A better rule for groups
  far from their feed has not been written. clk_root's latest register
  stands 0.5 ps inside its flat insertion limit (594.5 ps at SS against
  595): the ports round added five clock pins to the net of the tap's last
  delay buffer, so the registers left behind the tap arrive later.
- **Flat timing and the crossing report** on r14: func setup -16.8 ps at
  SS on one clk_root endpoint at the top (+1.0 ps alone): the path from
  `u_clkgen.sync_pin` to `scan_out[0]`, whose output budget the flat
  session refers to a register at the flat mean arrival (547.0 ps), 24.5
  ps ahead of the reference at the top alone (`u_clkgen.phase_d2`, 571.5
  ps); hold -15.1 ps at
  FF inside the partitions (19.6 ps worse flat than alone); shift hold
  -64.4 ps at SS inside the partitions, where scan_clk reaches a
  partition's three clock pins over the top's separate taps while the
  functional clocks pass the trunk and the dividers. Feeding the divided
  clocks' scan mux input from the clk_root net at the dividers would remove
  most of that offset; it is an RTL change and has not been made. The
  crossing report passes every pair level by level and fails on the same
  flat pairs.
- **Partition insertion.** The partition's own tree takes 263 ps from its
  corner pin against a 220 ps share. The flat insertion limits hold all
  the same. A partition with 25 ps of hold margin (for the flat hold inside
  it) grew 6.8% in cell area and was not kept.
- **Hand-off and release.** The hand-off package and the integration notes'
  tables are built from r14 (`make handoff` with its run names on the
  command line); they come from a stepping stone, not from a release run.
  Release 1.0 is not tagged: it needs one `make release` from a fresh
  clone, which has not run with the flow of this commit. The record row
  waits for a top that passes.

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
| `make aarau_ric-eco` | ECO rounds on the routed top (slew and setup at SS, a place round that moves the cells of failing setup paths before the same repair, a ports round for clk_root's port registers and far clock leaves with hold at FF, shift hold at FF and at SS, and a route round for what their routes left; a clock round can be named) to GDS, read again with the final partition LEF |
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
