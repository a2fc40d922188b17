Top route with an empty central channel
=======================================

Run aarau_ric_r2 could not be routed (``route_01.rst``). These runs look for
the cause in the central channel and take the top through routing. Each
starts from the synthesis of RTL 0950ce1 (run aarau_ric_eng2) on the routed
partition's views (run ric_antenna_eco_07), with the stages on 4 threads and
global and detailed routing on 8.

Cause
-----

The route guides of r2 were read at a cut across the central channel 30 µm
below the band. 419 nets crossed it inside the channel, 343 of them on M3,
and 322 of those had no pin lower than the channel between the northern
partitions. They were not partition nets: the placer had put 4,245 cells
into that part of the channel, 560 of them named engine registers and most of
the rest the engine's unnamed logic. Their nets to the band and their local
wiring took the vertical tracks that the partitions' bus nets need. Only 8
nets from the foot crossed the cut, so the south pins were not the cause.

Fix
---

``floorplan.tcl`` now cuts rows back with one procedure, ``cut_rows``, which
either removes a span of rows or keeps the first 8 of every 16:

* the central channel between the northern partitions and the southern one
  above the 20 µm foot has no rows,
* the channel cross with 40 µm of the middle channel on either side, and the
  band's edge above the channel (24 µm either side, 17.28 µm high) keep half
  their rows,
* the middle channel's arms have no rows, as before.

A placement blockage with a density limit was tried first. The global placer
honours it, but the detailed placer treats a partial blockage as a full one:
on r2's placement it moved every cell out of a test area and then failed the
tap cells left under it (DPL-0033). The least feasible density rose to 0.70,
so ``PLACE_DENSITY`` went from 0.70 to 0.74.

Three placements were compared by a CUGR global route of the placed design
(``make aarau_ric-place-congestion``, which now uses CUGR and writes the
guides):

==================== ============================================ =========== =========
run                  channel rows                                 density     overflow
==================== ============================================ =========== =========
aarau_ric_r2         all kept                                     0.70        8,874
aarau_ric_r4         none between the northern partitions         0.72        7,645
aarau_ric_r3         none above the foot, half at cross and edge  0.74        5,145
aarau_ric_r5         as r3, a quarter at the cross, larger edge   0.76        10,233
==================== ============================================ =========== =========

In r4 the channel between the northern partitions carried 388 nets across
the same cut (M3 204, M5 123, M7 61), and the overflow moved into the
southern channel, where the rows remained. r5 pushed more cells into the
band and did worse, so r3 went on. Its floorplan check passed (51.8%,
13,511.3 µm² of cells over 26,087.4 µm²).

Clock trees
-----------

After the tree (``make aarau_ric-clock-report AR_CLOCK_STAGE=4_cts``,
placement parasitics, estimates):

================================ ======== ============== ==============
figure                           limit    r2 SS          r3 SS
================================ ======== ============== ==============
clk_root insertion               595 ps   631.4 ps       632.1 ps
clk_d2 insertion                 714 ps   765.3 ps       720.2 ps
clk_d4 insertion                 714 ps   638.0 ps       676.2 ps
clk_d2 skew, both levels         100 ps   147.9 ps       108.4 ps
clk_d4 skew, both levels         100 ps   10.6 ps        78.8 ps
worst setup slack                0        -4.1 ps        -6.0 ps
worst hold slack at FF           0        +10.0 ps       +10.0 ps
================================ ======== ============== ==============

Route
-----

Global routing after the tree, with pin access, ended at 12,232 of wire
overflow (r2: 14,014), its bottleneck on M4 at the north-west corner of the
channel cross. The first pass of the detailed router ended at 40,384
violations (r2: 42,508), again mostly M2 end-of-line keep-outs (11,823) and
rechecks.

The early sign-off of r3's placement (``signoff run --early`` on its
``3_place.odb``) passed lock, constrained, timing's exceptions and sdc, 61,023
endpoints timed. The scan shift simulation on r3's tree database passed every
chain (``runs/scan_sim.rst``).
