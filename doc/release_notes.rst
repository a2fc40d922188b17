Aarau-RIC release 1.0 notes
===========================

Aarau-RIC is a remote-interference canceller for a four-antenna TDD radio
in ASAP7 at 1228.8 MHz. It rebuilds a distant base station's downlink from
the aggressor symbols that it receives over AXI4-Stream, aligns it per
antenna with a cubic Farrow interpolator, filters it with ``TAPS`` = 12
complex taps and subtracts the estimate from the four uplink streams; a
shared RLS engine updates every antenna's taps from error snapshots. It has
two hardened levels: the antenna partition ``ric_antenna``, placed four
times, and the top ``aarau_ric`` with the symbol buffer, the waveform
generator, the APB registers, the RLS engine and twelve SRAMs. The
*Aarau-RIC specification* and the *Aarau-RIC interface* documents describe
it, and the *Aarau-RIC integration notes* say what integration receives.

Release run
-----------

Release 1.0 is commit ``7adfa9b``. Its release run was one ``make release``
on a fresh clone of that commit, with an empty build folder, no variable set
and the thread counts that the make rules pin. It ran from 05:03 to 10:01
UTC on 26 December 2026. In the order of ``scripts/signoff_all.sh`` it built
both levels, ran the sign-off command with its release bars (``--release``)
at both, the reset and scan simulations, the project's own checks and the
hand-off. Its runs are ric_antenna_eco_09 with the partition's sign-off
ric_antenna_signoff8, and aarau_ric_r15 with the top's sign-off
aarau_ric_signoff13; the record is ``runs/aarau_ric/route_12.rst``.

**Release 1.0 is not signed off.** The partition passes its sign-off with
the release bars (SIGNOFF PASS). The top fails it (SIGNOFF FAIL, 25 of its
checks pass); the open items below give each miss with its figure, its
reason and what would close it.

Closed
------

- **Partition** ``ric_antenna``: SIGNOFF PASS with the release bars, 27
  checks, among them setup +24.1 ps at SS and hold +4.5 ps at FF in both
  modes, routing, DRC and LVS clean, IR drop 0.64%, clocks and slew.
- **Top** ``aarau_ric``, sign-off checks that pass: design, bench,
  coverage, mutants, gate-level simulation, size, equivalence, rtl,
  structure, crossings, placement, macros, grid, power (128.7 mW at the
  workload, an estimate on typical SRAM views), IR (1.08% on VDD, 1.84% on
  VSS, limit 2%), DRC (0), LVS (clean), corners, parasitics, clocks
  (clk_root port skew 33.2 ps against 40.7, clock slew 41.2 ps at TT
  against 60), sdc, constrained, exceptions, levels and goals (die area
  82,036 µm² within 79,236 to 82,470). The detailed route has no violation.
- **Top timing** that passes: functional hold at SS, TT and FF (+16.2,
  +15.2, +6.4 ps), shift hold at TT and FF (+4.5, +6.4 ps), setup at TT and
  FF, and shift setup.
- **Simulations**: the four-state reset simulation, and scan shift through
  every chain of the partition (3 chains) and of the top (16 chains, 30,409
  flops).
- **Own checks** that pass: utilization (top 51.9%, partition 60.5%), SLVT
  share (top 11.0%, whole chip 14.2%, limit 28%), clock skew across the
  partitions (21.4, 25.3 and 11.4 ps at SS), flat skew over both levels on
  clk_root, clk_d2 and clk_d4 (58.9, 77.1 and 17.8 ps at SS), flat
  insertion of clk_d2 and clk_d4 (627.1 and 605.8 ps at SS against 714),
  and the divided clocks' offset against clk_root at crossing flops (60.1
  ps at worst against 80).
- **Hand-off**: the package built from the release run's databases, and its
  check, which passes (check_package PASS: ports across LEF, Liberty, netlists
  and SDC, the GDS cells and their sizes, every SDC read with its netlist
  and SPEF at SS, TT and FF, the checksums). The make defaults of
  ``7adfa9b`` still named the earlier release run's runs in the package's
  manifest and SDC headers; the package was built again from the same
  databases with the release run's names, which the tag's defaults now
  give, and its check passed again.

Open
----

