ECO rounds on the release run's route
=====================================

Run aarau_ric_r13 keeps the route of run aarau_ric_r12 (the release run of
``a1b1909``, ``route_09.rst``) up to its second design round, and runs the
later ECO rounds again with the flow of ``7089b1d``. It was run by make on a
copy of the release run's build folder, with the variables
``AR_ECO_FROM=eco_design2 AR_ECO_ROUNDS="design3 hold shift"`` and then
``AR_ECO_FROM=eco_shift AR_ECO_ROUNDS="shift_ss route"``, the routed base
held with ``make -o``. It is a stepping stone, not a release: a release
builds every stage from one commit with no variable set.

Causes
------

Read on r12's databases and sign-off reports:

- **The ECO rounds read the SDC before the SPEF.** The SDC's
  ``at_mean_arrival`` picks the register nearest the clock's mean arrival
  as the reference of each port budget when the SDC is read. With no
  parasitics loaded it picked another register than the sign-off, which
  reads the SPEF first. r12's hold round read -2.3 ps at FF after its route,
  where the sign-off read -22.5 ps on ``apb_paddr[6]`` into
  ``u_regs.held_word[4]``: the APB budgets there referred to
  ``u_clkgen.u_sync_rst_p.q``, whose clock came 50 ps before
  ``u_regs.held_word``'s (a far clock pin buffer of pclk). The rounds now
  read the SPEF first.
- **New cells off the rows.** r12's worst slews (755 to 857 ps at SS) were
  at the inputs of hold buffers and repeaters on u_ant0's north edge
  (y 152.6 µm), such as hold18943 and wire19573, between a driver and a
  register that both stand in the middle channel (y 78 to 81 µm): the DFE
  inputs run along the channel's western arm, whose rows the floorplan cut,
  and the cells that the repair put on that line were legalized to the
  nearest rows over the partition. The nets climbed over u_ant0 and back.
  New cells inside a block or on no row now go to their nearest pin that
  stands on a row; in hold rounds, the pins they drive come first.
- **The shift round's route stopped with 19 violations.** A route round now
  tears up the nets of the previous round's violations and routes them
  again; it is skipped when that route had none.
- **Shift hold at SS.** A shift round at FF leaves the SS misses (r12
  -31.8 ps on ``dfe_data``): a round's name now can name its corner, and
  ``shift_ss`` repairs shift hold at SS.

ECO rounds
----------

Each round's figures are from its own extraction after its route (the
round's log). The first line is r12's second design round, where r13 starts.

=============== ====================================== ====== ========= ======
round           after its route                        cells  moved in  router
=============== ====================================== ====== ========= ======
design2 (r12)   setup -105.5 ps at SS                  .      .         0
design3         setup -87.5 ps (estimate +0.8)         33     14        0
hold (FF)       func hold -75.7 to +6.4 ps             911    55        1
shift (FF)      shift hold -86.8 to +6.4 ps            55     10        1
shift_ss (SS)   shift hold -23.3 to -1.8 ps            71     31        1
route           1 net again; func hold at SS +19.7 ps  0      0         1
=============== ====================================== ====== ========= ======

"cells" counts new and resized cells, "moved in" the new cells that went
from a block or a cut row to their pin's row. The one router violation that
is left is an M3 spacing at u_ant0's north-east corner (x 135.4 µm,
y 150.75 µm) on net19369, which runs from wire19371 in the middle channel
(y 72 µm) to hold19624 north of the partition (y 171 µm) at x 132 to
135.5 µm. Over a partition the top has M7 alone, and the edge guard blocks
M7 over a 5.4 µm strip along the partition's channel edge (x 134.46 to
139.86 µm), so the route turns down at the corner. The route round routed
it the same way.

Setup
-----

The third design round's repair read +0.8 ps on its estimate and -87.5 ps
once routed. The worst path, lane 0's ``u_product.sum_a[2]`` into
``m_sum[47]`` at -105.5 ps in r12, runs four times between two SRAM pin
channels (x 142 and 180 µm, y 236 to 245 µm) across the SRAM pair
u_bank5 and u_bank6 (x 144.6 to 178.0 µm). Over the SRAMs the top has M5 to
M7, and its nets detour: on r12's route ``_057356_`` is 195.0 µm of wire for
38.1 µm between its pins, ``_057495_`` 151.5 µm for 36.8 µm and the sum
register's buffer net ``net14923`` 160.1 µm for 52.8 µm. The repair's
placement estimate sees the straight distance, so it buys far less than it
counts. The cause is the placement of lane 0's product logic on both sides
of an SRAM pair; an ECO round with every cell locked cannot move it.

