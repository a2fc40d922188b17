Core at the goal's upper end
============================

Run aarau_ric_r10 synthesizes the top from RTL commit ``f06dbbe`` and places
it on a taller core. Partition, clock scripts and route settings are those of
run aarau_ric_r9 (``route_06.rst``).

Cause
-----

Four placements overflowed in global routing after the tree: r6 13,043, r7
18,822, r8 12,229 and r9 15,893 (CUGR). On r9 the router's guides put the
overflow all over the band, almost only on M3 and M4, with the worst at the
channel cross and in the band's lower strip east of the central channel. The
global placer saw the same thing and could do nothing about it::

  [INFO GPL-0042] Number of overflowed tiles: 122323 (48.46%)
  [INFO GPL-0051] Inflated area:                  31.199 um^2 (+0.21%)
  [INFO GPL-0058] White space area:            20746.728 um^2 (+0.00%)

The channels hold no rows away from the cross and their ends, because over a
partition the top has only M7, so almost every top cell stands in the band at
a mean density of 0.70. The nets that the router then took around the
overflow carried r9's slew and setup misses.

The RTL change fixes the rtl check's 74 differing registers of r9: the lane's
``finished`` output is now ``mark_pending[1]`` itself, since a flop of its
own had the same next state and synthesis merged the pair.

Trials at placement
-------------------

Each trial is the r10 synthesis placed and routed globally once with CUGR
(``make aarau_ric-place aarau_ric-place-congestion`` in a build folder of its
own). r9's placement was routed the same way for comparison.

===================================== ========== ========== ==============
placement                             density    CUGR       cells in the
                                                 overflow   middle channel
===================================== ========== ========== ==============
r9, 52% core (277.29 µm)              0.74       7,097      2,652
goal's upper end (281.07 µm)          0.74       2,386      1,875
goal's upper end                      0.68       3,892      2,959
goal's upper end, middle channel 8.1  0.66       8,066      1,686
===================================== ========== ========== ==============

The lower target density let the placer spread cells into the middle
channel's half rows, and the narrower middle channel crowded the cross. The
first row of the goal's upper end was kept.

Fix
---

``core.tcl`` reads the die area goal from the limits and takes its upper
end, less half a percent, rounded down to a row: 291.87 × 281.07 µm
(82,036 µm², aspect 1.038). The 3.78 µm go to the band's lower strip. The
top's utilization after synthesis is 49.4% (13,478.6 µm² of cells in
27,270 µm²), within 52 ± 3%.

Tree and route
--------------

Placement parasitics and the partition's clock-tree views, so estimates.

================================== ================= =================
figure                             r9                r10
================================== ================= =================
setup WNS / TNS at SS, after tree  -60.5 / -145.3    -56.4 / -129.9
hold buffers, fast and shift pass  2,396 and 605     3,140 and 154
CUGR overflow at global route      15,893            6,091
router passes                      31,804 to 1       28,866, 3,603,
                                   (62 min)          2,753, 115, 4, 1,
                                                     1, 1 (47 min)
setup WNS / TNS at SS, routed      -810.6 / -26,784  -238.7 / -3,601
slew pins over the limit, routed   .                 552
================================== ================= =================

The global route still overflowed by 6,091, spread over the band as before
but at about two fifths of r9's level, and the detailed route was started
from it. The router ended with r7's to r9's marker, the M4 spacing between
``u_engine.u_matrix0.rdata[0]`` and u_matrix1's SRAM, now at
(231.78, 239.04) µm.

Once, while the route's results stood, make rebuilt the synthesis and the
floorplan, because a comment in ``config.mk`` had changed. The new netlist
equals the first apart from the source paths in its attributes, so the
placement and route from the first synthesis stand.

ECO rounds
----------

``make aarau_ric-eco`` with its defaults (rounds design, hold and shift,
up to pass 5 of the router each), 110 minutes. Figures from each round's
own extraction:

============= =========================== ============= ====== =========
round         figure                      before        after  router
============= =========================== ============= ====== =========
design, SS    setup WNS / TNS             -238.7 /      -46.5 /  1
                                          -3,601.4 ps   -78.2
design, SS    slew violations found       245           .
hold, FF      hold WNS, func              -23.0 ps      0.2      1
shift, FF     hold WNS, shift             0.2 ps        4.2      1
============= =========================== ============= ====== =========

The design round resized 53 cells and added 161 buffers on 234 nets, and
its setup repair failed to rebuild the buffering of lane 0's
``u_product.sum_a`` drivers (RSZ-0075). The hold round added 179 hold
buffers and the shift round 15. No round stopped on DRT-1231, and each
route ended with the one old marker.

Sign-off
--------

