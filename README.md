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
took CUGR's overflow on the placed design from 7,097 to 2,386 and after the
tree from 15,893 (r9) to 6,091. Synthesis ran on RTL `f06dbbe`, and
placement, tree, route, the three ECO rounds (design, hold, shift) and the
final steps ran by the flow of `ceee450` (`make aarau_ric-route
aarau_ric-eco` with their defaults). Its whole sign-off
run aarau_ric_signoff6 passes LVS, DRC, IR, grid, macros, bench,
coverage, mutants, gatesim, equivalence, crossings, levels, the die area
goal and, for the first time, the rtl check (42 of its 35,960 compare
points rest on 20,000 random cycles rather than a proof). Func hold passes at every
corner. What remains is small against r9: setup -46.5 ps at SS on 3
endpoints, shift hold on the `dfe_data` input ports (-103.5 ps at SS),
164 slew pins, the one router marker at u_matrix1's SRAM pin that r7 to
r10 share, clk_root's port skew and clock slew, and the scan port budgets.
The LVS and rtl checks failed in that run only because their pending rows
still stood. The rows were removed, and a run of those two checks alone
then passes (`--only lvs,rtl`). Every other check that fails stands in
`signoff/pending` with its figure.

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

Top figures below come from run aarau_ric_r10 (RTL and synthesis
`f06dbbe`, placement through the final steps by the flow of `ceee450`) and its whole sign-off run
aarau_ric_signoff6, and the flat figures from the project's own scripts on
that run; r9's figures stand in parentheses where they differ. Partition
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
| top utilization, core aspect | 52% ± 3, 1.2 | 51.4% routed, 1.038 (r9 53.7%, 1.053) | own script on aarau_ric_r10 |
| top SLVT share | 28% | 11.0% (whole chip 14.2%) | own script on aarau_ric_r10 |
| top global route overflow | 0 | 6,091 (CUGR, open; r9 15,893, r8 12,229, r7 18,822, r6 13,043) | aarau_ric_r10 |
| top detailed route | 0 violations | 1 after the ECO rounds, the M4 spacing at u_matrix1's SRAM pin (open; r9 16) | aarau_ric_signoff6 |
| top LVS | clean | clean (r9 2 M2 shorts) | aarau_ric_signoff6 and its --only lvs,rtl run |
| top DRC | 0 | 0 (174 of 870 windows) | aarau_ric_signoff6 |
| top routed setup at SS, func | 0 | -46.5 ps, 3 endpoints: u_clkgen.divider_d2 from rst_root's synchronizer, and two engine lane paths at -4.0 and -2.9 ps (open; r9 -714.0), TT and FF pass | aarau_ric_signoff6 |
| top routed hold at SS / TT / FF, func | 0 | passes at every corner (r9 -22.4 / -38.8 / -72.4 ps) | aarau_ric_signoff6 |
| top routed hold at SS, shift | 0 | -103.5 ps on the dfe_data input ports, output hold -3.8 ps at FF (open; r9 -31.4 and -86.1) | aarau_ric_signoff6 |
| top slew and capacitance over limit at SS | 0 pins | 164 and 0 (open; r9 1,098 and 1) | aarau_ric_signoff6 |
| top clock port skew | 5% of the period | clk_root 44.6 ps against 40.7 (open), clk_d2 and clk_d4 pass | aarau_ric_signoff6 |
| top clock slew | 60 ps | 104.9 ps at TT, 13 pins (open; r9 155.7) | aarau_ric_signoff6 |
| top IR drop, fed at the bumps | 2% | 1.13% on VDD, 1.87% on VSS | aarau_ric_signoff6 |
| top power, estimate | . | 128.2 mW | aarau_ric_signoff6 |
| top scan shift | every chain | 16 of 16 chains, 30,409 flops | scan_sim.sh on aarau_ric_r10 |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 558.4 / 631.3 / 600.6 ps (r9 587.8 / 714.8 / 611.3) | own script on aarau_ric_signoff6 |
| flat skew over both levels at SS, clk_root / clk_d2 / clk_d4 / pclk | 100 ps | 27.8 / 88.0 / 51.9 / 379.8 (open) ps (r9 56.6 / 168.6 / 23.6 / 161.5) | own script on aarau_ric_signoff6 |
| flat skew across the partitions at SS | 100 ps | 21.7 / 25.7 / 11.5 ps | own script on aarau_ric_signoff6 |
| divided clocks against clk_root at crossing flops, worst of SS and FF | 80 ps | 45.7 ps | own script on aarau_ric_signoff6 |
| flat timing, func, setup at SS / hold at FF | 0 | -66.3 / -6.0 ps (open; r9 -714.0 / -72.4) | own script on aarau_ric_signoff6 |
| flat timing, shift, hold at SS / FF | 0 | -88.1 / -62.4 ps (open; r9 -64.1 / -80.6) | own script on aarau_ric_signoff6 |

