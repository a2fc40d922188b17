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
- The top fails (SIGNOFF FAIL, 23 checks pass; failed: routing, lvs, slack,
  clocks, electrical, record). It is worse than run aarau_ric_r11 in setup
  (-105.5 against -15.1 ps), func hold, slew and LVS (3 shorts from the ECO
  shift round's route), and better in the router marker that r7 to r11 left
  at u_matrix1's SRAM pin (gone) and the clock slew (94.1 against
  146.7 ps).
- The hand-off step failed: the run started it beside the own checks, whose
  crossing report it copies. `scripts/signoff_all.sh` now runs it after
  them; that order has not run yet. The package in a release must come
  from one run, so none was built by hand from r12.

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

Top figures below come from the release run's top, aarau_ric_r12 (RTL
`f06dbbe`, flow of `a1b1909`), and its sign-off aarau_ric_signoff8 or the
own checks on it, where the run column names them; run aarau_ric_r11's
figures (flow of `2f48b9d` on r10's placement, sign-off
aarau_ric_signoff7) stand in parentheses. Partition figures come from RTL
`0950ce1` (unchanged for the partition since `4a5e621`) in run
ric_antenna_eco_07, which ric_antenna_eco_08 and ric_antenna_signoff7 of
the release run reproduced, and bench figures from `f06dbbe`.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672 | bench, workload |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| coverage, lines and branches | 90% | passes at both levels (top 99.8% lines) | signoff coverage, ric_antenna_signoff7 and aarau_ric_signoff8 |
| mutants caught, top (all, control) | 85%, 70% | 30 of 30, 19 of 20 | signoff mutants, aarau_ric_signoff8 |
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
| top cells at synthesis | 103,000 planned, 154,500 at most | 102,689 (r9 103,224) | aarau_ric_signoff8, core.tcl |
| top utilization, core aspect | 52% ± 3, 1.2 | 51.9% routed, 1.038 (r11 51.6%) | own script on aarau_ric_r12 |
| top SLVT share | 28% | 11.0% (whole chip 14.2%) | own script on aarau_ric_r12 |
| top global route overflow | 0 | 9,961 (CUGR, open; r11 6,673, r10 6,091, r9 15,893, r8 12,229, r7 18,822, r6 13,043) | aarau_ric_r12 |
| top detailed route | 0 violations | 0 after the route and the design and hold rounds; 19 after the shift round's route, 4 of them shorts, at the partitions' edges by the middle channel (open; r11 1 at u_matrix1's SRAM pin, gone in r12) | aarau_ric_signoff8 |
| top LVS | clean | 3 shorts from the shift round's route (open; r8 to r11 clean) | aarau_ric_signoff8 |
| top DRC | 0 | 0 (174 of 870 windows) | aarau_ric_signoff8 |
| top routed setup at SS, func | 0 | -105.5 ps, 14 endpoints, worst in lane 0's u_product (open; r11 -15.1, r10 -46.5) | aarau_ric_signoff8 |
| top routed hold at SS / TT / FF, func | 0 | passes at SS; -13.5 ps at TT and -22.5 ps at FF on apb_paddr[6] into u_regs.held_word[4] (open; r11 passed) | aarau_ric_signoff8 |
| top routed hold at SS / TT / FF, shift | 0 | -31.8 ps at SS on dfe_data[67], 43 endpoints, and -8.4 ps at TT; FF passes (open; r11 -1.9 ps at SS on sync_in) | aarau_ric_signoff8 |
| top slew and capacitance over limit at SS | 0 pins | 92 and 0, worst 0.857 ns at a hold buffer (open; r11 32, r10 164) | aarau_ric_signoff8 |
| top clock port skew | 5% of the period | clk_root 47.6 ps against 40.7 (open; r11 44.7), clk_d2 and clk_d4 pass | aarau_ric_signoff8 |
| top clock slew | 60 ps | 94.1 ps at TT, 23 pins (open; r11 146.7, r10 104.9) | aarau_ric_signoff8 |
| top IR drop, fed at the bumps | 2% | 1.06% on VDD, 1.92% on VSS | aarau_ric_signoff8 |
| top power, estimate | . | 128.7 mW | aarau_ric_signoff8 |
| top scan shift | every chain | 16 of 16 chains, 30,409 flops | scan_sim.sh on aarau_ric_r12 |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 583.4 / 632.8 / 600.6 ps (r11 561.5 / 627.8 / 610.0) | own script on aarau_ric_signoff8 |
| flat skew over both levels at SS, clk_root / clk_d2 / clk_d4 / pclk | 100 ps | 45.0 / 85.3 / 17.9 / 185.0 ps, pclk open (225.0 at FF; r11 27.5 / 89.3 / 67.1 / 51.9) | own script on aarau_ric_signoff8 |
| flat skew across the partitions at SS | 100 ps | 21.5 / 25.2 / 10.8 ps | own script on aarau_ric_signoff7 |
| divided clocks against clk_root at crossing flops, worst of SS and FF | 80 ps | 59.5 ps (r11 40.5) | own script on aarau_ric_signoff8 |
| flat timing, func, setup at SS / hold at FF | 0 | -105.5 / -22.5 ps (pclk; -15.2 ps on clk_d4 inside the partitions) (open; r11 -15.1 / -3.1) | own script on aarau_ric_signoff8 |
| flat timing, shift, hold at SS / FF | 0 | -65.5 / -46.5 ps (open; r11 -90.8 / -65.2 inside the partitions) | own script on aarau_ric_signoff8 |

Placed and clock-tree figures of the top use placement parasitics and the
partition's views, so they are estimates. The SRAM views are typical only,
so every figure that rests on SRAM timing is an estimate too.

## Open

Each item stands in `signoff/pending` with its figure; the records are
`runs/aarau_ric/route_04.rst` (r7) to `route_09.rst` (r12, the release
run).

- **Global route overflow.** Every placement so far overflowed (r6 13,043,
  r7 18,822, r8 12,229, r9 15,893, r10 6,091, r11 6,673, r12 9,961), and
  detailed routing was started from it. The goal's area leaves no more
  room, and the two other floorplan trials of r10 were worse.
- **Setup and slew.** r12's first design round read -162.0 ps after its
  route and the second -105.5 ps (r11: -74.9 and -15.0 ps on r10's
  placement); the sign-off reads -105.5 ps on 14 lane endpoints and 92 slew
  pins, the worst on hold buffers. The rounds' repair reads its new nets on
  a placement estimate, and routed repeater chains come out heavier. The
  new placement of r12 sets the figure as much as the rounds do.
- **Router shorts and LVS.** The ECO shift round's route stopped after its
  fifth pass with 19 violations, 4 of them shorts, where the partitions'
  edges meet the middle channel (x = 139 to 152 µm); LVS reads 3 shorts.
  The route and the design and hold rounds had ended with none. A last
  scripted ECO route pass on the shift round's database, or more passes
  for that round, would be the next step.
- **Hold.** r12's func hold misses at TT and FF on the APB address into
  `u_regs.held_word` (-22.5 ps at FF), which r11 passed, and shift hold at
  SS on the DFE inputs (-31.8 ps), which the shift round repairs at FF only.
- **Clocks.** clk_root's port skew (47.6 ps against 40.7) is set by the two
  divider flops, which pull the command's mean arrival below the tree's
  registers; clocking the four port registers about 10 ps earlier would
  meet it, and has not been tried. The clock slew fell to 94.1 ps at TT
  (23 pins, r11 146.7): the far clock pin step took the pclk registers off
  the list, and lane result registers on clk_d2 leaves remain. But pclk's
  skew over both levels rose to 185.0 ps at SS (r11 51.9; the own clock
  report fails): the pclk registers range from 349.1 to 534.1 ps, and the
  late ones are the likely cause of the new APB hold miss; the far clock
  pin step put three pclk groups on buffers of their own after r11, and
  which of them are late has not been read.
- **Flat timing and the crossing report** on r12: func setup -105.5 and
  -33.6 ps at SS; hold -15.2 ps at FF inside the partitions (19.7 ps worse
  flat than alone); shift hold -65.5 ps at SS inside the partitions, where
  scan_clk reaches a partition's three clock pins over the top's separate
  taps while the functional clocks pass the trunk and the dividers. Feeding
  the divided clocks' scan mux input from the clk_root net at the dividers
  would remove most of that offset; it is an RTL change and has not been
  made.
- **Partition insertion.** The partition's own tree takes 263 ps from its
  corner pin against a 220 ps share. The flat insertion limits hold all
  the same. A partition with 25 ps of hold margin (for the flat hold inside
  it) grew 6.8% in cell area and was not kept.
- **Hand-off and release.** The release run's hand-off step failed on its
  own order (fixed in `scripts/signoff_all.sh`, not yet run), so no package
  comes from it; the package and the integration notes in the repository
  are still those of r10 and ric_antenna_eco_07. Release 1.0 is not
  tagged. The record row waits for a top that passes.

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
