ric_antenna: clock tree, routing and views
==========================================

Run 6 takes run 5's placement through the clock tree, global and detailed
routing, fill and GDS with ``make ric_antenna-route``, writes the views with
``make ric_antenna-views`` and times the routed partition with
``make ric_antenna-clocks`` (``flow/ric_antenna/report_clocks.tcl``, one
session a corner, the flow's extracted SPEF, 5% derates and the limits'
uncertainties). Arrivals are late arrivals at the register clock pins.

Clock tree
----------

An earlier trial of the stock tree on this placement (LVT ``BUFx24`` buffers)
gave clock arrivals at SS, with placement parasitics, of::

   clk_root insertion max 232.2 min 209.1 mean 221.3 skew 23.2
   clk_d2   insertion max 312.8 min 284.3 mean 301.2 skew 28.5
   clk_d4   insertion max 152.7 min 142.9 mean 148.3 skew 9.8

The tree builder balances each clock on its own. clk_d2 reaches its sixteen
clock gates through three buffer levels and the gated registers through three
more, so it came out 150 ps later than clk_d4, and the crossings from clk_d2
into clk_root saw an offset of up to 112 ps against a budget of 40. The repair
after the trial's tree needed 1,826 hold buffers.

We made three changes, all in the flow:

* SLVT clock buffers and leaf clusters of up to 30 sinks (``backend.mk``),
  which took clk_root from 221 to 176 ps mean. Larger clusters, one cluster
  for the clock gates and ``-balance_levels`` did not shorten clk_d2.
* A ``BUFx12f`` at each clock pin. Without it the top's driver sees the long
  wire to the tree's root (25 fF) and takes 50 ps.
* Balancing in ``post_cts.tcl`` (``clock_tree.tcl``). Behind the pin buffers
  of clk_root and clk_d4 it inserts ``BUFx2`` SLVT delay buffers, one at a
  time, until each clock's mean arrival is within half a buffer of the latest
  one. That took six for clk_root and nine for clk_d4.

The repair after the tree then needed 1,508 hold buffers, most of them on
scan and shift-register paths.

Results
-------

Global routing had no overflow (M2 at 45% of its capacity). Its repair mended
two setup endpoints of -17.6 ps and 214 hold endpoints. Detailed routing ended
with no violation after the stubborn-tile passes, in 50 minutes on six
threads. The flow's final report gives a setup slack of 22.9 ps and a hold
slack of 3.0 ps over both corners.

::

   ric_tree slow clk_root pin 1.4 insertion max 264.4 min 243.8 mean 253.6 from pin max 263.0 skew 20.7 sinks 1405
   ric_tree slow clk_d2 pin 4.5 insertion max 261.4 min 236.6 mean 251.4 from pin max 256.8 skew 24.7 sinks 2940
   ric_tree slow clk_d4 pin 1.4 insertion max 268.2 min 258.4 mean 263.8 from pin max 266.8 skew 9.9 sinks 446
   ric_crossing slow clk_d2 to clk_root paths 188 worst offset -21.6
   ric_crossing slow clk_root to clk_d4 paths 328 worst offset -22.3
   ric_crossing fast clk_d2 to clk_root paths 188 worst offset -15.3
   ric_crossing fast clk_root to clk_d4 paths 328 worst offset -9.7

================================ ============ ============ ============
figure, routed                   clk_root     clk_d2       clk_d4
================================ ============ ============ ============
setup WNS, SS                    +29.3 ps     +58.1 ps     +124.6 ps
hold WNS, FF                     +6.6 ps      +4.4 ps      +7.7 ps
insertion from pin, SS           263.0 ps     256.8 ps     266.8 ps
insertion from pin, FF           182.8 ps     181.8 ps     174.5 ps
skew, SS                         20.7 ps      24.7 ps      9.9 ps
skew, FF                         20.5 ps      23.8 ps      10.3 ps
================================ ============ ============ ============

No path fails at either corner. The crossing offsets are within 22 ps of the
40 ps budget at both corners, and every skew is within the partition's 50 ps.
The insertion delay is not within the partition's share: from the pin it is
up to 267 ps at SS against 220. Together with the top's 330 ps that is
597 ps on clk_root, 2 ps over the 595 ps limit. The clk_d2 tree sets it, and
the other two are delayed to match. A shorter clk_d2 would need the clock
gates fed by one buffer level instead of three, which the stock tree builder
did not give in any trial.

