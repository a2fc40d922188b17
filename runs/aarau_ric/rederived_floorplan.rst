Floorplan from the synthesized sizes, placement of the 103,304-cell top
=======================================================================

The partition's die is now 139.86 × 69.93 µm, and the floorplan was derived
again from it (the specification's Floorplan section, Sizes). The quad of two
partitions and a 6 µm central channel fixes the core's width at 285.88 µm, and
the aspect limit of 1.2 then sets a height of at least 238.41 µm. Only a top
with 6,962 µm² of cells or more reaches 52% in that core. A top at the
sign-off ceiling of 51,000 cells (about 6,360 µm²) would sit at 47.5%.

The run placed the RTL of commit 06a9076, whose engine has the Booth
multipliers and the single update path. Its synthesis gave 103,304 cells and
12,733 µm², so the height follows from the area at 52% and the core script
accepts it. The core is 285.88 × 277.29 µm (aspect 1.031), with a 6.05 µm
central channel, an 11.88 µm middle channel and a band 125.55 µm high, of
which 41.5 µm lies under the SRAMs. That strip is the top's logic strip for a
netlist of this size and would disappear at the planned cell count.

Placement ran through detailed placement (``make aarau_ric-place`` on the
partition's views from its placed database, 4 threads). Global placement
ended without reaching its routability target::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1001] Global placement finished at iteration 1098
   [INFO GPL-1005] Routability final weighted congestion: 1.1487

Placed timing at SS, ideal clocks, placement parasitics
(``make aarau_ric-placed-timing``):

========== ========== ============ ============ ============
clock      period     trial WNS    this WNS     share
========== ========== ============ ============ ============
clk_root   813.8 ps   +235.6 ps    +206.7 ps    25%
clk_d2     1627.6 ps  +16.4 ps     -94.5 ps     -5.8%
clk_d4     3255.2 ps  +417.7 ps    +370.7 ps    11%
pclk       10000 ps   +4090.6 ps   +4083.8 ps   41%
========== ========== ============ ============ ============

Total negative slack is -160.6 ps, all of it on clk_d2, in the ``sum``
register of lane 0. The worst path runs from ``u_engine.g_lane[0].u_lane.full_imag``
to ``u_lane.sum[44]`` through about 40 cells, most of them a carry chain
(MAJ and AO21 cells). Seven placement buffers on long wires (``place9151``
to ``place13817``) add 374 ps and the last wire 67 ps. The next two
paths from the same start end in other bits of ``sum`` at -64.6 and -1.5 ps. The accumulator needs one more
register stage, or its operands must be placed next to it.

The floorplan check (``make aarau_ric-check``) passes the aspect (1.031),
utilization (52.0%, 12,751.8 µm² of cells over 24,504.1 µm²), keep-out (no
instance), pin sides, the four orientations and the configured top layer. It
fails the layer rule on the VDD and VSS pins, which lie on M9 for the bumps::

   FAIL nothing routed or pinned above M7: ['VDD', 'VSS']

What was not checked
--------------------

Clocks are ideal, the top's flops are not yet scan flops, and the partitions
are views from the partition's placed database, so paths into and out of them
are estimates. Hold was not looked at (the flow's own report at detailed placement
gives -17.4 ps worst, corner not read). The placed-timing target ends with an error because five reset
synchronizer inputs in ``ric_clkgen`` are unconstrained endpoints. No
``signoff run --early`` was made on this database. The picture
(``placed.png``) is KLayout's drawing of the DEF and shows the partitions
short on their inner edges; a query of the database finds no top cell over a
partition.
