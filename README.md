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
  place round and, since r18, a slew round before the hold rounds
  (design, place, design2, slew, ports, shift, shift_ss, route);
- the partition's slew repair passes on a routed database that has no
  slew or capacitance violation unchanged.

**The layout of the mended RTL is not signed off.** Run **aarau_ric_r18**
(record `runs/aarau_ric/route_14.rst`) is the whole sign-off of the mended
RTL: one `make signoff` in the clone and build folder of run aarau_ric_r17
(record `runs/aarau_ric/route_13.rst`), which had built both levels from an
empty build folder on a fresh clone of `053b7bd` and ended with its session
in its route round. r18 keeps r17's partition ric_antenna_eco_11, the top's
synthesis, placement, trees, route and its design, place and design2
rounds, and runs the new rounds slew, ports, shift, shift_ss and route with
the flow of `37d99be` (`make signoff AR_ECO_FROM=eco_slew
"AR_ECO_ROUNDS=ports shift shift_ss route"`, after a first start of the
same command from `eco_design2` had run the slew round). It ran from 12:13
to 15:02 UTC on 27 December 2026. Its sign-offs are ric_antenna_signoff11
and aarau_ric_signoff16.

- The partition ric_antenna_eco_11, built from the mended RTL, gives
  **SIGNOFF PASS** (27 checks, ric_antenna_signoff11): setup +23.8 ps at
  SS, hold +2.6 ps at FF, cell area 5,652.1 µm², utilization 60.9%, 0
  router violations, DRC 0, IR drop 0.64%, power 10.9 mW. Its scan
  simulation (3 of 3 chains) and the four-state reset simulation pass.
