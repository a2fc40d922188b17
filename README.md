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

The design is **not signed off**. **Release 1.0** is commit `7adfa9b`; the
tag `v1.0` stands on the commit that adds its records, and its release
notes, the document *Aarau-RIC release 1.0 notes* in `doc/`, list every open
item with its figure, its reason and what would close it.

The main line after the release mends eight defects that were found at the
block's ports with legal input, in one round with the flow changes below
(record `runs/aarau_ric/defects_01.rst`):

- complete symbols play in arrival order (`ric_agg_buffer`), and the beat
  after an early `agg_tlast` goes into the dropped half, never the playing
  one;
- the slot grid and the played index run on one set of COARSE_DELAY and
  CP_LEN (`ric_waveform`): a change ends the slot in progress, eight
  samples play zeros and the new grid holds after them;
- the reset synchronizers assert with their pins (`ric_reset_sync`), so no
  logic acts on its power-up state while `rst_n` or `presetn` is low;
- an APB read that `rst_n` meets returns the value read or ends with
  `apb_pslverr`;
- a round across a sync strobe commits at the first E+3 after the event and
  its last write, within `5*ROUND_SAMPLES + 6` cycles (676 at N = 12);
- no assertion fires on a presetn during a clk_d2 access or in scan shift;
- the top's channels are within 12 µm (central 11.952 µm, middle 11.880
  µm), and the top's floorplan check tests every channel and the keep-out
  for cells and for shapes on M1 to M7, on the final database in
  `make signoff` and on the flow's settings in CI.

`make defects` runs twelve directed tests at the top's ports, one or more
for each RTL defect. Every one failed on the RTL of `e5e3f2c` and passes
on `5f34d58`. The documents were corrected in the same round.

The flow changes after the release (record
`runs/aarau_ric/flow_trials_12.rst`) are in the same run:

- `e960e0f`: far clock pin groups that lie far from their feed's driver are
  fed over a buffer of their own beside it (`post_cts.tcl`); on the release
  placement's trees and a global route of their own, pclk's spread at the
  top's registers fell from 122.0 to 25.5 ps;
- `e960e0f`: the design and place rounds take slew at its cause on the
  SPEF before the repair (`eco.tcl`): detoured repeater chains come out and
  the drivers of the nets over the limit are strengthened; one such design
  round on r14's route, routed and extracted, left 2 pins over the limit
  at SS (the pclk feed that the first change removes) against 68, with
  setup +2.7 ps, functional hold +6.4 ps at FF, and shift hold -56.5 ps at
  SS on three DFE inputs whose chains held hold buffers, for the shift
  rounds after it;
- `e960e0f`: the partition times hold across its clock ratios with the
  top's 30 ps share of the crossing budget added to the 8 ps of uncertainty
  (`constraints/ric_antenna/func.sdc`);
- the ECO rounds' default sequence has a second design round after the
  place round (design, place, design2, ports, shift, shift_ss, route);
- the partition's slew repair passes on a routed database that has no
  slew or capacitance violation unchanged.

**The layout of the mended RTL is not finished.** Run aarau_ric_r16 (a
whole `make signoff` of `6e58506` and `c452dc8`) was lost with its build
folder before its ECO rounds ended; its route is in the runs table. Run
**aarau_ric_r17** is the same whole `make signoff`, on a fresh clone of
`053b7bd` with an empty build folder, no variable set and the thread
counts that the make rules pin, started at 03:00 UTC on 27 December 2026
(record `runs/aarau_ric/route_13.rst`; `319bea4`, which changes only the
hand-off's run names, was pulled into the clone before the hand-off step).
At this commit (08:30 UTC) the top's last ECO round, the route round, was
routing, so the top's sign-off aarau_ric_signoff15, its scan simulation,
the own checks and the hand-off had not run, and every top figure in the
table below is still the release run's, on the RTL before the mends.

- The partition ric_antenna_eco_11 was built from the mended RTL, from
  synthesis to GDS; its slew repair found no violation and passed the
  routed database on unchanged. Its sign-off ric_antenna_signoff10 gives
  **SIGNOFF PASS** (27 checks): setup +23.8 ps at SS, hold +2.6 ps at FF,
  cell area 5,652.1 µm², utilization 60.9%, 0 router violations, DRC 0,
  IR drop 0.64%, power 10.9 mW. The partition's scan simulation (3 of 3
  chains) and the four-state reset simulation pass.
