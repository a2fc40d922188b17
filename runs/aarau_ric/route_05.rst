Channel registers on a tap of their own
=======================================

Run aarau_ric_r8 places and routes the synthesis of run aarau_ric_r7 again
(102,602 cells, same core) with the fixes that r7's sign-off run called for
(``route_04.rst``). The partition is the one of run ric_antenna_eco_07, as
before.

Cause
-----

Run aarau_ric_signoff3 found three faults on r7:

* Hold at FF missed by 152 ps behind one clock net. clk_d2's registers in
  the middle channel and the foot hung on a level-6 buffer at the band's
  edge, whose net ran 381 µm routed for 157 µm between its pins.
* pclk's synchronizers in ``ric_clkgen`` sat on a tap of their own, driven
  without a tree, 163 ps ahead of the APB registers (flat clock report), and
  11 of their clock pins had 129 ps of slew at TT behind a long-wire buffer
  that repair had put on the tap's net.
* The IR drop reached 5.43% on VSS at the cross, where the rails of the
  middle channel ended without a row in the cross and hung on a strap
  21 µm away, since the trim at the partitions' M5 pins had taken out the
  straps between 103 and 124 µm.

Fix
---

* clk_d2's registers south of the band get a tap of their own at the centre
  (``RIC_SPLIT_CLOCKS``), whose net the tree builder takes as a root of its
  own, and the tap balance handles each register tap by itself::

     [INFO FLW-0974] clock trunks: clk_d2 taps, 10472 band and 375 channel registers, 12 SRAMs
     [INFO FLW-0956] post CTS: clk_d2 balanced, registers behind partitions_tap 570.0 ps, registers_tap 561.6 ps, channel_tap 583.5 ps, target 573.9

* pclk's local tap goes to the tree builder as well, and the earlier of the
  two pclk taps gets delay buffers until it matches the other::

     [INFO FLW-0959] post CTS: pclk balanced, registers behind local_tap 362.7 ps, registers_tap 361.1 ps

* The cross keeps its half rows, as before r7.
* A strap on a partition M5 pin's track is cut back 2 µm at the pin's end
  instead of left out, so the middle channel keeps its 5.4 µm strap pitch
  (16 segments cut back, 192 vias beyond their ends and 56 landing patches
  removed).
* The tree step repairs setup only. Hold is repaired once, by the pass with
  the fast corner alone.

Figures at the tree and at global route
---------------------------------------

Placement parasitics and the partition's clock-tree views, so estimates.

================================== ================= =================
figure                             r7                r8
================================== ================= =================
setup WNS / TNS at SS              -55.8 / -192.3    -58.9 / -160.0
hold at FF after the hold steps    +10.0             +7.7
hold buffers, tree step           3,274             none
hold buffers, fast and shift pass 12 and 193        2,805 and 160
CUGR overflow at global route      18,822            12,229
================================== ================= =================

The global route still overflows, with its bottleneck on M4 at gcell
(243, 133), just west of the cross, as in r6 (13,043) and r7. The detailed
route was started from it all the same, so that the clock fixes could be
judged after routing in this session.

Detailed route
--------------

The router's passes fell 30,461, 4,102, 3,328, 218, 6, 2, 2, 1 (r7: 33,073
after pass 0). The one left is r7's M4 spacing marker between
``u_engine.u_matrix0.rdata[0]`` and u_matrix1's SRAM at (231.78, 234.72) µm.
The database then went through the final steps of ``make aarau_ric-eco``
with no repair round (``AR_ECO_ROUNDS=``). A first pass of those steps left
234,844 supply pins off their nets after the refresh's DEF round trip, which
the grid check found, so ``refresh_abstract.tcl`` now ties them again, and
the steps were repeated into the variant ``eco2`` by the same scripts.

Sign-off
--------

``signoff run signoff/aarau_ric.toml -D variant=eco2 -j 12``
(aarau_ric_signoff4, 30 minutes). SRAM paths rest on typical-only views, so
their timing is an estimate.

============= ======= ======================== ========================
check         verdict r8                       r7 (aarau_ric_signoff3)
============= ======= ======================== ========================
lvs, drc      clean   no short, no marker      the same
grid, macros  pass    .                        macros failed on the
                                               route's own database
ir            pass    1.16% VDD, 1.73% VSS     3.95% VDD, 5.43% VSS
routing       open    1 marker                 1 marker
setup, SS     open    -315.8 ps, 48 endpoints  -279.4 ps, 112
hold, FF      open    -38.1 ps, 274 endpoints  -152.3 ps, 622
hold shift    open    -67.2 ps at SS           -152.3 ps at FF
slew, SS      open    1,316 pins               1,492 pins
clocks        open    port skew clk_root       44.5 ps; clock slew
                      44.1 ps (40.7); clock    129.3 ps, 11 pins
                      slew 175.7 ps, 15 pins
rtl           open    211 registers            211 registers
power         pass    128.6 mW (estimate)      130.0 mW
============= ======= ======================== ========================

All other checks pass, mutants included. The run's verdict was FAIL only
because the pending rows for LVS and DRC were still listed, and they are
now gone. The scan shift simulation passes all 16 chains on r8's netlist.

The flat clock report (own script) on this run:

=========================== ======== ========= =========
figure at SS                limit    r7        r8
=========================== ======== ========= =========
clk_root insertion          595 ps   572.3     571.3
clk_d2 insertion            714 ps   827.5     709.0
clk_d4 insertion            714 ps   624.8     617.8
clk_d2 skew, both levels    100 ps   263.6     140.1
pclk skew, both levels      100 ps   162.9     245.8
worst crossing offset       80 ps    51.1 (SS) 72.2 (FF)
=========================== ======== ========= =========

clk_d2's top registers arrive at 607.5 to 709.0 ps, later than the
partitions' 568.9 to 594.9 ps. A later reading of this database per tap
shows that the channel tap is not the late one (375 registers at 607.5 to
649.4 ps). The band tap spreads over 100.7 ps by itself (608.3 to
709.0 ps), and 198 of its registers arrive after 668.9 ps:

=========================== ========= ============ ==========================
group                       registers arrival (ps) cause
=========================== ========= ============ ==========================
east end beside u_matrix1   55        706 to 709   level-6 net routed 261 µm
                                                   for 90.6 µm (60.4 ps,
                                                   19.6 at the tree)
east end, lower             80        688 to 692   level-6 net routed 179 µm
                                                   for 78.9 µm
west end, u_recip           61 + 1    669 to 675   level-6 net routed 144 µm
u_engine.mem_data[43]       1         681.5        placed 49 µm from its leaf
                                                   buffer, 180.5 ps of slew
=========================== ========= ============ ==========================

At the tree, on placement parasitics, the same registers arrived at 539.8
to 620.0 ps: the spread comes from the routed detours of a few level-6
nets around the engine's SRAM column. pclk's latest registers
(``u_sync_preset``, 485.2 ps) sit behind the local tap's 13 delay buffers,
while ``u_sync_rst_p`` (239.4 ps) hangs on a copy of the local tap's driver,
made before the tree was built, which bypasses them. The balance compares
each tap's mean, which came out equal (362.7 against 361.1 ps) with a
274 ps spread inside the local tap. clk_root's port skew is not a tree
fault: its 14 registers on the tree arrive within 1.2 ps, and the two
divider flops, clocked about 370 ps ahead as the divided clocks' sources,
pull the top's mean arrival 44 ps below them.

Not run
-------

No ECO repair round ran on r8 (the design round's route needs about 30 GB
and cannot share the machine with a sign-off run), so the route's own
setup, slew and hold misses stand.
