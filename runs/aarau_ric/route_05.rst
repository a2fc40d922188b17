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
