Scan, clock trunks and a first global route of the trial top
==============================================================

These runs took the trial netlist (RTL of commit 06a9076, 103,304 cells) through
the top's new scan, clock tree and routing hooks, while the engine's update
path was being reworked. All of them ran in trial folders from that
synthesis, with the flow's own stages (``do-floorplan do-place``, ``do-cts``,
``do-route``) on 4 threads. The engine's new RTL has not been placed yet.

Constraints
-----------

The placed-timing script stopped on five unconstrained endpoints, the first
stages of the reset synchronizers. ``rst_n`` and ``presetn`` had a
``set_max_delay -ignore_clock_latency`` and a hold false path, but no input
delay, so the bound had no start point. Both modes now give them an input
delay. It counts from the clock edge and not from ``at_mean_arrival``,
because after the tree the bound then started 752 ps late and failed by
452 ps::

   rst_n (input port clocked by clk_root)  -> u_clkgen.u_sync_rst_d4.sync_stage1
   290.0 1042.1 v input external delay
   -452.2   slack (VIOLATED)

``signoff run --early`` on the placement stitched after global placement,
with the SDC as it now stands, passed lock, placement, exceptions,
constrained and sdc (SIGNOFF PARTIAL, 60,763 timed endpoints), with the note
that the two resets are timed by their bound alone and hold no port budget::

   PASS  constrained  19 of 19 items passed, 436 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n

Scan
----

``scan_swap.tcl`` swaps the 11,247 top flops for scan flops after the
floorplan, and the core derivation now counts their extra 819.9 µm², so the
core is 285.876 × 282.960 µm at 52.0%. ``scan_stitch.tcl`` builds the four
top chains (clk_root 14 flops, clk_d2 10,839, clk_d4 276, pclk 118) and brings
the partitions' twelve chains to ``scan_out[4]`` to ``scan_out[15]``. Each
synchronizer's first stage goes right ahead of its second stage.

Stitched before global placement, as in the partition, the clk_d2 chain
pulled the engine's flops apart. Stitched after it, the placed timing came
back.

============================= ================ ================
placed, SS, ideal clocks      stitched before  stitched after
============================= ================ ================
clk_root WNS                  +97.6 ps         +79.4 ps
clk_d2 WNS                    -700.3 ps        -58.8 ps
clk_d4 WNS                    +349.9 ps        +343.8 ps
TNS                           -9,755.1 ps      -184.7 ps
top utilization               52.0%            51.9%
============================= ================ ================

``scan_en`` is held at 0 by case analysis in func, so the flow's repair left
its net with 11,252 loads (the router warned, DRT-0120). The stitch now also
builds a tree for it (499 leaf, 26 branch and one root buffer on the trial
placement, at most 33 loads a net). A trial that left ``scan_en`` free in
func.sdc instead lost 144 ps at placement on every scan enable and was
dropped.

Clock trees
-----------

``clock_trunks.tcl`` builds the three trunks (5 buffers over 289.6 µm) and
the taps described in the specification's Clock tree section, and
``post_cts.tcl`` hangs the SRAMs on the register tree and balances the taps.
Two faults showed on the way. The tree builder cloned a tap whose sinks lay
far from it (``clonenet_1_pclk_registers``) and left the clone without a
tree, so the clk_root registers got a line back to a tap beside them and
pclk a line to the APB registers. The placer had put the dividers and their
logic at the centre, 200 µm from the clk_root pin, which made the
divider's clock-to-output 230 ps. The muxes, dividers and ric_clkgen's
clk_root logic now move to the pin before the tree, and a buffer takes the
dividers' logic loads; that took clk_d2 at its trunk's first buffer from
386 to 209 ps.

Arrival of the registers' clocks at SS before and after the balance, with
the partition counted at its pin plus the insertion of its slow view:

========= ========== ========== ========== ==========
clock     partition  top        partition  top
          before     before     after      after
========= ========== ========== ========== ==========
clk_root  551.0 ps   508.3 ps   781.6 ps   788.8 ps
clk_d2    685.3 ps   778.9 ps   788.4 ps   778.3 ps
clk_d4    685.3 ps   553.9 ps   787.7 ps   783.5 ps
========= ========== ========== ========== ==========

That run used the routed partition's views (insertion 247.7, 241.2 and
251.4 ps). Every tap then lies within 10 ps of the latest, but the latest is
the top's own clk_d2 tree, about 300 ps below its tap for 10,839 flops, so
all clocks sit near 780 ps, over the 595 ps allowed for clk_root and the
714 ps for the divided clocks. The earlier run with views written from the
partition's clock tree database came out the same within 15 ps, and after
the flow's repair it had 4,076 hold buffers, a worst hold slack of -11.3 ps
and a worst setup slack of -452.2 ps on the reset bound above.

The last trial, with the ``scan_en`` tree and the reset input delays from
the clock edge, balanced all taps to 776 ps and had 36 failing setup
endpoints after the tree instead of 11,025. Its repair was stopped after
280 passes with two paths left, both on the clk_root registers that now
hang at the balanced delay while the dividers stay on the root::

   0* | -368.248 | ... |  36 | u_ant1/rst_root_n
 280* | -170.270 | ... |  36 | u_clkgen.divider_d4$_DFF_P_/D

The divider's next state reads ``sync_step``, which is launched about
730 ps after the divider's own edge, so that loop has about 80 ps where it
needs one clk_root cycle. ``rst_root_n`` runs 300 µm from ric_clkgen to the
partitions. Both want ric_clkgen's clk_root registers on the root with the
dividers, which in turn moves the matching delay onto ``sync_mark``,
``rst_root_n`` and the phase outputs as hold buffers. That change is not
made yet.

Global route
------------

Global routing of that database (the earlier run) did not remove its
overflow in 30 extra iterations, about 70 minutes, and started over with the
clock nets' rules dropped. Of the 20,000 overflowing grid cells listed in
the last congestion report, 19,410 lie over the partitions, where the top
has no horizontal layer and only M7 vertically::

   violation type: Horizontal congestion
           srcs: net:agg_tdata[10]
           comment: capacity:0 usage:1 overflow:1
           bbox = (134.5200, 4.5600) - (135.0900, 5.1300) on Layer -

The 181 south pins and the registers behind them share the 6 µm foot of the
central channel, and the nets that leave it spill over the partitions beside
it. We expect a 12 µm central channel (the most the channels may have), or
south pins spread along the edge on M7, to relieve it.

What was not run
----------------

No run reached detailed routing or GDS, so there are no routed figures, no
DRC and no whole sign-off. The engine RTL of commit afc2f08 was synthesized
(102,356 cells, 13,449.8 µm² with the scan flops, core 285.876 × 282.150 µm
at 51.9%) and its placement was still running when this record was written.
Shift mode timing, the scan shift simulation and the crossing and clock
reports were not run on any of these databases.