============================ ============ ============
figure                       stock trial  run 6
============================ ============ ============
clk_d2 to clk_root offset    112.6 ps     21.6 ps
clk_root to clk_d4 offset    46.6 ps      22.3 ps
hold buffers after the tree  1,826        1,508
cell area at global route    5,736 µm²    5,649 µm²
global route overflow        0            0
router violations            .            0
============================ ============ ============

The trial's detailed routing was stopped before it ended.

Views
-----

``make ric_antenna-views`` wrote the LEF abstract and the slow, typical and
fast Liberty views from the routed database, each in its own session, from
the SDC without its driving cells. ``flow/ric_antenna/check_views.py`` then
compares every clock-to-output arc across the three (at the smallest load of
the table), and it fails when the slow view is copied over the fast one::

   ric_views slow: 71 arcs, clock-to-output 334.4 to 424.7 ps
   ric_views typical: 71 arcs, clock-to-output 257.5 to 320.4 ps
   ric_views fast: 71 arcs, clock-to-output 211.6 to 264.4 ps
   ric_views faults 0

The arcs include the clock insertion, which is why they are longer than the
views of run 5, written with ideal clocks.

``route_06.png`` shows the routed partition, coloured as ``place_05.png``,
with the clock buffers and gates in black. The delay buffers sit beside the
clock pins at the south end of the east edge.

Sign-off
--------

The whole run on this GDS ended::

   SIGNOFF FAIL ric_antenna (not signed off): 23 passed; failed: gatesim, crossings, electrical, record

Timing passed in both modes at every corner (setup 23.7 ps at SS, hold
4.4 ps at FF), and so did clocks (mean arrivals at SS of 236, 234 and 246 ps
on clk_root, clk_d2 and clk_d4, skew 30 ps, port skew 16 ps, clock slew
42 ps), routing, DRC, LVS by tracing, power (10.9 mW) and IR drop (0.64%).
The four failures had these causes.

* crossings: the configuration did not say that the three clocks keep a fixed
  phase, so 2,810 timed crossings were taken as asynchronous. With
  ``related_clocks`` in ``signoff/ric_antenna.toml`` the check passes
  (``--only crossings``).
* electrical: ten pins of one net missed the fast corner's 320 ps slew limit
  by up to 5 ps. An ``INVx11`` drives 92 loads spread over 30 × 18 µm, and the
  extracted wire adds 108 ps at the far end. The flow's own extracted SPEF
  shows the same figures. We tried a repair on the filled database against
  that SPEF (``repair_design``, one buffer, two nets rerouted), but its
  detailed routing rerouted far more than the two nets, reached 317
  violations in the first pass and then stopped::

     [ERROR DRT-1231] Pin u_fir.g_lane\[0\].weight_q\[0\]$_DFF_P_/SI does not have access point

  on a net the repair had not touched. The flow therefore still ends without
  the repair, and the miss is listed as pending.
* gatesim: every test fails on the synthesized netlist as well as the final
  one, with the top's ``tx_valid_aligned`` assertion at 4,000 ns. Equivalence
  and the RTL comparison pass, so the layout is not the cause. The runs
  start from random or all-ones states, and the failures sit at 4 to 8 ns,
  before the resets held from time zero have passed the synchronizers, so
  the synchronized resets that disable the top's assertions are still
  unknown. The testbench now turns the assertions on after four pclk
  cycles, and ``signoff run --only gatesim`` then passed every run.
* record: ``runs/signoff.csv`` has no row for the partition, which takes a
  whole run with ``--record``.

============================ ============ ============
sign-off check               first run    now
============================ ============ ============
crossings                    fail         pass
electrical, FF slew          -5.0 ps      -5.0 ps
gatesim                      16 fail      16 pass
record                       no row       no row
============================ ============ ============

Not run after these changes: a whole run, so the record row still stands as
above. The clock insertion against the
partition's 220 ps share is not a sign-off check and stays open.