- The top's synthesis, placement, trees and route repeat r16's: global
  route overflow 11,491 (CUGR), 1 router violation after pass 7, and on the
  route's extraction at SS setup -349.7 ps (TNS -10,016.3 ps), hold -25.1
  ps and 361 signal nets over the slew limit.
- The router violation is an M7 spacing marker between the south pin
  `apb_paddr[11]` and the M7 guard over u_ant3's west edge, 0.036 µm away:
  the narrower central channel put the pin group's last track against the
  guard. No route can mend it. `b7d8bb2` (after r17's commit) ends every
  pin group's region 0.2 µm short of the partitions' edges and the
  keep-out, and the top's floorplan check now holds every signal pin 0.1
  µm clear of obstructions on its layer; the rule fails r17's database
  (four pins) and passes an IO placement of r17's own floorplan with the
  margin (every signal pin at 0.2145 µm or more). The next layout run
  takes it.
- ECO rounds, each round's own extraction after its route:

  | round (corner) | before | after its route | new or resized cells | router |
  |---|---|---|---|---|
  | design (SS) | setup -349.7 ps, TNS -10,016.3 ps; 1,148 slew pins | setup -15.4 ps, TNS -15.4 ps; 26 slew pins | 516 (15 back at their old size) | 1 |
  | place (SS) | setup -15.4 ps | setup +7.6 ps, TNS 0; 7 slew pins | 17 (28 cells moved 295.8 µm) | 1 |
  | design2 (SS) | setup +7.6 ps; 7 slew pins | setup +4.9 ps; 6 slew pins, worst 446 ps | 6 (3 back at their old size) | 1 |
  | ports (FF) | func hold -63.2 ps | func hold -12.8 ps; 7 slew pins at FF | 1,781 (hold buffers) | 1 |
  | shift (FF) | shift hold -32.3 ps | shift hold -5.8 ps | 233 | 1 |
  | shift_ss (SS) | shift hold -40.4 ps | shift hold -21.0 ps | 119 | 1 |
  | route (SS) | setup -145.4 ps, TNS -436.3 ps; func hold +23.6 ps (on shift_ss's extraction, functional SDC) | running at this commit | 0 (the marker's net routed again) | . |

  The hold rounds cost setup at SS: the route round's first reading,
  on the shift_ss round's extraction with the functional SDC, has setup
  -145.4 ps at SS (TNS -436.3 ps), against +4.9 ps after the second design
  round, and no round after them repairs setup. The sign-off of r17 will
  show it unless the route round changes it.

  The design round's first try was given the pin on which r16's first try
  had stopped in detailed route (DRT-1231): the list of pins to route
  again, which the make rule writes after a failed try, was written by
  hand as the round started. The round's inputs were r16's, so the try
  routed as the rule's second try would have; no other round was touched.

![aarau_ric_r16 routed](runs/aarau_ric/routed_16.png)

*`aarau_ric` routed in run aarau_ric_r16, before its ECO rounds (`make
aarau_ric-routed-picture`); r17's route is the same (same overflow, same
marker). The band of top logic north of the quad, the central channel of
11.952 µm and the middle channel, and the keep-out in the northeast
corner.*

The release run was one `make release` on a fresh clone of `7adfa9b`, with
an empty build folder, no variable set and the thread counts that the make
rules pin. It ran from 05:03 to 10:01 UTC on 26 December 2026 and built
both levels, ran the sign-off command with its release bars at both, the
reset and scan simulations, the own checks and the hand-off (record
`runs/aarau_ric/route_12.rst`). Its runs are ric_antenna_eco_09 with its
sign-off ric_antenna_signoff8, and aarau_ric_r15 with its sign-off
aarau_ric_signoff13:

