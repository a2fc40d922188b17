ECO rounds that move cells: place and ports
===========================================

Run aarau_ric_r14 keeps run aarau_ric_r13's route (``route_10.rst``) up to
its last round (the route round, ``eco_route``) and runs new ECO rounds
with the flow of ``b307c68`` and its successor: a place round, a ports
round, a second place round, a second ports round, then the shift, shift_ss
and route rounds. It was run by make on a copy of r13's build folder, with
``AR_ECO_FROM`` and ``AR_ECO_ROUNDS`` set and the routed base held with
``make -o``, so it is a stepping stone, not a release.

Causes
------

Read on r13's databases and sign-off reports:

- **Setup.** r13's worst path, lane 0's ``u_product.sum_a[2]`` into
  ``m_sum[47]`` (-87.5 ps at SS), runs four times between the pin channels
  on both sides of the SRAM pair u_bank5 and u_bank6: placement put its
  cells on both sides, and its nets route over the SRAMs with detours
  (``_057356_`` 195.0 µm of wire for 38.1 µm between its pins). Three of its
  nets alone cost about 0.4 ns of wire delay (``place14924`` with 28 loads,
  ``_127888_`` at 37 fF and ``_128028_`` at 28 fF, each followed by a 116 to
  152 ps stage). A round with every cell locked cannot move them.
- **clk_root's port skew.** Of the top's 16 clk_root registers, 14 stand
  on ``clk_root_registers_tap`` behind its delay buffers and two are the
  divider flops, about 370 ps ahead as the divided clocks' sources. The
  sign-off's mean arrival counts all 16 (499.9 ps at SS), so the port
  registers on the tap (``u_clkgen.sync_mark`` at 547.4 ps the farthest)
  stood 47.5 ps from it against 40.7.
- **Clock slew.** The 23 clock pins over the limit at TT (95.0 ps against
  60) all hang on one leaf, ``clkbuf_leaf_177_clk_d2_registers``, at (250.2,
  229.0) µm west of a pocket SRAM, whose 24 registers stand in the gap
  between the two pocket SRAMs, 19 to 21 µm east of it: the leaf's net with
  all its loads crosses the SRAM.
- **The router's marker.** r13's route round routed ``net19369`` past
  u_ant0's north-east corner the same way again, with the same M3 spacing
  marker against the partition.

Fixes
-----

- **Place round** (``eco.tcl``, repair ``place``). Each combinational cell on
  a setup path with slack below 15 ps at SS goes to the weighted mean of its
  nets' centres (the other pins of each net; nets on a path weigh 4, others
  1), taken four times so that a path's cells pull together. A target in a
  block, its halo or a cut row goes to the nearest row point. Only the moved
  cells are legalized, every other cell held; their nets take the
  placement estimate (the SPEF is read again without them,
  ``spef_without.awk``), and the design repair follows.
- **Ports round** (``eco_port_clock.tcl``). The top's clk_root registers on
  a path from an input or to an output port (``sync_in``, ``phase_d2``,
  ``phase_d4`` and the top's clk_root scan ports: ``u_clkgen.sync_pin``,
  ``sync_mark``, ``phase_d2``, ``phase_d4`` and
  ``u_sync_rst_root.sync_stage1``) move from the tap's output net to its
  input, one BUFx12f earlier; a leaf clock buffer whose registers' centre
  lies over 15 µm away moves to that centre; hold is repaired at FF.
- **Route round.** A violation against a block also gets a routing
  obstruction over its marker, 0.1 µm wider on each side, for that route.

ECO rounds
----------

Each round's figures are from its own extraction after its route (the
round's log); the first line is r13's last round, where r14 starts. The
second place round ran from the ports round and was set aside: the second
ports round ran again from the first ports round's database.

================ ========================================== ===== ============ ======
round            after its route                            cells moved        router
================ ========================================== ===== ============ ======
route (r13)      setup -87.5 ps at SS                       .     .            1
place            setup -87.5 to -1.6 ps at SS               16    38 cells,    1
                                                                  487.5 µm
ports (FF)       func hold +6.4 ps at FF                    10    5 registers  1
place2 (set      setup -5.9 to -58.1 ps at SS               15    28 cells,    1
aside)                                                            426.7 µm
ports2 (FF)      func hold +5.5 ps at FF                    3     4 leaves,    1
                                                                  18.9 to
                                                                  19.7 µm
design3          setup -5.9 to +1.0 ps at SS                25    .            1
shift (FF)       shift hold +5.5 to +6.4 ps at FF           4     .            1
shift_ss (SS)    shift hold -2.9 to +9.2 ps at SS           9     .            1
route            the marker 0.4 µm further east             0     .            1
================ ========================================== ===== ============ ======

