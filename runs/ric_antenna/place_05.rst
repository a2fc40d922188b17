ric_antenna: placement after the FIR and Farrow restructuring
=============================================================

Run 5 places the partition at ``TAPS`` = 12 from the RTL in which the FIR
keeps its products, terms and accumulator as sum and carry words and
finishes the final sum in 10-bit pieces, and in which each Farrow step is a
single multiply-add. It was made by ``make ric_antenna-check-floorplan`` and
timed by ``flow/ric_antenna/report_clocks.tcl`` in one session per corner,
with ideal clocks, placement parasitics, scan flops, 5% derates and the
limits' uncertainties.

Cause and fix
-------------

Run 4 missed clk_root by 96.8 ps, all inside ``u_fir``. The flow's area
script maps every adder as a ripple chain of about 45 ps a bit at SS, because
it optimises for the slowest path of the whole partition, a clk_d4 path of
several nanoseconds. A 33-bit sum of products and the 38-bit accumulate
therefore could not fit one clk_root cycle. The RTL now keeps every carry
chain in a clk_root stage short. Synthesis went from 46,171 to 40,372 cells
(5,065.5 µm²), so the die was derived again: with the scan swap's 0.0729 µm²
a flop the placed netlist needs 5,414.8 µm², the core 9,336 µm² at 58%, which
snaps to a core of 137.70 × 67.77 µm in a die of 139.86 × 69.93 µm.

Results
-------

::

   ric_clock slow clk_root max worst 23.2 total 0.0 failing 0 of 4216
   ric_clock slow clk_d2 max worst 124.6 total 0.0 failing 0 of 8887
   ric_clock slow clk_d4 max worst 149.3 total 0.0 failing 0 of 1373
   ric_clock fast clk_d2 min worst -0.2 total -0.4 failing 4 of 8887
   ric_clock fast clk_d4 min worst -0.2 total -0.2 failing 1 of 1373

======================= ============ ============
figure                  run 4        run 5
======================= ============ ============
cells at synthesis      46,171       40,372
clk_root WNS, SS        -96.8 ps     +23.2 ps
clk_root TNS, SS        -9,485 ps    0
clk_d2 WNS, SS          +170.4 ps    +124.6 ps
clk_d4 WNS, SS          +194.5 ps    +149.3 ps
worst hold, FF          .            -0.2 ps
utilization (check)     50.1%        57.9%
======================= ============ ============

The floorplan check passed (57.9% against 58 ± 3, die aspect 2.000, every pin
on its side, nothing above M6, three chains of 1,405, 2,940 and 446 flops,
each on one clock). The five hold misses at FF are with ideal clocks and are
left to the repair after the clock tree. The early views for the top were
written again from this placement.

Not run: clock tree, routing and GDS. ``place_05.png`` shows this run,
coloured as ``place_03.png``.
