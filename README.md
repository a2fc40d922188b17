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

The top was rebuilt with a new clock structure (one clk_root trunk to the
quad's centre, the dividers and their muxes there, every `ric_clkgen`
register except the two divider flops on the balanced tree) and the routing
fixes at the channel cross in run aarau_ric_r7 (record
`runs/aarau_ric/route_04.rst`). Run aarau_ric_r8 (record `route_05.rst`)
put clk_d2's channel registers on a tap of their own, balanced pclk's two
taps and repaired hold at the fast corner alone. Its whole sign-off run on
the route without a repair round (aarau_ric_signoff4) was LVS and DRC
clean with one router marker, setup -315.8 ps and hold -38.1 ps at FF.

Run aarau_ric_r9 (record `route_06.rst`) synthesizes the top again from
RTL `1043487`, whose reciprocal and waveform divider now read the same in
synthesis and in the sign-off's RTL proof, and adds a scan_mode buffer
tree. It was placed and routed by the flow of `1043487` and went through
the ECO design round (slew, capacitance and setup at SS) by the flow of
`88d5d4f`. The hold and shift rounds were not run on r9, so the final
steps ran on the design round's database
(`make aarau_ric-eco AR_ECO_ROUNDS= AR_ECO_FROM=eco_design`). Its whole
sign-off run aarau_ric_signoff5 passes DRC, IR (1.79%), grid, macros,
bench, coverage, mutants, gatesim, equivalence and crossings. It fails LVS
on two M2 shorts that the ECO round's three router passes left. Its levels
check failed too, since the partition's sign-off run predated the top's
RTL change. The partition's whole run was repeated on the unchanged
partition (ric_antenna_signoff5, SIGNOFF PASS), and the top's levels check
then passes (`signoff run ... --only levels`). Setup (-714.0 ps at SS)
and slew (1,098 pins) are worse than r8's: the global route overflowed by
15,893, and the nets that the router detoured around it carry slews up to
1.34 ns that the repair after routing did not remove. With the LVS row
added to `signoff/pending` and the partition's run repeated, every check
that fails in aarau_ric_signoff5 stands there with its figure.

