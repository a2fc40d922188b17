ric_antenna: first synthesis and placement
==========================================

These runs take the partition from the trial RTL through synthesis, scan
insertion and detailed placement with ``make ric_antenna-place``. Timing is read
at SS with ideal clocks, placement parasitics, scan flops, the clock gates, 5%
derates and the limits' uncertainty (24.4 ps on clk_root), by
``flow/ric_antenna/report_clocks.tcl`` in a session of its own with one corner.
The RTL changed between the runs, so the cell counts differ.

Run 1, stock mapping
--------------------

Synthesis gave 53,553 cells and 6,565.8 µm² (5,241 flops, 18 clock gates), so
the die was sized at 153.90 × 76.95 µm. Placement met clk_d2 and clk_d4 except
for ``scan_en``, which we had budgeted at 60% of a clk_root cycle. Its tree of
about 5,000 SE pins then had 300 ps, and 3,446 endpoints missed by up to 51 ps.
``scan_en`` is static in ``func`` (sign-off holds it by case analysis), so its
delay there was cut to 20% of the cycle, which still keeps the shift paths
timed for hold repair.

clk_root missed by 274 ps in every stage of ``ric_fir``. At synthesis, before
any wire, the worst half product already missed by 346 ps::

   u_fir.g_lane[0].weight_i[7]$_DFF_P_ -> u_fir.g_lane[0].half_ii_low[23]$_DFF_P_
   data arrival 1120.1, required 773.6, slack -346.5 (VIOLATED)

Run 2, synthesis options
------------------------

The ABC script decides these stages. We synthesized the same RTL four ways and
timed each netlist without wires:

================================ ========== ============ ===============
mapping                          area µm²   clk_root ps  note
================================ ========== ============ ===============
stock speed script               6,565.8    -346.5       run 1
``-booth``                       5,623.4    -342.7
``-booth -arith_tree``           5,640.4    -377.2       lane sum worst
``ABC_AREA = 1``                 5,965.9    -134.0       adopted
================================ ========== ============ ===============

Run 2 placed the stock netlist with the new ``scan_en`` budget (clk_root
-316.5 ps, 330 endpoints). Its die, sized for run 1's area, left the newer and
smaller RTL at 52.9%, which the floorplan check rejected.

Run 3, area script
------------------

``ABC_AREA = 1`` gave 47,433 cells and 5,850.2 µm². With the scan swap's
0.0729 µm² a flop the placed netlist needs 6,223.3 µm², so the core is
147.96 × 72.90 µm (57.7%) and the die 150.12 × 75.06 µm. Global placement ended
at an overflow of 0.0998.

====== ============ ============ ============ ============ ============
clock  run 1 WNS    run 2 WNS    run 3 WNS    run 3 TNS    run 3 hold
====== ============ ============ ============ ============ ============
root   -273.8       -316.5       -78.2        -7,182.6     +40.6
d2     -50.6        +41.6        +138.0       0            +11.7
d4     -47.6        +162.1       +153.3       0            +11.3
====== ============ ============ ============ ============ ============

All 200 failing endpoints are in ``u_fir``. The worst groups, by start and end
register::

   weight_i -> half_ii_high   -78.2 ps  16 endpoints  16x8 multiply, 23 levels
   weight_i -> half_iq_low    -72.4 ps  11 endpoints
   product_iq -> term_q       -67.2 ps   9 endpoints  32-bit subtract
   half_ii_low -> product_ii  -48.1 ps   5 endpoints  32-bit add
   accumulator_q -> itself    -38.5 ps   9 endpoints  38-bit accumulate

The worst path starts at ``weight_i[4]`` (fan-out 5, then a buffer to 13
loads), runs through five XOR2 of the partial products and a carry chain of
AO21 and MAJ cells, and ends at ``half_ii_high[23]``. ORFS's optional
``repair_timing`` after placement (``do-3_6_place_repair_timing``) took this
database to -11.6 ps and -43.7 ps TNS on 3 endpoints, for 0.4% more area.
At FF three clk_d4 endpoints miss hold by 0.2 ps with ideal clocks, and the
repair after the tree is expected to take them.

Run 4, current RTL
------------------

``make ric_antenna-place`` rebuilt the partition from the RTL as it stood after
run 3 (46,171 cells, 5,656.9 µm², 4,601 flops) on run 3's die. The floorplan
check passes at 58.8%, with three chains of 1,215, 2,940 and 446 flops. The
early sign-off fails only its ``sdc`` items, because the partition's
configuration gives no ``[[timing.port]]`` budgets yet.

====== ============ ============
clock  WNS ps       TNS ps
====== ============ ============
root   -96.8        -9,485.1
d2     +170.4       0
d4     +194.5       0
====== ============ ============

A trial of the clock tree stage (``do-cts`` on run 4, with ``post_cts.tcl``
reading the SDC again against the built tree) was still repairing when this
record was written. Its log read a clk_root WNS of -67 ps after the tree and
-27.5 ps after 2,040 repair iterations (+0.5% area), all in ``u_fir``.

Not run: routing, GDS, and the views from a routed database. The
views in ``build/ric_antenna/views`` come from run 4's placement with ideal
clocks. ``place_03.png`` shows run 3 (flops by unit, ``u_fir`` red,
``u_ref_align`` blue, ``u_snapshot`` purple, ``u_tap_bank`` teal,
``u_cancel`` amber, pins green), drawn by ``flow/ric_antenna/layout_png.py``.