"cells" counts new and resized cells. The place round moved 38 of the 104
combinational cells on the 10 paths under 15 ps, 12.8 µm each on average,
and its estimate read +0.4 ps before the route; the routed path missed it
by 2 ps, where r13's third design round, with every cell locked, had
missed its estimate by 88 ps. The ports round moved
``u_clkgen.u_sync_rst_root.sync_stage1``, ``sync_pin``, ``sync_mark``,
``phase_d2`` and ``phase_d4``; at FF it read the port registers 29.5 ps
from the mean of the top's 16 clk_root registers before and 20.7 ps after
on its estimate. Its new clocking took the path from ``u_clkgen.sync_pin``
to ``scan_out[0]`` (timed in the functional mode against
``u_clkgen.phase_d2``, the reference register that ``at_mean_arrival``
picks) from +0.5 ps in r13 to -5.9 ps at SS (read on the ports round's
database in a session of its own), which the third design round repaired.

The second place round moved the repeater chain of that path, port buffer
included (28 µm off its port), and the path fell to -58.1 ps after its
route: the moved chain's estimate, straight between the new places,
missed the route around the partitions. The place round now leaves paths
from or to a port alone (``0a14511``); that rule has not run.

The route round put an M3 obstruction over the marker for its route. The
router moved the wire 0.4 µm east, to the obstruction's edge, with the same
spacing against u_ant0: the net still runs down the partition's edge.

Sign-off
--------

The top's whole run aarau_ric_signoff11 (the sign-off configuration of
``0a14511``, without the release bars) has 24 checks passing and two
failing only on their pending rows, which named r13's misses and matched
nothing: the slack and clocks checks pass every item. LVS is clean, DRC 0,
IR 1.04% on VDD and 1.91% on VSS, power 128.7 mW, and rtl, sdc,
constrained, exceptions, macros, grid, bench, coverage, mutants, gatesim,
equivalence, crossings, levels and goals pass. Open: routing (one marker),
electrical (slew) and record. A second whole run with the slack and clocks
rows removed from the pending list, aarau_ric_signoff12, ends **SIGNOFF
OPEN** with 26 checks passing; open are routing, electrical and record.

====================== ============================================= ==========================
check                  r14 (aarau_ric_signoff11)                     r13 (signoff9)
====================== ============================================= ==========================
setup, func, SS        +1.0 ps                                       -87.5 ps, 10 endpoints
hold, func             +19.3 / +15.8 / +6.4 ps at SS / TT / FF        passes
hold, shift            +7.7 / +12.3 / +6.0 ps at SS / TT / FF         -1.6 ps SS, 1 endpoint
slew, SS               68 pins, worst 806 ps (wire20694/A)           72 pins, 739 ps
clk_root port skew     34.5 ps (limit 40.7)                          47.5 ps
clock slew, TT         51.4 ps (limit 60)                            95.0 ps, 23 pins
router                 1 (M3 spacing against u_ant0, net19369)       1 (the same net)
LVS                    clean                                         clean
====================== ============================================= ==========================

The slew list's head is the DFE input chains: ``wire20694`` at (51.7,
154.2) µm on u_ant0's north edge is fed from ``wire20695`` at (16.7, 79.9)
µm in the middle channel's western arm, and the design rounds buffer the
same nets again each time (26 slew violations and 13 buffers in the third
design round). The top's scan shift simulation passes all 16 chains
(30,409 flops).

Own checks on r14 (``make own-checks``): utilization 51.9%, SLVT share
11.0% (whole chip 14.2%). The clock report passes flat insertion (594.5,
624.5 and 599.0 ps at SS against 595 / 714 / 714), the skew across the
partitions and over both levels on clk_root, clk_d2 and clk_d4 (57.6, 79.3
and 17.4 ps) and the crossing offsets (59.3 ps), and fails on pclk's skew
over both levels, 180.3 ps at SS and 220.6 ps at FF, from r12's tree.
clk_root's latest register stands 0.5 ps inside its insertion limit: the
ports round added five clock pins to the net of the tap's last delay
buffer, so the registers left behind the tap arrive later. Flat timing
fails: func setup -16.8 ps on clk_root at SS at the top (+1.0 ps alone;
``u_clkgen.sync_pin`` to ``scan_out[0]``, whose output budget the flat
session refers to a register at the flat mean arrival, 547.0 ps, where the
top alone refers it to ``u_clkgen.phase_d2`` at 571.5 ps; read with
``report_checks`` in a flat session of its own),
func hold -15.1 ps at FF and -8.1 ps at SS on clk_d4 inside the partitions
(19.6 and 30.5 ps worse than alone), shift hold -45.5 ps at FF and -64.4 ps
at SS inside the partitions. The crossing report fails only flat, on
clk_root to clk_d4 hold and clk_root to clk_root setup.

What r14 shows
--------------

- Moving the cells of the failing paths before the repair closes what a
  locked repair could not: setup at SS went from -87.5 to +1.0 ps over a
  place and a design round, and the place round's estimate missed its
  route by 2 ps.
- The place step must leave port paths and their repeater chains alone.
- Clocking the port registers one buffer earlier meets clk_root's port
  skew; moving four far leaves meets the clock slew.
- The slew and the router marker come from the DFE inputs' and one hold
  net's routes along u_ant0's edges, which no round has moved.
