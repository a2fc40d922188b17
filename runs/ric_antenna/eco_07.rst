ric_antenna: slew repair on the routed partition
================================================

Run 7 repairs the one slew miss that sign-off found on run 6, on run 6's
routed database, as the flow variant ``eco``. ``make ric_antenna-eco`` runs
``flow/ric_antenna/eco.tcl`` through the flow's ``run`` target and then the
flow's own final report and GDS in that variant. ``make ric_antenna-views``
and ``signoff/ric_antenna.toml`` now take the variant's results. Timing
figures come from ``make ric_antenna-clocks`` (one session a corner, the
variant's extracted SPEF, 5% derates and the limits' uncertainties).

The miss
--------

Sign-off's electrical check on run 6 failed at FF::

   slew/func/FF  10 pins over; worst place3042/A 0.325 ns (at most 0.32)

All ten pins sit on ``_24276_``, which an ``INVx11`` SLVT drives into 92
loads spread over 30 × 18 µm. The inverter's own output slew is 27 ps, but
the extracted net has 9.6 kΩ of wire over its branches, and the loads at
its south end, 16 µm from the driver, see 325 ps. The flow never saw it:
placement parasitics give 60 ps at the same pin, and global-route ones
302 ps.

The repair
----------

The script reads the routed and filled database, the SDC and the flow's
extracted SPEF once for each corner, then runs ``repair_design`` with every
placed cell locked. Only new and resized cells are placed, and the script
stops if any other cell moved. The nets on their pins lose their wires, an
incremental global route gives them guides, and the detailed router runs
with the flow's settings. Fill and the supply connections follow, and the
database is written as the variant's ``6_1_fill.odb``::

   ric_eco cell load_slew5530 BUFx16f_ASAP7_75t_R at 82.620 19.170
   ric_eco new or resized 1, other cells moved 0
   ric_eco rerouted nets 2: _24276_ net5526

The buffer sits beside the inverter and takes 86 of the 92 loads, so the
inverter keeps six nearby loads on 1.5 fF of wire. The new net was routed
afresh and came out at 20.5 fF, with a shorter path to the south loads.

Detailed routing
----------------

Run 6's attempt at this repair stopped in the router's third pass::

   [ERROR DRT-1231] Pin u_fir.g_lane\[0\].weight_q\[0\]$_DFF_P_/SI does not have access point

on a net the repair had not touched. A trial run with the router's report
after its second pass showed why it was ripping up untouched nets at all.
It had 317 violations after the first pass and 268 after the second, every
one an M1 or M2 spacing error between a clock net and a rail or a
neighbour::

   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_u_tap_bank.g_shadow\[3\].shadow_clk
           bbox = (48.8340, 49.3830) - (48.8700, 49.4010) on Layer M1

58 of the 62 nets that carry the tree's non-default rules (double spacing)
were among them. The router reads the tree's existing wires against those
rules at the pins, where the first route had passed them, so it could not
mend them and went on to rip up nets nearby. The script therefore takes the
rules off for the route and puts them back after it. The tree's wires are
not changed, and sign-off's deck judges them.

With that, the router had 52 violations after its first pass (shorts, end
of line and cut spacing around the two new nets) and none after its second.
It took 16.5 minutes on six threads, and the whole stage 29 minutes with the
final report and GDS. The make rule still keeps the other remedy: when a try
stops with DRT-1231, the pins it names go into
``eco_reroute_pins.txt``, their nets lose their wires as well, and the next
try starts. It was not needed here, so that path has not run.

Results
-------

::

   ric_clock slow clk_root max worst 29.2 total 0.0 failing 0 of 4216
   ric_clock fast clk_d2 min worst 4.5 total 0.0 failing 0 of 8887
   ric_tree slow clk_root pin 1.4 insertion max 264.5 min 243.9 mean 253.7 from pin max 263.1 skew 20.7 sinks 1405
   ric_tree slow clk_d2 pin 4.5 insertion max 261.4 min 236.7 mean 251.5 from pin max 256.9 skew 24.7 sinks 2940
   ric_tree slow clk_d4 pin 1.4 insertion max 268.3 min 258.5 mean 263.9 from pin max 266.9 skew 9.9 sinks 446

