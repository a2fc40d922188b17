Top floorplan with a 12 µm central channel, clock trees and route
==================================================================

These runs take the synthesis of RTL 0950ce1 (run aarau_ric_eng2, 102,953
cells) through the top's floorplan, placement, clock trees and routing. Each
copies that synthesis into its own folder and drives the flow's stages with
``make aarau_ric-place``, ``aarau_ric-cts`` and ``aarau_ric-route`` on the
routed partition's views (run ric_antenna_route_06), on 4 threads, detailed
routing on 8.

Floorplan and pins
------------------

``core.tcl`` now fixes the central channel at 12 µm, the most the channels
may have. The height follows from the area at 52%, so the core is
291.870 × 277.020 µm (aspect 1.054) with a 12.04 µm central channel, an
11.88 µm middle channel and 20.28 µm pin channels. The 181 south pins keep
every other track (``-min_distance 2``) and spread over the whole foot, on M5
(95 pins) and M7 (86), from x = 139.9 to 151.8 µm.

Run aarau_ric_r1: congestion over the northern partitions
----------------------------------------------------------

The first placement met setup at SS with ideal clocks once the scan ports got
the sync strobe's external delay in func (below). A global route of the
placed database (``make aarau_ric-place-congestion``, 30 extra iterations,
43 minutes) did not clear its overflow. The foot of the central channel was
free of it, but 11,768 of the 12,297 overflowing grid cells lay over the two
northern partitions, in vertical edges across their whole width::

   M3    915352   463432   50.63%   1 /  4 / 44030
   M5    824464   121606   14.75%   0 /  4 / 4399
   Total                            8 / 13 / 51474

Of the 400 nets with the most overflowing cells there, 319 joined the band to
the middle channel. The placer had spread engine lanes along the middle
channel (1,459 lane registers and about 8,000 other cells), and every one of
their nets to the SRAMs and the buffer crossed a partition.

Run aarau_ric_r2: middle channel arms without rows
---------------------------------------------------

``floorplan.tcl`` now removes the rows of the middle channel's two arms, from
25 µm inside the core's edge to 40 µm short of the central channel (1,782 µm²
in all). The ends keep the sample registers, and the part next to the centre
keeps the logic at the partitions' sample pins, which lie within 32 µm of the
central channel. A first version used placement blockages, and the tap cells
that the tap insertion put under them failed the row check (DPL-0033).
``PLACE_DENSITY`` went from 0.62 to 0.70, because the placer's least feasible
density rose from 0.61 to 0.66.

The floorplan check passed (51.9%, 13,539.9 µm² of cells over 26,087.4 µm²;
55.7% of the area left with rows). No cell stands in the arms.

Placed timing at SS, ideal clocks, placement parasitics
(``make aarau_ric-placed-timing``):

========== =========== ================ ================
clock      period      aarau_ric_r1     aarau_ric_r2
========== =========== ================ ================
clk_root   813.8 ps    +82.6 ps         +62.5 ps
clk_d2     1627.6 ps   +49.0 ps         +24.5 ps
clk_d4     3255.2 ps   +363.5 ps        +426.8 ps
pclk       10000 ps    +4123.9 ps       +4054.5 ps
========== =========== ================ ================

The global route of this placement (10 extra iterations) still overflowed,
27,053 in all, 23,772 of it on M3 and again over the northern partitions,
now near the centre and in the nets from the band to the foot. The route
guides showed why: FastRoute had put no wire on M7 over any partition and had
assigned the vertical runs there to M3 and M5, which the partitions block.
Two trials on the same placement ruled out the supply straps and the layer
adjustment:

=================================================== ==================
global route of r2's placement, 2 extra iterations  total overflow
=================================================== ==================
as configured                                       29,363
M7 adjustment 0 instead of 0.25                     23,663
M7 supply straps removed                            26,833
=================================================== ==================

CUGR (``global_route -use_cugr``) on the same placement put its vertical runs
over the partitions on M7 (302 guides over the northern pair against none
from FastRoute) and ended with a wire overflow of 8,874, most of it at the
north end of the central channel, where it meets the band. The flow now
routes globally with CUGR and lets the detailed router take the rest.

Constraints
-----------

Two changes to ``func.sdc`` came out of these runs. The top's clk_root chain
ends in ``ric_clkgen`` at the north edge, and its output ``scan_out[0]`` at
the foot missed its half-period budget by 34.3 ps through 277 µm of wire. The
scan ports now take the sync strobe's external delay of 290 ps, which is what
the sign-off configuration already states for them in func. Once the tree is
built, a partition's chain ports count from that partition's own clock pin,
because the top's clk_root registers, the mean arrival that
``at_mean_arrival`` would give, now run about 530 ps ahead of the partitions'
registers (next section). Before that change the first tree trial on r1
failed ``scan_out[7]`` by 317 ps and left ``scan_in[0]`` of ``u_ant3`` with a
hold miss of 350 ps.

Clock trees
-----------