- The top gives **SIGNOFF FAIL** (aarau_ric_signoff16, 23 checks pass).
  **Setup passes** at every corner (+1.9 ps at SS, +147.2 at TT, +207.2 at
  FF), and so does functional hold (+34.1 / +18.7 / +8.0 ps at SS / TT /
  FF); 0 router violations, DRC 0, the floorplan check passes on the final
  database (every signal pin at least 0.1 µm from an obstruction on its
  layer), and the clocks, IR (1.80%), power (129.4 mW), crossings, rtl,
  gate simulation, coverage and mutant checks pass. It misses:
  - routing, LVS and parasitics: **2 nets open**, `net17893` and
    `net17894`, at the inputs of `ric_slew_buffer_56` and `_57`, two of
    the buffers that r17's design round put beside drivers with no
    stronger size: the two nets were never routed (no wire, no guide);
  - shift hold: -5.3 ps at SS on 6 DFE inputs (`dfe_data[111]` into
    `u_sample_io.rx_data[111]` worst), and -16.3 ps at FF on 8 endpoints
    (`agg_tdata[37]` into `u_agg_rx.beat_data[37]` worst), aggregation
    stream inputs that the shift repair leaves out (`shift_ports.tcl`);
  - slew: 1 pin at SS and TT (`hold18076/A`, 426 ps at SS against 320),
    7 at FF (clk_d2 leaf buffers' inputs, at most 332 ps);
  - the record row.
- The top's scan simulation passes (16 of 16 chains, 30,432 flops). Of
  the own checks, utilization (52.5%) and SLVT share (12.2%) pass; flat
  timing, the crossing report, the clock report and the clock budget stop
  on the two open nets' missing parasitics. The hand-off package was
  built from r18's databases and its check passes (check_package PASS);
  the integration notes' tables come from it (`make handoff-doc`).
- ECO rounds, each round's own extraction after its route; setup at SS
  from a probe of each round's database with the functional SDC:

  | round (corner) | before | after its route | new or resized cells | router |
  |---|---|---|---|---|
  | slew (SS) | setup +4.9 ps; 6 slew pins | setup +4.9 ps; no slew pin | 3 (hold buffers to BUFx4) | 1 |
  | ports (FF) | func hold -63.2 ps | func hold -12.8 ps; setup at SS +1.9 ps | 1,782 | 4 |
  | shift (FF) | shift hold -32.2 ps | shift hold -5.3 ps; func hold at FF +8.0 ps, setup at SS +1.9 ps | 233 | 1 |
  | shift_ss (SS) | shift hold -40.5 ps | shift hold -5.3 ps | 412 | 1 |
  | route (SS) | 4 pins moved one track off the obstructions, 4 nets routed again | setup +1.9 ps, func hold +34.1 ps, no slew pin | 0 | 0 |

- The ports round's hold repair at FF keeps a setup guard: the data
  cells' late delays scaled by their SS to FF ratio by threshold voltage
  (LVT 2.0, RVT 2.15, SLVT 1.8, the partition 1.9), so that the setup
  slack it keeps stands for SS's. On r17, with no guard, the same repair
  put 20 hold buffers on lane 1's adder carry chain (`u_update.sum_a[32]`)
  and took setup at SS from +4.9 to -145.3 ps; with one factor of 1.9 for
  every cell, -56.5 ps; with the guard by threshold voltage, +1.9 ps.
- The hold repairs close their estimates to their margins (10 ps at FF,
  35 ps at SS), and the routes lose 20 to 40 ps of it at the DFE inputs:
  the step that moves new cells off blocks onto rows takes a hold buffer
  to the pin it drives after the repair has timed it driving the long
  wire, so it then drives a short one.
- The route round moved the four pins that the floorplan check of
  `b7d8bb2` finds too close to an obstruction on r17's floorplan
  (`apb_paddr[11]`, `scan_out[10]`, `dfe_data[0]`, `fh_data[0]`) one
  track away (`eco_pins.tcl`) and routed their nets again: the marker at
  `apb_paddr[11]` is gone. The step serves floorplans placed before
  `b7d8bb2`; one placed at this commit ends its pin groups 0.2 µm short of
  the obstructions and has no pin to move.
- r18 is not what `make signoff` gives from an empty build at this
  commit: that run places the top's pins with the margin of `b7d8bb2`
  and runs every round from the design round on. It has not been made
  (about seven hours from an empty build in r17).

![aarau_ric_r18 routed](runs/aarau_ric/routed_18.png)

*`aarau_ric` after run aarau_ric_r18's last ECO round (`make
aarau_ric-routed-picture` with `AR_ROUTED_ODB` naming the ECO database),
M6 and M7: the band of top logic north of the quad, the central channel of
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

Top figures below come from run aarau_ric_r18 (RTL and floorplan of
`053b7bd`, ECO rounds of `37d99be`), its sign-off aarau_ric_signoff16 or
the own checks on it, where the run column names them. Partition sign-off
figures come from ric_antenna_eco_11 (laid out in r17 from the mended RTL
of `053b7bd`) and its sign-off ric_antenna_signoff11 in r18; the
partition's own-script figures (SLVT share, insertion, skew, worst slew)
from RTL `0950ce1` in run ric_antenna_eco_07, which the release run's
ric_antenna_eco_09 reproduced; bench figures from the mended RTL in
aarau_ric_signoff16.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672, and at most 676 for a round across a sync strobe | bench, workload; `make defects` (sync_round_12) |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| coverage, lines and branches | 90% | passes at both levels (top 99.6% lines, 99.1% branches) | signoff coverage, ric_antenna_signoff11 and aarau_ric_signoff16 |
| mutants caught, top (all, control) | 85%, 70% | 30 of 30, 19 of 20 | signoff mutants, aarau_ric_signoff16 |
| mutants caught, partition (all, control) | 85%, 70% | 27 of 30, 16 of 20 | signoff mutants, ric_antenna_signoff11 |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks (the release run's ric_antenna_signoff8 also with the release bars) | ric_antenna_signoff11 |
| partition cells at synthesis | 48,000 planned, 72,000 at most | 40,372 | ric_antenna_signoff11 |
| partition utilization, routed | 58% | 60.9% (the sign-off's figure; the own script read 60.5% on ric_antenna_eco_09) | ric_antenna_signoff11 |
| partition setup WNS at SS | 0 | +23.8 ps | ric_antenna_signoff11 |
| partition hold WNS at FF | 0 | +2.6 ps | ric_antenna_signoff11 |
| partition worst slew at FF | 320 ps | 242.8 ps | ric_antenna_eco_07 |
| partition insertion from pin at SS, clk_root / clk_d2 / clk_d4 | 220 ps share | 263.1 / 256.9 / 266.9 ps (over the share) | ric_antenna_eco_07 |
| partition skew at SS | 50 ps share of 100 | 20.7 / 24.7 / 9.9 ps | ric_antenna_eco_07 |
| partition DRC, IR drop, power | 0, 1% | 0, 0.64%, 10.9 mW | ric_antenna_signoff11 |
| partition SLVT share | 28% | 16.2% | ric_antenna_eco_09, own script |
| partition scan shift | every chain | 3 of 3 chains pass | scan-sim, run r18 |
| top cells at synthesis | 103,000 planned, 154,500 at most | 102,973 | aarau_ric_signoff16 |
| top utilization, core aspect | 52% ± 3, 1.2 | 52.5% routed, 1.038 | own script on aarau_ric_r18 |
| top SLVT share | 28% | 12.2% (whole chip 14.6%) | own script on aarau_ric_r18 |
| top global route overflow | 0 | 11,491 (CUGR, open; r17's placement) | aarau_ric_r17 |
| top detailed route | 0 violations, no open net | 0 violations; **2 nets open** (`net17893`, `net17894`) | aarau_ric_signoff16 |
| top LVS | clean | fails on the same 2 open nets | aarau_ric_signoff16 |
| top DRC | 0 | 0 | aarau_ric_signoff16 |
| top routed setup at SS, func | 0 | **+1.9 ps** (lane 1's `op_a_i[0]` to `u_update.sum_a[32]`; TT +147.2, FF +207.2 ps) | aarau_ric_signoff16 |
| top routed hold at SS / TT / FF, func | 0 | +34.1 / +18.7 / +8.0 ps | aarau_ric_signoff16 |
| top routed hold at SS / TT / FF, shift | 0 | -5.3 / +3.1 / -16.3 ps: SS on 6 DFE inputs (`dfe_data[111]` to `u_sample_io.rx_data[111]` worst), FF on 8 aggregation inputs (`agg_tdata[37]` to `u_agg_rx.beat_data[37]` worst) (open) | aarau_ric_signoff16 |
| top slew and capacitance over limit at SS | 0 pins | 1 and 0, `hold18076/A` 0.426 ns at SS; 7 pins at FF, clk_d2 leaf buffers' inputs up to 0.332 ns (open) | aarau_ric_signoff16 |
| top clock port skew | 5% of the period | passes: clk_root 36.6 ps against 40.7, clk_d2 80.1 ps at FF against 81.4, clk_d4 5.8 ps | aarau_ric_signoff16 |
| top clock slew | 60 ps | passes: 38.1 ps at TT | aarau_ric_signoff16 |
| top IR drop, fed at the bumps | 2% | 1.19% on VDD, 1.80% on VSS | aarau_ric_signoff16 |
| top power, estimate | . | 129.4 mW | aarau_ric_signoff16 |
| top scan shift | every chain | 16 of 16 chains, 30,432 flops | scan-sim-aarau_ric, run r18 |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | not read on r18 (the flat session stops: the 2 open nets have no parasitics); release run: 601.8 / 627.1 / 605.8 ps, clk_root open (r14 594.5 / 624.5 / 599.0) | own script on aarau_ric_signoff13; fails to run on aarau_ric_signoff16 |
| flat skew over both levels at SS, clk_root / clk_d2 / clk_d4 / pclk | 100 ps | not read on r18 (the flat session stops: the 2 open nets have no parasitics); release run: 58.9 / 77.1 / 17.8 / 191.7 ps, pclk open (231.0 at FF; r14 57.6 / 79.3 / 17.4 / 180.3) | own script on aarau_ric_signoff13; fails to run on aarau_ric_signoff16 |
| flat skew across the partitions at SS | 100 ps | not read on r18 (the flat session stops: the 2 open nets have no parasitics); release run: 21.4 / 25.3 / 11.4 ps | own script on aarau_ric_signoff13; fails to run on aarau_ric_signoff16 |
| divided clocks against clk_root at crossing flops, worst of SS and FF | 80 ps | not read on r18 (the flat session stops: the 2 open nets have no parasitics); release run: 60.1 ps (r14 59.3) | own script on aarau_ric_signoff13; fails to run on aarau_ric_signoff16 |
| flat timing, func, setup at SS / hold at FF | 0 | not read on r18 (the flat session stops: the 2 open nets have no parasitics); release run: -93.7 ps (the top's own miss) and -16.1 ps on clk_root at the top (flat only) / -15.5 ps (clk_d4 inside the partitions) (open; r14 -16.8 / -15.1) | own script on aarau_ric_signoff13; fails to run on aarau_ric_signoff16 |
| flat timing, shift, hold at SS / FF | 0 | not read on r18 (the flat session stops: the 2 open nets have no parasitics); release run: -67.2 / -48.1 ps inside the partitions (open; r14 -64.4 / -45.5) | own script on aarau_ric_signoff13; fails to run on aarau_ric_signoff16 |

Placed and clock-tree figures of the top use placement parasitics and the
partition's views, so they are estimates. The SRAM views are typical only,
so every figure that rests on SRAM timing is an estimate too.

## Open

Open items of run aarau_ric_r18 (sign-off aarau_ric_signoff16):

- **Two open nets.** `net17893` and `net17894` end at the inputs of
  `ric_slew_buffer_56` and `ric_slew_buffer_57` (on M1, at 88.6, 248.8 µm
  and 159.5, 71.7 µm) without reaching their drivers `_181806_/Y` and
  `_159016_/Y`. The two buffers are among the 65 that the design round put
  beside drivers with no stronger size. Read on each round's database,
  the two nets have no wire and no global-route guide from r17's design
  round on, while the nets of the other 63 such buffers are routed: the
  slew step makes its buffers with `insert_buffer` before the round's
  incremental global route opens, and the detailed router routes only
  nets with guides, so it reported no violation on them. Why these two got
  no guide was not found. The sign-off's routing, LVS and parasitics
  checks fail on them, and the own flat timing, crossing report, clock
  report and clock budget stop on their missing parasitics, so those have
  no figures from r18. A route round that gives the two nets guides and
  routes them would mend them; it was not run.
- **Shift hold.** -5.3 ps at SS on 6 DFE inputs (`dfe_data[111]` into
  `u_sample_io.rx_data[111]` worst): the shift_ss round's repair closed
  its estimate to its 35 ps margin, and its route lost about 40 ps of it.
  The round timed each hold buffer where the resizer put it, driving the
  long wire to the register, and the step that moves new cells off the
  blocks onto rows then took it next to the register, where it drives a
  short wire. Timing and repairing hold again after that move would close
  it; not tried. -16.3 ps at FF on 8 aggregation inputs (`agg_tdata[37]`
  into `u_agg_rx.beat_data[37]` worst), which the shift repair leaves out
  (`shift_ports.tcl`): `beat_data[37]` is clocked 80.1 ps after clk_d2's
  port registers' mean at FF (the port skew limit is 81.4).
- **Slew.** `hold18076/A` at 426 ps at SS (320), a hold buffer of the
  ports round; at FF, seven clk_d2 leaf buffers' inputs up to 332 ps. The
  slew round runs before the hold rounds, and nothing after them repairs
  slew.
- **Global route overflow**, 11,491 on r17's placement (CUGR).
- **Record.** `runs/signoff.csv` has no row for the top: its figures are
  recorded by a whole run with `--record` once the top passes.
- **Partition insertion.** The partition's own tree takes 263 ps from its
  corner pin against a 220 ps share; the flat insertion limits of clk_d2
  and clk_d4 held in the release run all the same.
- **Own flat checks from the release run.** On aarau_ric_r15 (the last
  run they read), flat timing and the crossing report missed clk_root
  setup at the top by 16.1 ps (flat only), clk_d4 hold inside the
  partitions by 15.5 ps at FF and 8.9 ps at SS, and shift hold inside the
  partitions by 48.1 ps at FF and 67.2 ps at SS, where scan_clk reaches a
  partition's three clock pins over separate paths; the clock report
  missed pclk's skew over both levels (191.7 ps at SS against 100) and
  clk_root's flat insertion (601.8 ps against 595). The release notes give
  their reasons.
- **Partition assertions in capture.** The partition has `scan_en` but no
  `scan_mode` port, so its assertions of clock ratios switch off in shift
  only. With `scan_mode` 1 and `scan_en` 0 they are live while every domain
  runs on scan_clk; the block has no capture mode of its own.
- **Directed tests outside the mutation check.** `make defects` runs beside
  the sign-off's bench, whose limits (twelve runs under 40 s) leave no room
  for its power-up seeds and sweeps, so the mutation check does not count it.

The release notes list the release's items with their figures; the records
are `runs/aarau_ric/route_04.rst` (r7) to `route_14.rst` (r18).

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
| `make aarau_ric-eco` | ECO rounds on the routed top (slew at its cause on the SPEF, then slew and setup at SS, a place round that moves the cells of failing setup paths before the same repair and a second design round after it, a slew round that sizes up the drivers of the nets over the limit, a ports round for clk_root's port registers and far clock leaves with hold at FF under a setup guard, shift hold at FF and at SS, and a route round for what their routes left and for signal pins too close to an obstruction; a clock round can be named) to GDS, read again with the final partition LEF |
| `make aarau_ric-routed-picture` | picture of a routed top on M6 and M7 (`AR_ROUTED_ODB`, the route's database by default; `AR_ROUTED_PICTURE`) |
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
