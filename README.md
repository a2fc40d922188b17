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

*`ric_antenna` routed (run ric_antenna_route_06), cells coloured by unit.*

## Status

The design is **not signed off**. Both levels have full-size RTL at `TAPS` =
12 and a self-checking top-level testbench that passes. The partition is
routed to GDS with no DRC violation and setup and hold met at SS and FF, and
its whole sign-off run has two open items. The top is placed on its derived
floorplan at the real clock; it is not routed yet, because global routing
overflows at the foot of the central channel, and it is three times its
planned cell count. RTL freeze is not declared.

Partition figures come from its RTL as of commit `4a5e621` (unchanged
since), the top's from the RTL of commit `0950ce1`, in the run that each row
names. Bench figures are from `0950ce1`.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672 | bench, workload |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| mutants caught, top (all, control) | 85%, 70% | 30 of 30, 19 of 20 | signoff mutants, top, CI run of `0950ce1` |
| mutants caught, partition (all, control) | 85%, 70% | 27 of 30, 16 of 20 | signoff mutants, partition, CI run of `0950ce1` |
| partition cells at synthesis | 48,000 planned, 72,000 at most | 40,372 | ric_antenna_place_05 |
| partition utilization, routed | 58% | 60.5% | ric_antenna_route_06, own script |
| partition setup WNS at SS, clk_root / clk_d2 / clk_d4 | 0 | +29.3 / +58.1 / +124.6 ps | ric_antenna_route_06 |
| partition hold WNS at FF | 0 | +6.6 / +4.4 / +7.7 ps | ric_antenna_route_06 |
| partition insertion from pin at SS | 220 ps share of 595 / 714 | 263.0 / 256.8 / 266.8 ps (open) | ric_antenna_route_06 |
| partition skew at SS | 50 ps share of 100 | 20.7 / 24.7 / 9.9 ps | ric_antenna_route_06 |
| partition DRC, IR drop, power | 0, 1% | 0, 0.64%, 10.9 mW | signoff run, ric_antenna_route_06 |
| partition SLVT share | 28% | 16.2% | ric_antenna_route_06, own script |
| partition gate-level simulation | every run | 16 of 16 | signoff gatesim on the routed netlist |
| top cells at synthesis | 34,000 planned, 51,000 at most | 102,953 (open) | aarau_ric_eng2 |
| top utilization, core aspect | 52%, 1.2 | 52.1%, 1.011 | aarau_ric_eng2 |
| top placed WNS at SS, clk_root / clk_d2 / clk_d4 | about -41 / -81 / -163 ps | +106.3 / +80.1 / +339.0 ps | aarau_ric_eng2 |
| top route, skew and insertion across levels, flat timing | see the specification | not routed | . |

Placed figures of the top use ideal clocks, placement parasitics and the
routed partition's views. The SRAM views are typical only, so every figure
that rests on SRAM timing is an estimate.

## Open

- **Top size.** The RLS engine synthesizes to about 93,400 cells. Each lane
  needs two complex multipliers at once, each three 33x18 Booth products of
  about 3,300 cells, so the top (102,953 cells) fails the sign-off size check
  (1.5 times the planned 34,000). An area pass on the engine's other logic
  saved about 800 cells. Reaching the plan needs a narrower operand in the
  rank-one update, which changes the reference model's arithmetic. The
  specification's Sizes section gives the counts; the item stands in
  `signoff/pending`.
- **Top routing.** Global routing of the trial top did not clear its
  overflow; nearly all of it lies over the partitions beside the 6 µm foot of
  the central channel, where all 181 south pins sit. The next floorplan widens
  that channel to the allowed 12 µm or spreads the south pins.
- **Clock insertion.** The partition's trees are balanced to one insertion
  of about 265 ps at SS, above its 220 ps share, and the top's trunks and
  trees in a trial came to 776 ps on clk_root against 595 ps. A shorter
  gated clk_d2 tree in the partition and a shorter trunk are needed.
- **Partition sign-off.** The whole run on the routed partition failed on
  gatesim (since fixed, see `runs/ric_antenna/route_06.rst`), crossings
  (fixed, rerun alone), electrical (10 pins of one net up to 5.0 ps over the
  320 ps slew limit at FF; the slew repair on the routed database stopped in
  detailed routing with DRT-1231) and record (needs a whole run with
  `--record`). The last two stand in `signoff/pending`.
- The flat timing, clock and crossing reports across levels wait for the
  routed top (`signoff/pending`). RTL freeze, coverage in CI and the top's
  whole sign-off run are still to come.

## Use

The tools this project needs are the installed `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in slang front end), Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, what continuous integration runs |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | lock, design, bench and mutants sign-off at both levels |
| `make reset-sim` | four-state reset simulation of the whole RTL (Icarus) |
| `make scan-sim` | scan shift simulation through every chain of the partition |
| `make ric_antenna-route` | the partition through clock tree and routing to GDS |
| `make ric_antenna-views` | LEF and Liberty (one session a corner) of the routed partition |
| `make aarau_ric-place` | the top through detailed placement on the partition's views |
| `make aarau_ric-check` | floorplan checks of the placed top |
| `make early` | early sign-off of both levels |
| `make own-checks` | the project's own checks on what is built |
| `make signoff` | every level to GDS, the sign-off command and the own checks |

`build/` holds every result. The documents are in `doc/` (specification,
interface, integration notes and the design review table), and the records
of the runs in `runs/`.