- The partition `ric_antenna` passes with the release bars (SIGNOFF PASS,
  27 checks), with the same figures as ric_antenna_eco_07 and its runs
  ric_antenna_signoff4 to signoff8.
- The top fails (SIGNOFF FAIL, 25 checks pass). **Routing is clean** (0
  router violations, LVS clean, DRC 0), and the clocks, IR, power, rtl, sdc
  and front-end checks pass. It misses setup at SS by 93.7 ps on 9 endpoints
  in lane 0's `u_product` (the new ECO sequence's last setup repair was its
  place round), shift hold at SS by 4.3 ps on two DFE inputs, the slew limit
  at 82 pins at SS, and the record row. The routing check also fails on its
  pending row from r14, which now matches nothing.
- The reset simulation, the partition's scan simulation and the top's (16
  of 16 chains, 30,409 flops) pass.
- Own checks: utilization (51.9%) and SLVT share (11.0%) pass; the clock
  report, flat timing and the crossing report fail (open list below).
- The hand-off package was built from the release run's databases, and its
  check passes (check_package PASS) on the package rebuilt from the same
  databases with the release run's names in its manifest: the make defaults
  of `7adfa9b` still named the earlier release run's (the release run's own
  package passed its check too).

Before the release run, runs aarau_ric_r13 and aarau_ric_r14 kept the
previous release run's route (r12, commit `a1b1909`) and ran ECO rounds on
it with variables set, so they were stepping stones. r14 (record
`runs/aarau_ric/route_11.rst`) passed setup and hold in both modes and the
clocks check, with one router marker and 68 slew pins open, after a place,
two ports, a third design, two shift and a route round. The release run's
default sequence (design, place, ports, shift, shift_ss, route) ran from the
route in one go for the first time: its design and place rounds took setup
from -238.2 to -93.7 ps, where r14's sequence had a third design round after
its place round.

The top has one clk_root trunk to the quad's centre with the dividers and
their muxes there, and every `ric_clkgen` register except the two divider
flops on the balanced tree (run aarau_ric_r7, record
`runs/aarau_ric/route_04.rst`), clk_d2's channel registers on a tap of
their own (r8, `route_05.rst`), RTL forms that the sign-off's rtl proof
reads as synthesis does (r9, `route_06.rst`), a core at the die area goal's
upper end (r10, `route_07.rst`), ECO rounds that estimate the nets they
make and a long-wire slew pass (r11, `route_08.rst`), the matrix column's
two SRAMs parted by 0.96 µm, far clock pins on a buffer of their own and
two design rounds (r12, `route_09.rst`), and the place and ports rounds
(r14, `route_11.rst`).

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
core of 291.82 × 276.48 µm. Since four placements at that outline
overflowed, the core takes the die area goal's upper end less half a
percent: 291.816 × 281.070 µm (82,021 µm², aspect 1.038, within the goal of
79,236 to 82,470 µm²), with the top at 49.4% after synthesis. The
specification's Sizes section derives it.

