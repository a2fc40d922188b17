Top placed at SS after the engine's sum and s paths were pipelined
==================================================================

The trial placement of the top (run aarau_ric_rederived_01, RTL 06a9076)
missed clk_d2 by 94.5 ps in lane 0's update sum. Two placements of new
engine RTL followed, both with ``make aarau_ric-place`` on 4 threads, the
routed partition's views (run ric_antenna_route_06), scan swapped after the
floorplan and stitched after global placement, and ``make
aarau_ric-placed-timing`` (SS, ideal clocks, placement parasitics, 5%
derates and the limits' uncertainties).

Run aarau_ric_eng (RTL afc2f08)
-------------------------------

The engine now reads the old SRAM word into a register one cycle ahead of
the sum and splits the 45-bit sum into a 16-bit low part with a registered
carry. The sum left the list of failing paths. A new path took its place:
the pass select of the s product, now reading ``u_new`` and ``x_row``
directly after the area pass, went through seven placement buffers into a
17x17 product with a ripple carry::

   Startpoint: u_engine.g_lane[1].u_lane.s_pass[1]$_SDFFE_PP0P_
   Endpoint: u_engine.g_lane[1].u_lane.s_product[33]$_DFF_P_
     440.1 ^ place13658/Y (BUFx2_ASAP7_75t_L)
    1664.0   data arrival time
    -109.4   slack (VIOLATED)

Eight clk_d2 endpoints failed, all in ``s_product``, between -12.4 and
-109.4 ps (TNS -402.5 ps).

Run aarau_ric_eng2 (RTL 0950ce1)
--------------------------------

The s factors and their pass flags now get a register stage of their own,
one cycle more for s. The engine bench keeps 10, 9 and 7 spare cycles in the
round at N = 12, 16 and 20, and the top bench still reports update_cycles 672.
Synthesis gave 102,953 top cells (13,536.5 µm²). The core script derived
285.876 × 282.690 µm (aspect 1.011) at 52.0%, and the floorplan check passed
(52.1% placed, keep-out empty, pins and orientations as planned, nothing
above M7). The stitch built the top chains with 14, 10,891, 276 and 118
flops and joined the twelve partition chains.

============ =========== ================= ==================
clock        period      aarau_ric_eng     aarau_ric_eng2
============ =========== ================= ==================
clk_root     813.8 ps    +106.3 ps         +106.3 ps
clk_d2       1627.6 ps   -109.4 ps         +80.1 ps
clk_d4       3255.2 ps   +382.4 ps         +339.0 ps
pclk         10000 ps    +4072.7 ps        +4102.8 ps
TNS                      -402.5 ps         0
============ =========== ================= ==================

Every clock now meets setup at SS after placement. The worst clk_d2 path
still ends in ``s_product``, from the new operand register, at +80.1 ps.

What was not checked
--------------------

Clocks are ideal and hold was not read. No clock tree or route has been run
on this placement; the trials on the older netlist (run record
scan_and_clock_trees) show the routing overflow at the foot of the central
channel and the clock insertion that remain open. The picture
(``placed.png``) is KLayout's drawing of the DEF and draws the partitions'
outlines short of their real size.
