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

![ric_antenna after detailed placement](runs/ric_antenna/place_05.png)

*`ric_antenna` after detailed placement (run ric_antenna_place_05), flops
coloured by unit.*

## Status

The design is **not signed off**. It is at the trial-netlist stage. Both
levels have full-size RTL at `TAPS` = 12 and a self-checking top-level
testbench that passes. The partition is placed at the real clock and meets
setup at SS. The top is placed only on a core grown for its oversized netlist,
because the RLS engine is far over the top's cell budget. Every figure below
was measured on the RTL of commit `06a9076`, in the run that its row names.

| target | limit | measured | run |
|---|---|---|---|
| TAPS | 12 to 20 | 12 | bench, workload |
| update cycles, four antennas | 4.7·N² = 676.8 | 672 | bench, workload |
| samples lost | 0 | 0 | bench, workload |
| received to cleaned, clk_d4 | 6 | 5 | bench, workload |
| top line and branch coverage | 90% | 99.8% and 99.2% | signoff coverage, top |
| mutants caught, top (all, control) | 85%, 70% | 29 of 30, 18 of 20 | signoff mutants, top |
| mutants caught, partition (all, control) | 85%, 70% | 25 of 30 (open), 14 of 20 | signoff mutants, partition |
| partition cells at synthesis | 48,000 planned, 72,000 at most | 40,372 | ric_antenna_place_05 |
| partition utilization | 58% | 57.9% | ric_antenna_place_05 |
| partition placed WNS at SS, clk_root / clk_d2 / clk_d4 | about -41 / -81 / -163 ps | +23.2 / +124.6 / +149.3 ps | ric_antenna_place_05 |
| RLS engine cells at synthesis | top: 34,000 planned, 51,000 at most | 94,821 for the engine alone (open) | engine synthesis on its own |
| top cells at synthesis | 34,000 planned, 51,000 at most | 103,304 (open) | aarau_ric_rederived_01 |
| top utilization, core aspect | 52%, 1.2 | 52.0%, 1.031 on a core grown for the oversized top | aarau_ric_rederived_01 |
| top placed WNS at SS, clk_d2 | about -81 ps | -94.5 ps (open) | aarau_ric_rederived_01 |
| skew, insertion delay, IR drop, DRC, LVS | see the specification | not routed | . |

The partition's placed figures use ideal clocks and placement parasitics.
The SRAM views are typical only, so every figure that rests on SRAM timing is
an estimate.

## Open

- **RLS engine size.** With the specification's arithmetic (P as 32-bit
  Q8.24, a complex 32x32 product per matrix word) and a round of 672 clk_d2
  cycles at N = 12, each lane needs two complex multipliers at once. One
  33x18 product costs about 3,400 cells in this flow, so the engine
  synthesizes to 94,821 cells, and the top cannot meet the sign-off size
  check (1.5 times the planned 34,000). Sharing a third multiplier between
  the lanes and running the reciprocal on the idle update multiplier would
  save about 14,000 cells; reaching the budget also needs a narrower operand
  in the rank-one update, which is a change to the reference model.
- **Top floorplan.** With partitions of 139.86 × 69.93 µm, two partitions
  and the central channel fix the core's width at 285.88 µm, and the aspect
  limit then needs at least 238.41 µm of height. 52% top utilization and the
  1.2 aspect hold together only for at least 6,962 µm² of top cells
  (specification, Floorplan). A top at the 51,000-cell ceiling would sit at
  47.5%. The placed trial of the 103,304-cell top misses clk_d2 by 94.5 ps in
  the engine's update sum, and its global placement ended at a congestion of
  1.15.
- **Partition mutants.** 25 of 30 are caught against 26 needed; the item
  stands in `signoff/pending` with the survivors' causes.
- Not built yet: clock trees, routing and GDS at both levels, the views from a
  routed partition, the full sign-off run, and the project's own scripts for
  flat timing, the crossing report, skew, insertion delay and scan shift.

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
| `make ric_antenna-place` | the partition through detailed placement |
| `make ric_antenna-check-floorplan` | floorplan and scan check of the placed partition |
| `make ric_antenna-views-place` | early LEF and Liberty of the placed partition for the top |
| `make aarau_ric-synth` | top synthesis with the partitions as hard macros |
| `make early` | early sign-off of both levels |

`build/` holds every result. The documents are in `doc/` (specification,
interface, integration notes and the design review table), and the records
of the runs in `runs/`.