Placed and clock-tree figures of the top use placement parasitics and the
partition's views, so they are estimates. The SRAM views are typical only,
so every figure that rests on SRAM timing is an estimate too.

## Open

Each item stands in `signoff/pending` with its figure; the records are
`runs/aarau_ric/route_04.rst` (r7) to `route_07.rst` (r10).

- **Global route overflow.** Four placements at the 52% outline
  overflowed (r6 13,043, r7 18,822, r8 12,229, r9 15,893). The core at the
  die area goal's upper end took r10 to 6,091, and its routed nets lost
  most of r9's detours (setup -238.7 ps before the ECO rounds against
  -810.6), but the overflow is not zero and detailed routing was started
  from it. The rest is spread over the band's M3 and M4 and at the channel
  cross, and the goal leaves no more room.
- **Setup and slew.** After the design round 3 endpoints miss setup at SS
  (-46.5 ps worst, a reset synchronizer into the divider flop
  `u_clkgen.divider_d2`, which is clocked about 370 ps ahead of the tree
  as a clock source) and 164 pins miss the slew limit, on nets whose
  buffering repair could not rebuild (RSZ-0075).
- **Shift hold at the input ports.** The shift round loads only the fast
  corner, so the `dfe_data` input ports into `u_sample_io.rx_data` still
  miss hold at SS (-103.5 ps, 91 endpoints) and TT; a shift round at the
  slow corner is the next step.
- **Router marker.** The M4 spacing at u_matrix1's SRAM pin
  (231.79, 239.06 µm) that r7 to r10 left at the same pin.
- **Clock skew over both levels.** clk_root's port skew (44.6 ps against
  40.7) is set by the two divider flops, which pull the command's mean
  arrival below the tree's registers. The clock slew (104.9 ps at TT, 13
  pins, worst `u_regs.held_word[7]`) sits on pclk registers; a trial on
  r9's placement found such registers 82 to 94 µm from their leaf driver.
  pclk's skew over both levels is 379.8 ps at SS; the other three domains
  now pass (clk_d2 88.0 ps, r9 168.6). r10's tree ran without the clock
  script changes that a trial on r9's placement found (pclk's `u_sync_rst_p` on a copy of the local tap
  that bypassed its delay buffers, balance by mean arrival,
  `clk_d2_mux_out` unbuffered); those changes are in the flow for the next
  placement and are described in `route_07.rst`.
- **Scan port budgets** in func mode (the sdc row), and the record row.
- **Partition insertion.** The partition's own tree takes 263 ps from its
  corner pin against a 220 ps share. The flat insertion limits hold all
  the same.
- **Hand-off and release.** The package was rebuilt from r10 and
  ric_antenna_eco_07 (`make handoff`, sign-off runs aarau_ric_signoff6 and
  ric_antenna_signoff6). Its check passes, and fails as it should on the
  broken copy (`make handoff-check handoff-check-selftest`). The
  integration notes' tables and open items come from the same package.
  `make signoff` has not run in one go, and the release has not started.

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
| `make signoff` | every level to GDS, the sign-off command at both levels, the reset and scan simulations, the own checks and the hand-off, independent steps side by side (`scripts/signoff_all.sh`, logs in `build/signoff_all`) |
| `make release` | the same run with the sign-off command's release bars (`--release`), under which an open item fails |
| `make handoff` | GDS, netlists, constraints, views, SPEF and crossing report for integration |

`build/` holds every result. The documents are in `doc/` (specification,
interface, integration notes and the design review table), and the records
of the runs in `runs/`.