``signoff run signoff/aarau_ric.toml --out build/signoff/aarau_ric -j 12``
(aarau_ric_signoff6, 28 minutes), after the partition's whole run was
repeated for the RTL change (ric_antenna_signoff6, SIGNOFF PASS, 28
checks). SRAM paths rest on typical-only views, so their timing is an
estimate.

============= ======= ============================== ======================
check         verdict r10                            r9 (aarau_ric_signoff5)
============= ======= ============================== ======================
drc, grid     pass    DRC 0 (174 of 870 windows)     0 (168 of 840)
ir            pass    1.13% / 1.87%                  1.02% / 1.79%
lvs           pass    clean                          2 M2 shorts
rtl           pass    42 of 35,960 points rest on    157 registers
                      20,000 random cycles, no proof
routing       open    1 violation                    16
setup, SS     open    -46.5 ps, 3 endpoints          -714.0 ps, 64
hold func     pass    every corner                   -72.4 ps at FF
hold shift    open    -103.5 ps at SS (dfe_data      -31.4 ps at SS
                      inputs), output -3.8 ps at FF
slew, SS      open    164 pins, worst 0.75 ns        1,098, worst 1.34 ns
clocks        open    clk_root port skew 44.6 ps,    48.6 ps, 155.7 ps
                      clock slew 104.9 ps, 13 pins
sdc           open    scan port budgets              the same
power         pass    128.2 mW (estimate)            129.0 mW
============= ======= ============================== ======================

LVS and rtl failed in the whole run only because their pending rows still
stood. With the rows removed, ``signoff run ... --only lvs,rtl`` passes
both. Levels, goals (die area 82,036 µm²), bench, coverage, mutants,
gatesim, equivalence, crossings and macros pass.

The worst setup path runs from ``u_clkgen.u_sync_rst_root.q`` into the
divider flop ``u_clkgen.divider_d2``, which is clocked about 370 ps ahead
of the tree as the divided clocks' source, so the path loses that much of
its cycle. The two other misses are engine lane paths (-4.0 and -2.9 ps).
The shift hold misses are the ``dfe_data`` input ports into
``u_sample_io.rx_data`` at SS and TT, which the shift round, loading only
the fast corner, does not see.

Own checks
----------

=========================== ======== ============== ==============
figure                      limit    r9             r10
=========================== ======== ============== ==============
utilization                 52% ± 3  53.7%          51.4%
SLVT share, top             28%      13.7%          11.0%
clk_root insertion, SS      595 ps   587.8          558.4
clk_d2 insertion, SS        714 ps   714.8          631.3
clk_d4 insertion, SS        714 ps   611.3          600.6
clk_d2 skew, both levels    100 ps   168.6          88.0
clk_d4 skew, both levels    100 ps   23.6           51.9
pclk skew, both levels      100 ps   161.5          379.8
worst crossing offset       80 ps    64.5           45.7
flat setup, func, SS        0        -714.0         -66.3
flat hold, func, FF         0        -72.4          -6.0
flat hold, shift, SS / FF   0        -64.1 / -80.6  -88.1 / -62.4
scan shift                  16       16 chains      16 chains,
                                                    30,409 flops
=========================== ======== ============== ==============

pclk's top registers arrive at 61.0 to 440.8 ps at SS. r10 was not read
per tap, but on r8 and r9 the early pair hung on a copy of the local tap
that bypasses its delay buffers.

Clock scripts for the next placement
------------------------------------

A trial of the tree on r9's placement (placement parasitics, so
estimates) found where that copy comes from: the tree builder clones the
driver of a ``-clk_nets`` root whose sinks fall in distant groups, and it
moves each tap to the root of its tree. The changes, committed after r10
and not used by it:

* ``u_sync_rst_p``, placed at the foot, hangs on ``pclk_registers``;
* the tap lists come from walking up the built tree, and a copy of a tap
  stops the flow (FLW-0976);
* each tap is balanced on the middle of its earliest and latest arrival,
  and a domain spread over 100 ps is reported (FLW-0977);
* the band tap of clk_d2 is fed by a line of three clock buffers instead of
  the unbuffered 211 µm ``clk_d2_mux_out``;
* clock pins more than 20 µm from their driver are counted and listed
  (FLW-0978, FLW-0979).

On r9's placement pclk's spread fell from 176.8 to 35.8 ps at SS, with
setup and clk_d2 unchanged. Balancing on each tap's latest register
instead put clk_root's registers at 610.6 ps, over their 595 ps limit.

``routed.png`` and ``units.png`` are redrawn from r10.

Not run
-------

A shift round at the slow corner for the input ports' hold, a second
design round for the 164 slew pins and the divider path, and any clock
ECO. The global route's remaining overflow was not cleared before the
detailed route.
