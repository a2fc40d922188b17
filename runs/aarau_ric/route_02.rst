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

Detailed route
--------------

A first detailed route with ten passes was stopped halfway through its
second pass (22,579 violations at 50%), because its passes took 40 and about
75 minutes and it could not reach GDS within the session. It was started
again from the same global route with ``AR_ROUTE_LAST_PASS=1``, which stops
the router after its second pass and skips the antenna repair after it. The
second pass took 57 minutes and left 4,431 violations::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    114      0     59      0     24      0      5      0
   EOL                  0    267      0     47      0     58      0      7      0      1      0      0
   Metal Spacing       68     72      0    574      0     50      0     14      0      5      0      1
   Recheck              4     52      0     40      0     12      0      1      0      0      0      0
   Short                0    144      4    115      0     61      1     10      1     58      0      0
   eolKeepOut           0   2103      0    159      0    270      0     23      0      7      0      0

The first pass had left 40,384, and in r2 the second pass stood at 13,826
at 80%. The fall from 40,384 to 4,431 in one pass suggests that the full
route (``make aarau_ric-route`` without a pass limit) converges, but that
has not been run.

Finish and GDS
--------------

The final report stopped on the supply check::

   [WARNING PSM-0039] Unconnected instance input92/VSS at location (151.119um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

All 43 unconnected cells stand in the foot's lowest row, whose VSS rail lies
on the die's edge, where the grid puts no via to the straps. The floorplan
now removes that row for the next placement; r3 keeps it. The GDS merge then
failed because ``GDS_ALLOW_EMPTY`` held two names where the flow reads one
regular expression, so the partition and the SRAMs counted as missing cells.
It is now ``fakeram.*|ric_antenna``, and the GDS of r3 was written with it.

.. image:: routed.png

Timing of the routed top
------------------------

``signoff run signoff/aarau_ric.toml --only timing`` on r3's final database,
extracted afresh, with the partitions by their Liberty views (so not flat):

==================================== ===================== =================
item                                 figure                where
==================================== ===================== =================
setup, func, SS                      -245.9 ps, 151 ends   engine lane product
hold, func, SS / TT / FF             -155.1 / -174.3 /     waveform read, and
                                     -208.0 ps             snap_data into the engine
hold, shift, SS / TT / FF            -312.5 / -315.9 /     APB register chain
                                     -327.4 ps
output hold, shift                   -216.0 ps, phase_d4
slew over limit, SS                  1,262 pins            scan_en branch buffers, 1.42 ns
capacitance over limit, SS           13 pins               sync_mark, a hold buffer
nets without full parasitics         40 of 104,440         opens left by the route
==================================== ===================== =================

The route was stopped with 4,431 violations, so opens and detours stand in
these figures, and the SRAM paths rest on typical-only views (estimates).
The scan enable's branch buffers were never repaired for slew after the
tree, and the func hold misses at the partitions' snapshot outputs are the
first to read against the views' clock-to-output. The whole sign-off run of
the top has not been made.