Sign-off
--------

The top's whole run aarau_ric_signoff9 (the sign-off configuration of
``7089b1d``, without the release bars) has 23 checks passing: DRC 0, IR
1.05% on VDD and 1.92% on VSS, power 128.7 mW, rtl, sdc, constrained,
exceptions, macros, grid, bench, coverage, mutants 30 of 30 and 19 of 20,
gatesim, equivalence, crossings, levels and goals. LVS passes its items
and failed only on its pending row, which r13 no longer needs: with the row
removed, ``signoff run --only lvs,routing,slack,clocks,electrical`` passes
LVS and leaves the other four open, each item under its pending row. A
second whole run with that pending list, aarau_ric_signoff10, ends
**SIGNOFF OPEN** (24 checks pass; routing, slack, clocks, electrical and
record open) with the same figures.

====================== ============================================= ==========================
check                  r13 (aarau_ric_signoff9)                      r12 (signoff8)
====================== ============================================= ==========================
setup, func, SS        -87.5 ps, 10 endpoints                        -105.5 ps, 14
hold, func             passes at SS, TT and FF                       -13.5 ps TT, -22.5 ps FF
hold, shift            -1.6 ps SS (dfe_data[114]), 1 endpoint         -31.8 ps SS, 43; -8.4 TT
slew, SS               72 pins, worst 739 ps (wire19598/A)           92 pins, 857 ps
clk_root port skew     47.5 ps (limit 40.7)                          47.6 ps
clock slew, TT         95.0 ps, 23 pins                              94.1 ps, 23 pins
router                 1 (M3 spacing at u_ant0's corner)             19, 4 of them shorts
LVS                    clean                                         3 shorts
====================== ============================================= ==========================

The slew list's head is the DFE input chains that r12's design rounds built:
``dfe_data[86]`` runs from its input buffer in the middle channel's western
end (x 1.3 µm, y 74.2 µm) through repeaters at (24.5, 80.2), (38.0, 153.9)
and (37.7, 152.8) µm, a hold buffer and a repeater at y 153 µm, and back to
``u_sample_io.rx_data[86]`` at (109.3, 74.5) µm. r13 starts after those
rounds and keeps them. The top's scan shift simulation passes all 16 chains
(30,409 flops).

Own checks on r13 (``make own-checks``): utilization 51.9%, SLVT share
11.0% (whole chip 14.2%). The clock report passes flat insertion (581.3,
630.9 and 598.6 ps at SS), the skew across the partitions and over both
levels on clk_root, clk_d2 and clk_d4 (44.6, 85.6 and 17.8 ps) and the
crossing offsets (59.1 ps), and fails on pclk's skew over both levels,
181.3 ps at SS and 221.5 ps at FF, from r12's tree. Flat timing fails: func
setup -87.5 ps on clk_d2 and -33.3 ps on clk_root at SS; func hold -15.0 ps
at FF and -7.9 ps at SS on clk_d4 inside the partitions (19.5 and 30.3 ps
worse than alone); shift hold -45.0 ps at FF and -63.7 ps at SS inside the
partitions. The top's own paths pass hold flat in both modes (shift at SS
+13.8 ps flat, against -1.6 ps alone). The crossing report fails on the
same pairs.

What r13 shows
--------------

- With the SPEF read before the SDC, the rounds see the sign-off's port
  budgets: func hold passes at every corner, and the APB miss is gone.
- A shift round at SS after the one at FF takes the SS shift misses from
  -23.3 to -1.8 ps on its own extraction (-1.6 ps at sign-off).
- The router's shorts do not come back; one spacing marker stays, which a
  route round does not move.
- Setup is bounded by the placement: the design rounds' estimate misses the
  detours across the SRAM band by about 90 ps on the worst path.