**RTL freeze** was declared at commit `0950ce1`. Commit `507a0b4` changed
`rtl/ric_clkgen.sv` after it, for the flat clock report of run
aarau_ric_eco1 (divided clocks 549.8 and 833.0 ps off clk_root at crossing
flops, against 80): the divider flops copy a counter on the balanced tree,
cycle for cycle the same, with bench, coverage and mutants passing
(30 of 30, 19 of 20). Commit `1043487` changed `rtl/ric_rls_recip.sv`
and `rtl/ric_waveform.sv` for the sign-off's rtl check (211 registers
unproved on r8), again cycle
for cycle the same, with bench, coverage, mutants and the reset simulation
passing; `runs/aarau_ric/route_06.rst` gives the reason. A later RTL change
needs a reason from a report, a review or a failing test, and its commit
and run record give that reason.
Coverage of lines and branches (the command's coverage check, 90%) runs in
CI at both levels from this freeze on.

The die area that the 52% target gives with the RTL of `1043487` is a
core of 291.870 × 277.290 µm (80,933 µm², aspect 1.053, within the die
area goal of 79,236 to 82,470 µm²; r8's synthesis gave 276.750 µm). The
specification's Sizes section derives it.

Top figures below come from run aarau_ric_r9 (RTL and synthesis
`1043487`, placement, trees and route by the flow of `1043487`, ECO design
round and final steps by `88d5d4f`) and its whole sign-off run
aarau_ric_signoff5, and the flat figures from the project's own scripts on
that run; r8's figures stand in parentheses where they differ. Partition
figures come from RTL `0950ce1` (unchanged for the partition since
`4a5e621`) in run ric_antenna_eco_07, which runs ric_antenna_signoff4 and
ric_antenna_signoff5 reproduced, and bench figures from `1043487`.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672 | bench, workload |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| coverage, lines and branches | 90% | passes at both levels | signoff coverage, ric_antenna_eco_07 and aarau_ric_signoff5 |
| mutants caught, top (all, control) | 85%, 70% | passes | signoff mutants, aarau_ric_signoff5 |
| mutants caught, partition (all, control) | 85%, 70% | 27 of 30, 16 of 20 | signoff mutants, partition |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | ric_antenna_signoff5 |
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
| top cells at synthesis | 103,000 planned, 154,500 at most | 103,224 (r7 synthesis 102,602) | aarau_ric_signoff5 |
| top utilization, core aspect | 52% ± 3, 1.2 | 53.7% routed, 1.053 | own script on aarau_ric_r9 |
| top SLVT share | 28% | 13.7% (whole chip 15.3%) | own script on aarau_ric_r9 |
| top global route overflow | 0 | 15,893 (CUGR, open; r8 12,229, r7 18,822, r6 13,043) | aarau_ric_r9 |
| top detailed route | 0 violations | 16 after the ECO round, 1 after the route (open; r8 1) | aarau_ric_signoff5 |
| top LVS | clean | 2 M2 shorts from the ECO round's route (open; r8 clean) | aarau_ric_signoff5 |
| top DRC | 0 | 0 (168 of 840 windows) | aarau_ric_signoff5 |
| top routed setup at SS, func | 0 | -714.0 ps, 64 endpoints (open; r8 -315.8 without a round) | aarau_ric_signoff5 |
| top routed hold at SS / TT / FF, func | 0 | -22.4 / -38.8 / -72.4 ps (open; r8 -38.1 at FF), no hold round run | aarau_ric_signoff5 |
| top routed hold at SS, shift | 0 | -31.4 ps, output hold -86.1 ps at FF (open; r8 -67.2), no shift round run | aarau_ric_signoff5 |
| top slew and capacitance over limit at SS | 0 pins | 1,098 and 1 (open; r8 1,316 and 6) | aarau_ric_signoff5 |
| top clock port skew | 5% of the period | clk_root 48.6 ps against 40.7 (open), clk_d2 and clk_d4 pass | aarau_ric_signoff5 |
| top clock slew | 60 ps | 155.7 ps at TT, 10 pins (open) | aarau_ric_signoff5 |
| top IR drop, fed at the bumps | 2% | 1.02% on VDD, 1.79% on VSS | aarau_ric_signoff5 |
| top power, estimate | . | 129.0 mW | aarau_ric_signoff5 |
| top scan shift | every chain | 16 of 16 chains, 30,409 flops | scan_sim.sh on aarau_ric_r9 |
| flat insertion at SS, clk_root / clk_d2 / clk_d4 | 595 / 714 / 714 ps | 587.8 / 714.8 (open; r8 709.0) / 611.3 ps | own script on aarau_ric_signoff5 |
| flat skew over both levels at SS, clk_root / clk_d2 / clk_d4 / pclk | 100 ps | 56.6 / 168.6 (open) / 23.6 / 161.5 (open) ps | own script on aarau_ric_signoff5 |
| flat skew across the partitions at SS | 100 ps | 22.1 / 25.7 / 10.4 ps | own script on aarau_ric_signoff5 |
| divided clocks against clk_root at crossing flops, worst of SS and FF | 80 ps | 64.5 ps | own script on aarau_ric_signoff5 |
| flat timing, func, setup at SS / hold at FF | 0 | -714.0 / -72.4 ps (open) | own script on aarau_ric_signoff5 |
| flat timing, shift, hold at SS / FF | 0 | -64.1 / -80.6 ps (open) | own script on aarau_ric_signoff5 |

Placed and clock-tree figures of the top use placement parasitics and the
partition's views, so they are estimates. The SRAM views are typical only,
so every figure that rests on SRAM timing is an estimate too.

## Open

Each item stands in `signoff/pending` with its figure; the records are
`runs/aarau_ric/route_04.rst` (r7), `route_05.rst` (r8) and `route_06.rst`
(r9).

- **Global route overflow.** Four placements overflowed (r6 13,043, r7
  18,822, r8 12,229, r9 15,893), and detailed routing was started from each
  of them. The nets that the router detours around the overflow carry most
  of the slew and setup misses. In r9 the worst, `net13623`, has its 48
  loads within 58 by 4 µm at the band's northern edge and 15.5 kΩ of
  routed resistance. The ECO design round repaired 575 slews on its own
  extraction and took setup only from -810.6 to -714.0 ps, since its
  rerouted nets came back long. A floorplan or placement that routes
  without overflow comes first.
- **ECO rounds on r9.** Only the design round ran. Its route left 16
  violations after three passes, two of them M2 shorts that fail LVS. The
  hold round (hold -72.4 ps at FF) and the shift round (-31.4 ps at SS,
  output hold -86.1 ps at FF) have not run on r9.
- **Clock skew over both levels.** A reading of r8 per tap found that
  clk_d2's late registers are on the band tap, behind level-6 nets that
  the router detoured around the engine's SRAM column (up to 709 ps
  against the partitions' 595 ps), and that pclk's `u_sync_rst_p` hangs on
  a copy of the local tap's driver that bypasses its 13 delay buffers,
  which the balance by mean arrival did not see. clk_root's port skew
  (48.6 ps against 40.7 on r9) is set by the two divider flops, clocked
  about 370 ps ahead as the divided clocks' sources, which pull the
  command's mean arrival below the tree's registers. The clock slew stays
  open at 10 pins.
- **rtl proof.** 157 registers unproved on r9 (211 on r8). 74 are antenna
  1's SRAM request registers, which read the lane's `finished` flop after
  synthesis merged it with `mark_pending[1]`; the RTL form without that
  flop needs another synthesis. 83 are undecided behind the lanes'
  multipliers.
- **Scan port budgets** in func mode (the sdc row), and the record row.
- **Partition insertion.** The partition's own tree takes 263 ps from its
  corner pin against a 220 ps share. The flat insertion limits hold all
  the same.
- **Hand-off and release.** The package was rebuilt from r9 and
  ric_antenna_eco_07 (`make handoff`, sign-off runs aarau_ric_signoff5 and
  ric_antenna_signoff5). Its check passes, and fails as it should on the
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
| `make signoff` | every level to GDS, the sign-off command, the own checks and the hand-off |
| `make handoff` | GDS, netlists, constraints, views, SPEF and crossing report for integration |

`build/` holds every result. The documents are in `doc/` (specification,
interface, integration notes and the design review table), and the records
of the runs in `runs/`.