================================ ============ ============
figure                           run 6        run 7
================================ ============ ============
worst slew, FF                   325.0 ps     242.8 ps
worst slew, SS                   305.2 ps     249.7 ps
worst slew on the repaired net   325.0 ps     212.8 ps
setup WNS, SS                    +29.3 ps     +29.2 ps
hold WNS, FF                     +4.4 ps      +4.5 ps
insertion from pin, SS, clk_root 263.0 ps     263.1 ps
insertion from pin, SS, clk_d2   256.8 ps     256.9 ps
insertion from pin, SS, clk_d4   266.8 ps     266.9 ps
skew, SS (root, d2, d4)          20.7, 24.7,  20.7, 24.7,
                                 9.9 ps       9.9 ps
cells (fill aside)               42,763       42,764
cell area                        5,649.1 µm²  5,649.5 µm²
router violations                0            0
================================ ============ ============

The slews are the worst over all pins, read with one corner loaded on the
variant's SPEF. The worst pin is now ``_47184_/B`` on a net the repair did
not touch. The flow's final report gives a setup slack of 22.8 ps and a
hold slack of 3.0 ps over both corners, against 22.9 and 3.0 before.

Views
-----

``make ric_antenna-views RA_VIEWS=build/ric_antenna/views_eco`` wrote the
views of run 7, each corner in its own session, into a folder of their own,
since the top was still using run 6's. ``check_views.py`` passed (71 arcs,
clock-to-output 334.5 to 424.7 ps slow, 257.6 to 320.5 typical, 211.7 to
264.5 fast). ``flow/ric_antenna/compare_views.py`` compares every arc of
the two sets, table entry by table entry:

========= ======= ================================== ==========================
corner    arcs    largest change                     at
========= ======= ================================== ==========================
slow      423     0.10 ps                            clk_d4 arcs (``rx_*``,
                                                     ``tx_*``)
typical   423     0.08 ps                            clk_root insertion
fast      423     0.07 ps                            clk_root insertion
========= ======= ================================== ==========================

No arc moved by 1 ps or more, the largest pin capacitance change is
0.002 fF, and the LEF is the same.

Sign-off
--------

The whole run on this layout, ``signoff run signoff/ric_antenna.toml
--record --out build/ric_antenna_signoff2``, ended::

   SIGNOFF FAIL ric_antenna (not signed off): 25 passed; failed: electrical, record

Both failures came from pending rows that nothing failed under any longer::

   fail pending/*: nothing fails under the pending row ric_antenna:electrical: remove the row
   fail pending/*: nothing fails under the pending row ric_antenna:record: remove the row

Electrical passed at every corner in both modes (worst slew 249.7 ps at SS,
240.1 at TT and 242.8 at FF, all at ``_47184_/B``, against 320). The run
wrote 16 figures to ``runs/signoff.csv`` (setup slack 24.1 ps at SS, hold
4.5 ps at FF, cell area 5,616.4 µm², wire length 150,923 µm, power
10.89 mW). Gatesim passed all 16 runs and crossings passed with the related
clocks. DRC, LVS by tracing, routing, grid and IR drop passed as on run 6.
Sign-off's routing check notes that it holds nets with a non-default rule
to the LEF's spacing, as the repair's route did. The two rows were then
removed from ``signoff/pending``, and a second whole run without
``--record`` (``--out build/ric_antenna_signoff3``) ended::

   SIGNOFF PASS ric_antenna: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with the record check comparing its figures to the recorded ones (18 of 18
items).

========================= ============ ============
sign-off check            run 6        run 7
========================= ============ ============
electrical, FF slew       -5.0 ps      +77.2 ps
gatesim                   16 fail      16 pass
crossings                 fail         pass
record                    no row       16 figures
========================= ============ ============

Not run or not seen: the DRT-1231 retry in the make rule never fired. Its
pin parsing and lookup were tried on run 6's log, and found the net
``_01721_``. The check that stops the script when a cell outside the repair
moves was seen to fail once, on a copy that moved one locked cell by a site.
The clock insertion against the partition's 220 ps share is unchanged and
stays open, as after run 6.