``ric_clkgen``'s clk_root registers (sync strobe, phase outputs, reset
synchronizer, 12 besides the dividers) now hang on the root beside the pin,
on a tap of their own that takes no part in the balance. The clock buffers
are SLVT (``BUFx12f_ASAP7_75t_SL``) instead of LVT. Arrival of the registers'
clocks after the balance, partitions at their pin plus their slow view's
insertion (``post_cts.tcl``, SS, placement parasitics):

=========== ================= ================= ==================
clock       earlier trial     aarau_ric_r2      aarau_ric_r2
            top / partition   top registers     partition registers
=========== ================= ================= ==================
clk_root    788.8 / 781.6 ps  99.7 ps           629.3 ps
clk_d2      778.3 / 788.4 ps  647.5 ps          626.7 ps
clk_d4      783.5 / 787.7 ps  631.4 ps          630.8 ps
=========== ================= ================= ==================

The balance target fell from about 780 to 632 ps. Before the balance the
top's clk_d2 registers came in at 618 ps, against 779 ps in the earlier
trial with LVT clock buffers and the narrower floorplan. The
repair after the tree, with the SDC read again, left a worst setup slack of
-2.3 ps. Its hold repair stopped at -94.2 ps with 899 buffers: in a session
with both corners the divided clocks carry the slow latency up to the
dividers at the fast corner too (the closing notes' trap), and the repair
chased misses that the fast corner alone does not have. ``hold_fast.tcl``
now repairs hold once more with the fast corner alone (446 buffers, worst
hold +10.0 ps at FF).

Figures after the tree (``make aarau_ric-clock-report
AR_CLOCK_STAGE=4_cts``, one corner a session, placement parasitics; a
partition's registers at its pin plus its view's insertion):

================================ ======== ============ ============
figure                           limit    SS           FF
================================ ======== ============ ============
clk_root insertion               595 ps   631.4 ps     413.1 ps
clk_d2 insertion                 714 ps   765.3 ps     533.3 ps
clk_d4 insertion                 714 ps   638.0 ps     391.7 ps
clk_root skew, both levels       100 ps   563.4 ps     379.4 ps
clk_d2 skew, both levels         100 ps   147.9 ps     149.8 ps
clk_d4 skew, both levels         100 ps   10.6 ps      17.4 ps
offset at crossing flops         80 ps    530.0 ps     339.9 ps
worst setup slack                0        -4.1 ps      +74.5 ps
worst hold slack                 0        +8.7 ps      +10.0 ps
================================ ======== ============ ============

The clk_root skew and the crossing offset are those of ``ric_clkgen``'s
registers on the root (``sync_mark`` into ``u_waveform`` and
``u_sample_io``), as intended. Between the partitions and the top's
divided trees the clocks agree within 6 ps. The clk_d2 insertion and skew
come from the top's own tree, whose registers spread from 617 to 765 ps at
SS (mean 647 ps). The clk_root insertion misses by 36 ps, since the
partitions sit behind a 285 µm trunk and their own 248 ps.

Route
-----

Global routing of r2's tree database with CUGR (``do-5_1_grt``, 4 threads,
22 minutes with pin access) ended with a wire overflow of 14,014, up from
8,874 on the placed design, and its worst spot moved to M4 at the east side
of the channel cross::

   Nets with overflow: 24096.
   Total wire overflow:   14014
   Bottleneck:            (3, 268, 128)

Detailed routing (``do-5_2_route``, 8 threads) finished its first pass after
48 minutes at 42,508 violations and a peak of 30 GB, most of them M2
end-of-line keep-outs (11,880) and rechecks on M2 and M3. The second pass
had reached 22,532 at 60% after another 29 minutes. It would not have
converged within the session, and its memory was crowding the shared
machine, so the run was stopped there. No routed database, GDS or sign-off
run exists.

=================================== ============= =============
run aarau_ric_r2                    figure        note
=================================== ============= =============
global route of placement, FastRoute 27,053       10 extra iterations
global route after the tree, CUGR   14,014        wire overflow
detailed route, first pass          42,508        violations
detailed route, second pass at 60%  22,532        stopped
=================================== ============= =============

What is open
------------

* The top is not routed. The channel cross and the north end of the central
  channel carry more than CUGR can fit, and FastRoute uses no M7 over the
  partitions at all, which is the cause still to be found. The next step is
  to read CUGR's overflow by place, and to widen or thin the cross (the open
  40 µm of the middle channel next to the centre) before another detailed
  route.
* ``make aarau_ric-route`` runs CUGR with ``-allow_congestion``, so it no
  longer stops at global routing with overflow.
* No whole sign-off was run (``signoff run`` needs the GDS), so there are no
  routed figures for timing, DRC, power or IR drop.
* The clock figures above come from placement parasitics after the tree. The
  clk_root insertion (631.4 ps against 595 ps), the clk_d2 insertion
  (765.3 ps against 714 ps) and skew (147.9 ps against 100 ps), and the
  clk_root skew and crossing offset that ``ric_clkgen``'s registers on the
  root cause, all miss the project's limits.
* Shift mode timing, the scan shift simulation and the early sign-off were not
  run on r1 or r2.
* ``placed.png`` is KLayout's drawing of r2's placed DEF. It draws the
  partitions short of their real size, so the middle channel's arms look
  occupied although a query of the database finds no cell in them.