Top figures below come from the release run's aarau_ric_r15 (commit
`7adfa9b`, RTL `f06dbbe`), its sign-off aarau_ric_signoff13 or the own
checks on it, where the run column names them; r14's figures (sign-off
aarau_ric_signoff11) stand in parentheses. Partition sign-off figures come
from run r17's ric_antenna_eco_11 and ric_antenna_signoff10, laid out from
the mended RTL of `053b7bd`; the partition's own-script figures (SLVT share,
insertion, skew, worst slew) from RTL `0950ce1` in run ric_antenna_eco_07,
which the release run's ric_antenna_eco_09 reproduced; bench figures from
`f06dbbe`.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672, and at most 676 for a round across a sync strobe | bench, workload; `make defects` (sync_round_12) |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| coverage, lines and branches | 90% | passes at both levels (top 99.8% lines) | signoff coverage, ric_antenna_signoff8 and aarau_ric_signoff13 |
| mutants caught, top (all, control) | 85%, 70% | 30 of 30, 19 of 20 (also on the mended RTL of `6054ef6`) | signoff mutants, aarau_ric_signoff13; `--only coverage,mutants` on `6054ef6` |
| mutants caught, partition (all, control) | 85%, 70% | 27 of 30, 16 of 20 | signoff mutants, ric_antenna_signoff8 and ric_antenna_signoff10 |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks (the release run's ric_antenna_signoff8 also with the release bars) | ric_antenna_signoff10 |
| partition cells at synthesis | 48,000 planned, 72,000 at most | 40,372 | ric_antenna_signoff10 |
| partition utilization, routed | 58% | 60.9% (the sign-off's figure; the own script read 60.5% on ric_antenna_eco_09) | ric_antenna_signoff10 |
| partition setup WNS at SS | 0 | +23.8 ps | ric_antenna_signoff10 |
| partition hold WNS at FF | 0 | +2.6 ps | ric_antenna_signoff10 |
| partition worst slew at FF | 320 ps | 242.8 ps | ric_antenna_eco_07 |
| partition insertion from pin at SS, clk_root / clk_d2 / clk_d4 | 220 ps share | 263.1 / 256.9 / 266.9 ps (over the share) | ric_antenna_eco_07 |
| partition skew at SS | 50 ps share of 100 | 20.7 / 24.7 / 9.9 ps | ric_antenna_eco_07 |
| partition DRC, IR drop, power | 0, 1% | 0, 0.64%, 10.9 mW | ric_antenna_signoff10 |
| partition SLVT share | 28% | 16.2% | ric_antenna_eco_09, own script |
| partition scan shift | every chain | 3 of 3 chains pass | scan-sim, run r17 |
| top cells at synthesis | 103,000 planned, 154,500 at most | 102,689 | aarau_ric_signoff13 |
| top utilization, core aspect | 52% ± 3, 1.2 | 51.9% routed, 1.038 | own script on aarau_ric_r15 |
| top SLVT share | 28% | 11.0% (whole chip 14.2%) | own script on aarau_ric_r15 |
| top global route overflow | 0 | 9,961 (CUGR, open; the same placement since r12) | aarau_ric_r15 |
| top detailed route | 0 violations | **0** (r14 1) | aarau_ric_signoff13 |
| top LVS | clean | clean | aarau_ric_signoff13 |
| top DRC | 0 | 0 | aarau_ric_signoff13 |
| top routed setup at SS, func | 0 | -93.7 ps on 9 endpoints, lane 0's `u_product` `b_i_r[7]` to `m_sum[47]` (open; r14 +1.0) | aarau_ric_signoff13 |
| top routed hold at SS / TT / FF, func | 0 | +16.2 / +15.2 / +6.4 ps (r14 +19.3 / +15.8 / +6.4) | aarau_ric_signoff13 |
| top routed hold at SS / TT / FF, shift | 0 | -4.3 / +4.5 / +6.4 ps, SS on `dfe_data[114]` to `u_sample_io.rx_data[114]` and one more (open; r14 +7.7 / +12.3 / +6.0) | aarau_ric_signoff13 |
| top slew and capacitance over limit at SS | 0 pins | 82 and 0, worst 0.735 ns at a DFE input repeater (open; r14 68) | aarau_ric_signoff13 |
| top clock port skew | 5% of the period | passes: clk_root 33.2 ps against 40.7 (r14 34.5), clk_d2 14.4 and clk_d4 3.5 ps | aarau_ric_signoff13 |
| top clock slew | 60 ps | passes: 41.2 ps at TT (r14 51.4) | aarau_ric_signoff13 |
| top IR drop, fed at the bumps | 2% | 1.08% on VDD, 1.84% on VSS | aarau_ric_signoff13 |
| top power, estimate | . | 128.7 mW | aarau_ric_signoff13 |
| top scan shift | every chain | 16 of 16 chains, 30,409 flops | scan-sim-aarau_ric, release run |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 601.8 / 627.1 / 605.8 ps, clk_root open (r14 594.5 / 624.5 / 599.0) | own script on aarau_ric_signoff13 |
| flat skew over both levels at SS, clk_root / clk_d2 / clk_d4 / pclk | 100 ps | 58.9 / 77.1 / 17.8 / 191.7 ps, pclk open (231.0 at FF; r14 57.6 / 79.3 / 17.4 / 180.3) | own script on aarau_ric_signoff13 |
| flat skew across the partitions at SS | 100 ps | 21.4 / 25.3 / 11.4 ps | own script on aarau_ric_signoff13 |
| divided clocks against clk_root at crossing flops, worst of SS and FF | 80 ps | 60.1 ps (r14 59.3) | own script on aarau_ric_signoff13 |
| flat timing, func, setup at SS / hold at FF | 0 | -93.7 ps (the top's own miss) and -16.1 ps on clk_root at the top (flat only) / -15.5 ps (clk_d4 inside the partitions) (open; r14 -16.8 / -15.1) | own script on aarau_ric_signoff13 |
| flat timing, shift, hold at SS / FF | 0 | -67.2 / -48.1 ps inside the partitions (open; r14 -64.4 / -45.5) | own script on aarau_ric_signoff13 |

Placed and clock-tree figures of the top use placement parasitics and the
partition's views, so they are estimates. The SRAM views are typical only,
so every figure that rests on SRAM timing is an estimate too.

## Open

- **Layout of the mended RTL.** Run aarau_ric_r17 had not ended at this
  commit: its ECO rounds were still running, and the top's sign-off, scan
  simulation, own checks and hand-off follow them. The items below are the
  release run's and may change with it. On r17's own extractions the top
  is left with functional hold at FF of -12.8 ps after the ports round
  (the repair closed it to +10.0 ps on the placement estimate of its 1,781
  buffers), shift hold at FF of -5.8 ps after the shift round, six slew
  pins at SS after the second design round (three of its resized drivers
  found no site and took their old size again), shift hold at SS of -21.0
  ps after the shift_ss round, setup at SS of -145.4 ps after the hold
  rounds (their buffers were placed with no setup view of SS; +4.9 ps
  before them), and the one router marker at `apb_paddr[11]` that
  `b7d8bb2` removes for the next run. The sign-off's
  crossing check of the new reset synchronizers (a `reset` entry to their
  first stages and an `other` entry for the pins' path through the gates,
  in `signoff/aarau_ric.toml`) passed on r16's globally placed top
  (`--only crossings` with the placed database in place of the final one),
  the gates' path taken on its reason and not verified.
- **Partition assertions in capture.** The partition has `scan_en` but no
  `scan_mode` port, so its assertions of clock ratios switch off in shift
  only. With `scan_mode` 1 and `scan_en` 0 they are live while every domain
  runs on scan_clk; the block has no capture mode of its own.
- **Directed tests outside the mutation check.** `make defects` runs beside
  the sign-off's bench, whose limits (twelve runs under 40 s) leave no room
  for its power-up seeds and sweeps, so the mutation check does not count it.

The items below stand in the release notes with their figures, their
reasons and what would close them; the records are
`runs/aarau_ric/route_04.rst` (r7) to `route_12.rst` (the release run).

- **Setup at SS**, -93.7 ps on 9 endpoints in lane 0's `u_product`
  (`b_i_r[7]` to `m_sum[47]`), the path family that r13 missed by 87.5 ps.
  The release's default rounds repair setup only in their design and place
  rounds (-238.2 to -162.5 to -93.7 ps); on r14's route a design round after
  the place round took -5.9 to +1.0 ps. A second design round after the
  place round would close it.
- **Shift hold at SS**, -4.3 ps on two DFE inputs (`dfe_data[114]` into
  `u_sample_io.rx_data[114]`): the shift_ss round's repair left them after
  its route (-25.7 to -4.9 ps on its own extraction).
- **Slew.** 82 pins at SS, on the DFE input nets' repeater chains, which run
  from the middle channel's western end up over u_ant0 to the band and back
  to `u_sample_io.rx_data` at the channel cross, and on long or detoured
  nets with weak drivers: the design repair judges its fix on the placement
  estimate of the nets it touches, which knows nothing of the router's
  detours.
- **Global route overflow**, 9,961 on the same placement since r12 (r6
  13,043 to r11 6,673); the detours that make the slew misses come from it.
- **Clocks, own report.** pclk's skew over both levels is 191.7 ps at SS
  (231.0 at FF): the far clock pin step hung two pclk groups of the
  `u_regs` held registers, about 90 µm north of the pclk tree, on one long
  tree net with eight other leaves. clk_root's latest register arrives at
  601.8 ps at SS against 595: the ports round moved five port registers
  ahead of the tap's last delay buffer, and the registers left behind it
  arrive later (r14 594.5 ps).
- **Flat timing and the crossing report.** Besides the top's own setup miss:
  clk_root setup -16.1 ps at SS at the top, flat only (the path from
  `u_clkgen.sync_pin` to `scan_out[0]`, whose output budget the flat
  session refers to a register at the flat mean arrival); hold -15.5 ps at
  FF and -8.9 ps at SS on clk_d4 inside the partitions (20.0 and 31.3 ps
  worse flat than alone: the top delivers clk_d4 later than clk_root at the
  partitions' crossing flops, within its crossing budget, while the
  partition times its crossings with 8 ps of uncertainty); shift hold -48.1
  ps at FF and -67.2 ps at SS inside the partitions, where scan_clk reaches
  a partition's three clock pins over separate paths. The crossing report
  passes every pair level by level except the top's own setup miss, and
  fails on the same flat pairs.
- **Partition insertion.** The partition's own tree takes 263 ps from its
  corner pin against a 220 ps share; the flat insertion limits of clk_d2
  and clk_d4 hold all the same.
- **Record.** `runs/signoff.csv` has no row for the top: its figures are
  recorded by a whole run with `--record` once the top passes.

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
| `make defects` | directed tests at the top's ports: symbol order, early `agg_tlast`, slot grid changes, power-up from a random state, APB reads against `rst_n`, strobes across rounds, `presetn` during an access and scan shift |
| `make scan-sim` | scan shift simulation through every chain of the partition |
| `make ric_antenna-route` | the partition through clock tree and routing to GDS |
| `make ric_antenna-eco` | the slew repair on the routed partition (flow variant `eco`) |
| `make ric_antenna-views` | LEF and Liberty (one session a corner) of the repaired partition |
| `make ric_antenna-views-cts` | early views from the partition's clock-tree database, on which the top is placed |
| `make aarau_ric-place` | the top through detailed placement on the partition's views |
| `make aarau_ric-check` | floorplan checks of the final routed top: channels within 12 µm, the keep-out free of cells and of shapes on M1 to M7, utilization, pin sides, signal pins 0.1 µm clear of obstructions on their layer, orientations and layers |
| `make aarau_ric-check-settings` | the channels and the keep-out that the flow's settings give, without a database (run in CI) |
| `make aarau_ric-place-congestion` | CUGR global route of the placed top, read for congestion only |
| `make aarau_ric-cts` | the top's clock trunks, trees and repair after them |
| `make aarau_ric-route` | the final partition abstract, then the top's route to GDS (the router stops after pass 7; `AR_ROUTE_LAST_PASS=N` sets another pass and skips the antenna repair) |
| `make aarau_ric-eco` | ECO rounds on the routed top (slew at its cause on the SPEF, then slew and setup at SS, a place round that moves the cells of failing setup paths before the same repair and a second design round after it, a ports round for clk_root's port registers and far clock leaves with hold at FF, shift hold at FF and at SS, and a route round for what their routes left; a clock round can be named) to GDS, read again with the final partition LEF |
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
