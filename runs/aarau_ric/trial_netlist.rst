First top-level synthesis and trial placement
=============================================

The first synthesis of the top, with the four partitions as black boxes and
the partitions' views stood in for by views of the planned size, gave
120,961 cells and 15,085 µm² of standard cells. The plan has 17,000 cells and
the limit is 34,000, so the netlist is 7.1 times the plan and 3.6 times the
limit. The core derivation (core.tcl) therefore stops, because even 12 µm
channels leave only 7,236 µm² of free area against the 29,009 µm² that 52%
needs.

==================================== ============ ============
figure                               plan         first netlist
==================================== ============ ============
top cells                            17,000       120,961
top cell area                        2,210 µm²    15,085 µm²
flip-flops                           .            12,503
SLVT share of cells                  at most 28%  14.7%
free area needed at 52%              4,250 µm²    29,009 µm²
channel width at 52%                 6 µm         58.0 µm
core                                 214 × 194 µm 271.1 × 249.2 µm
==================================== ============ ============

Cause
-----

A generic gate count of the same RTL (Yosys ``synth`` with hierarchy kept,
internal gates) puts 95% of the top in the RLS engine:

=========================================== ==============
module                                      generic gates
=========================================== ==============
``ric_rls_cmul``, four instances (two lanes) 4 × 12,384
``ric_rls_lane`` own logic, two lanes       18,110 + 18,062
``ric_rls_recip``, two lanes                4,062 + 4,056
``ric_rls_engine`` own logic                3,554
``ric_agg_buffer``                          1,895
``ric_apb_regs``                            1,485
``ric_waveform``                            874
``ric_agg_rx``, ``ric_sample_io``, clocks   716
=========================================== ==============

Each ``ric_rls_cmul`` is a full complex product of a 32-bit and a 17-bit
operand (four 32 × 17 multipliers), and each lane has two of them, one for
the product u = Px and one for the rank-one update. Each lane also keeps
``u_bank``, two antennas' u vectors of N × 64 bits, in flip-flops
(2,048 flip-flops a lane) behind a 32-to-1 read multiplexer.

Trial placement
---------------

To read placed timing at all, the trial run widened the channel limit to
80 µm (``AR_CHANNEL_LIMIT=80``), which gave 58 µm channels and a core of
271.1 × 249.2 µm at 51.8% top utilization. This floorplan is not the plan's
and serves only to time the netlist. The partitions are stand-in views of
106.5 × 53.5 µm with 40 ps setup and 90 ps clock-to-output at SS, not the
partition's own views, so paths into and out of the partitions are
estimates.

Placement ran through detailed placement in ORFS (``make aarau_ric-place``
with ``AR_VIEWS`` pointing at the stand-in views). The first detailed
placement failed::

   [WARNING DPL-0004] Placed in rows check failed (300).
   [WARNING DPL-0005] Overlap check failed (1).
    u_ant0 (ric_antenna) overlaps PHY_EDGE_ROW_610_5_Right_621 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

Global placement stopped at an overflow of 0.170 (GPL-0999, reverted to iteration 868). The tap and endcap insertion ignores the keep-out's placement blockage, so 300
endcaps stood in it, and a sliver row between ``u_ant0`` and the band kept an
endcap that overlaps the partition by 0.04 µm, because the northern
partitions did not start on a row boundary. For this trial the 304 offending
tap and endcap cells were deleted from the resized database and detailed
placement was run again. floorplan.tcl now cuts the rows back to the
keep-out's west edge and starts the northern partitions on a row boundary;
both fixes were run on a stand-in floorplan (no cell in the keep-out), not on
this netlist.

Placed timing at SS, ideal clocks, placement parasitics, one corner
(``placed_timing.tcl`` on 3_place.odb):

========== ========== ============ ============ ===================
clock      period     WNS          share        endpoints failing
========== ========== ============ ============ ===================
clk_root   813.8 ps   +235.6 ps    29%          0
clk_d2     1627.6 ps  +16.4 ps     1.0%         0
clk_d4     3255.2 ps  +417.7 ps    13%          0
pclk       10000 ps   +4090.6 ps   41%          0
========== ========== ============ ============ ===================

The worst clk_d2 paths all lie inside one cycle of ``ric_rls_cmul``, from the
registered operands to the registered products, through a 32 × 17
partial-product tree and its final carry chain::

   u_engine.g_lane[0].u_lane.u_update.cross_q[1]  -> u_update.m_q[49]    +16.4 ps
   u_engine.g_lane[0].u_lane.u_product.a_i_r[5]   -> u_product.m_i[49]   +19.0 ps
   u_engine.g_lane[0].u_lane.u_product.a_q_r[3]   -> u_product.m_q[48]   +30.9 ps

The clk_root worst path is the partition's scan input (``scan_in[4]`` to
``u_ant1/scan_in[0]``), and clk_d4's is ``u_clkgen.sync_mark`` to
``u_sample_io.next_tag[0]``.

What was not checked
--------------------

Clocks are ideal, no scan flops are in the netlist, and the partitions are
stand-in views, so the clk_d2 margin of 16 ps will not survive the tree,
the scan flops (about 18 ps a path) and the 5% derate on real wires. Hold
was not looked at. The floorplan check (``aarau_ric-check``) passes
utilization (51.9%), aspect, pin sides and orientations, and fails the
keep-out (the endcaps above) and the layer rule, which counts the M8 and M9
supply straps. ``signoff run --early`` on 3_place.odb failed placement
(3.3% of rows over 30 µm from a tap, the sliver rows above the quad) and sdc
(no port entry in the limits for the drivers, loads, ``phase_d2``,
``phase_d4``, the scan ports, or any port in shift mode), and passed lock,
exceptions and constrained.

The placed trial is drawn in ``trial_placed.png`` beside this record (KLayout
from the DEF, cells as outlines, the keep-out at the top right).