.. list-table::
   :header-rows: 1
   :widths: 18 22 32 28

   * - item
     - figure
     - reason
     - what would close it
   * - top setup at SS (sign-off slack)
     - -93.7 ps on 9 endpoints, lane 0's ``u_product`` ``b_i_r[7]`` to
       ``m_sum[47]``
     - The ECO sequence repairs setup only in its design and place rounds;
       after the place round (-162.5 to -93.7 ps) the ports, shift and
       shift_ss rounds repair hold.
     - A second design round after the place round, as on run
       aarau_ric_r14, where it took -5.9 to +1.0 ps.
   * - top shift hold at SS (sign-off slack)
     - -4.3 ps on 2 endpoints, ``dfe_data[114]`` to
       ``u_sample_io.rx_data[114]``
     - The shift_ss round's route left its repair 4.9 ps short (-25.7 to
       -4.9 ps on its own extraction).
     - A hold margin in that round, or a second shift_ss round.
   * - top slew (sign-off electrical)
     - 82 pins at SS, 49 at TT, 40 at FF; worst 0.735 ns against 0.32
     - Repeater chains of the DFE inputs that detour over u_ant0 to the
       band and back, and long or detoured nets on weak drivers: the design
       repair judges its fix on the placement estimate, which knows nothing
       of the router's detours.
     - Chains that stand off their straight path taken out and the drivers
       of the extracted misses strengthened before the repair (commit
       ``e960e0f``, after the release; tried after placement only), and a
       global route without overflow.
   * - top global route overflow
     - 9,961
     - The placement, the same since run aarau_ric_r12; the top routes only
       on M7 over the partitions, so east-west nets share the channels.
     - A floorplan change found from the congestion map.
   * - routing row (sign-off routing)
     - 0 router violations; the check fails on its pending row from r14
     - The pending row named r14's router marker and now matches nothing.
     - Removing the row.
   * - flat clock insertion, clk_root (own clock report)
     - 601.8 ps at SS against 595
     - The ports round moved five port registers ahead of the register
       tap's last delay buffer; the registers left behind it arrive later.
     - Leaving the tap's own registers on a net of their own when port
       registers move.
   * - flat pclk skew (own clock report)
     - 191.7 ps at SS, 231.0 ps at FF, against 100
     - Two far groups of ``u_regs`` registers hang on one long pclk tree net
       with eight other leaves, whose far inputs read 495 ps of slew at SS.
     - Far groups fed over a buffer of their own beside the feed's driver
       (commit ``e960e0f``, after the release; 122.0 to 25.5 ps on a
       global route).
   * - flat timing, func (own)
     - hold -15.5 ps at FF and -8.9 ps at SS on clk_d4 inside the
       partitions; clk_root setup -16.1 ps at SS at the top, flat only
     - The top delivers clk_d4 about 20 to 31 ps later against clk_root at
       the partitions' crossing flops, within its 30 ps share of the
       crossing budget, while the partition timed its crossings with 8 ps
       of hold uncertainty; the setup path's output budget is referred to
       another register flat than at the top alone.
     - The partition's crossings timed with the top's share added (the
       partition's functional SDC of commit ``e960e0f``); the flat
       reference of the output budget settled.
   * - flat timing, shift (own)
     - hold -67.2 ps at SS and -48.1 ps at FF inside the partitions
     - scan_clk reaches a partition's three clock pins over separate paths
       from the scan_clk port, about 20 ps apart at FF, with on-chip
       variation on every path after the port.
     - The divided clocks' scan mux inputs fed from the clk_root trunk at
       the dividers, with a delay matched to the divider flops, and the
       partition's shift constraints given the remaining offset.
   * - crossing report (own)
     - the flat pairs above, and the top's setup miss
     - as above
     - as above
   * - record (sign-off)
     - no row for the top in ``runs/signoff.csv``
     - The row is written by a whole run with ``--record`` once the top
       passes.
     - A passing top.

Reproducing
-----------

``git checkout v1.0`` gives the release commit's files with these notes
and its records; ``make release`` in a fresh clone with an empty build
folder repeats the run (about five hours on 15 cores, 47 GB). The tools it
needs are the installed ``signoff`` command, OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog and Python 3 with NumPy.
