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

The top was rebuilt with a new clock structure (one clk_root trunk to the
quad's centre, the dividers and their muxes there, every `ric_clkgen`
register except the two divider flops on the balanced tree) and the routing
fixes at the channel cross in run aarau_ric_r7 (flow of commit `ee2a792`,
final report and GDS after the supply cleanup of `741aa7f`, record
`runs/aarau_ric/route_04.rst`). Its whole sign-off run on the route itself,
without an ECO round (aarau_ric_signoff3), finds LVS and DRC clean for the
first time, one router marker, clock port skew only on clk_root (44.5 ps
against 40.7) and the flat clock report within its insertion and crossing
limits except on clk_d2. It stays open on setup (-279.4 ps at SS), hold
(-152.3 ps at FF), slew (1,492 pins), IR drop (5.43%), the rtl proof, the
scan ports' budgets and the clock slew of pclk's synchronizers. Every miss
stands in `signoff/pending` with its figure.

Run aarau_ric_r8 (flow of commit `4d56d22`, record
`runs/aarau_ric/route_05.rst`) placed and routed the same synthesis again
with the fixes that r7's sign-off called for: clk_d2's registers in the
channels on a tap and tree of their own, pclk's two taps balanced, hold
repaired at the fast corner alone, the cross's half rows back and the
straps at the partitions' M5 pins cut back instead of left out. Its global
route overflowed less (12,229 against 18,822) and its detailed route ended
with one marker. It went to the ECO variant through the refresh and final
steps only, with no repair round (`make aarau_ric-eco AR_ECO_ROUNDS=`, in
the variant `eco2` so that the first try's database stayed for comparison).
Its whole sign-off run aarau_ric_signoff4 (`-D variant=eco2`) passes the
grid, macros, LVS and the clock insertion and crossing limits, and takes
hold at FF from -152.3 to -38.1 ps. Setup (-315.8 ps), slew (1,316 pins)
and the rest stay open, since the ECO repair rounds have not run on r8.
With LVS and DRC clean, their pending rows are gone, so every check that
fails in aarau_ric_signoff4 now stands in `signoff/pending`. The run's own
verdict was SIGNOFF FAIL only because those two rows were still listed.

**RTL freeze** was declared at commit `0950ce1`. Commit `507a0b4` changed
`rtl/ric_clkgen.sv` after it, for the flat clock report of run
aarau_ric_eco1 (divided clocks 549.8 and 833.0 ps off clk_root at crossing
flops, against 80): the divider flops copy a counter on the balanced tree,
cycle for cycle the same, with bench, coverage and mutants passing
(30 of 30, 19 of 20). A later RTL change needs a reason from a report, a
review or a failing test, and its commit and run record give that reason.
Coverage of lines and branches (the command's coverage check, 90%) runs in
CI at both levels from this freeze on.

The die area that the 52% target gives with this RTL is a core of
291.870 × 276.750 µm (80,775 µm², aspect 1.054, within the die area goal
of 79,236 to 82,470 µm²). The specification's Sizes section derives it.

Top figures below come from run aarau_ric_r8 (RTL `507a0b4`, synthesis of
run aarau_ric_r7 by the flow of `ee2a792`, placement, trees and route by
the flow of `695c5c4`, final steps by `4d56d22`) and its whole sign-off run
aarau_ric_signoff4, and the flat figures from the project's own scripts on
that run. Partition figures come from RTL `0950ce1` (unchanged for the
partition since `4a5e621`) in run ric_antenna_eco_07, which run
ric_antenna_signoff4 reproduced, and bench figures from `507a0b4`.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672 | bench, workload |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| coverage, lines and branches | 90% | passes at both levels | signoff coverage, ric_antenna_eco_07 and aarau_ric_signoff3 |
| mutants caught, top (all, control) | 85%, 70% | passes | signoff mutants, aarau_ric_signoff3 |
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
| top cells at synthesis | 103,000 at most | 102,602 | aarau_ric_r7 synthesis, used by r8 |
| top utilization, core aspect | 52% ± 3, 1.2 | 53.6% routed, 1.054 | own script on aarau_ric_r8 |
| top SLVT share | 28% | 12.6% (whole chip 14.8%) | own script on aarau_ric_r8 |
| top global route overflow | 0 | 12,229 (CUGR, open; r7 18,822, r6 13,043) | aarau_ric_r8 |
| top detailed route | 0 violations | 1, M4 spacing at an SRAM pin (open) | aarau_ric_signoff4 |
| top LVS | clean | clean | aarau_ric_signoff4 |
| top DRC | 0 | 0 (168 of 840 windows) | aarau_ric_signoff4 |
| top routed setup at SS, func | 0 | -315.8 ps, 48 endpoints (open; r7 -279.4) | aarau_ric_signoff4 |
| top routed hold at SS / TT / FF, func | 0 | -11.3 / -27.4 / -38.1 ps (open; r7 -152.3 at FF) | aarau_ric_signoff4 |
| top routed hold at SS, shift | 0 | -67.2 ps (open), FF passes | aarau_ric_signoff4 |
| top slew and capacitance over limit at SS | 0 pins | 1,316 and 6 (open) | aarau_ric_signoff4 |
| top clock port skew | 5% of the period | clk_root 44.1 ps against 40.7 (open), clk_d2 and clk_d4 pass | aarau_ric_signoff4 |
| top clock slew | 60 ps | 175.7 ps at TT, 15 pins (open) | aarau_ric_signoff4 |
| top IR drop, fed at the bumps | 2% | 1.16% on VDD, 1.73% on VSS (r7 5.43%) | aarau_ric_signoff4 |
| top power, estimate | . | 128.6 mW | aarau_ric_signoff4 |
| top scan shift | every chain | 16 of 16 chains, 30,421 flops | scan_sim.sh on aarau_ric_r8 |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 571.3 / 709.0 / 617.8 ps | own script on aarau_ric_signoff4 |
| flat skew over both levels at SS, clk_root / clk_d2 / clk_d4 / pclk | 100 ps | 21.5 / 140.1 (open) / 59.5 / 245.8 (open) ps | own script on aarau_ric_signoff4 |
| flat skew across the partitions at SS | 100 ps | 21.5 / 26.0 / 10.0 ps | own script on aarau_ric_signoff4 |
| divided clocks against clk_root at crossing flops, worst of SS and FF | 80 ps | 72.2 ps | own script on aarau_ric_signoff4 |
| flat timing, func, setup at SS / hold at FF | 0 | -315.8 / -38.1 ps (open) | own script on aarau_ric_signoff4 |
| flat timing, shift, hold at SS / FF | 0 | -102.6 / -75.9 ps (open) | own script on aarau_ric_signoff4 |

Placed and clock-tree figures of the top use placement parasitics and the
partition's views, so they are estimates. The SRAM views are typical only,
so every figure that rests on SRAM timing is an estimate too.

## Open

Each item stands in `signoff/pending` with its figure; the records are
`runs/aarau_ric/route_04.rst` (r7) and `route_05.rst` (r8).

- **ECO repair rounds on r8.** The design, hold and shift rounds of
  `make aarau_ric-eco` have not run on r8, so the route's own setup
  (-315.8 ps on an engine multiplier path), slew (1,316 pins, worst on the
  unbuffered scan_mode net at the pclk mux) and hold (-38.1 ps at FF, scan
  inputs of the engine's SRAM write data) stand. On r7 the design round's
  detailed route was killed for memory (30 GB) beside a sign-off run, so a
  round and a sign-off run must not share the machine.
- **Global route overflow.** Three placements (r6 13,043, r7 18,822, r8
  12,229) overflowed on M4 just west of the channel cross, where the
  partitions' corner pins meet. The detailed router still ends with one
  marker, but the nets it detours give most of the slew and setup misses.
- **Clock skew over both levels.** clk_d2's channel registers arrive at
  607.5 to 709.0 ps at SS against the partitions' 568.9 to 594.9 (140.1 ps),
  and pclk spreads 245.8 ps. clk_root's port skew (44.1 ps against 40.7) and
  the clock slew at 15 pins also stay open.
- **rtl proof.** 211 registers of the engine's reciprocal and the waveform
  divider find no partner. A trial with the sign-off's RTL reading showed
  the seed table becoming a ROM that takes `mant[22:18]` into its read
  port, `lead` extracted as a state machine and `divide_length[12:10]`
  folded as constants. The RTL form that avoids all three needs a new top
  synthesis and route, so it has not landed.
- **Scan port budgets** in func mode (the sdc row), and the record row.
- **Partition insertion.** The partition's own tree takes 263 ps from its
  corner pin against a 220 ps share. The flat insertion limits hold all
  the same.
- **Hand-off.** The package, its check and the integration notes were last
  built on run aarau_ric_eco1, not on r8, and the release has not started.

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
