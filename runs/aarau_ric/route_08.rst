Clock scripts, ECO parasitics and a second design round
=======================================================

Run aarau_ric_r11 keeps run aarau_ric_r10's synthesis (RTL ``f06dbbe``) and
placement (flow of ``ceee450``, ``route_07.rst``) and builds the trees, the
route and the ECO rounds again with the flow of ``2f48b9d``: the clock script
changes of ``cf21229``, which r10 predates, the shift hold repair on the DFE
and APB ports, the ECO rounds' own parasitic estimate and the long-wire
slew pass. The scan chain budgets of the func SDC count from the clocks'
mean arrival (``88ec203``); the tree step had read the SDC before that
change, and the ECO rounds and the sign-off read it after. r11 is so a
stepping stone: the release run builds every stage from one commit.

Causes
------

Read on r10's routed database before its ECO rounds, in repair-only trials
(each loads the route, repairs, and reports without routing again):

- **Wire load models in the ECO rounds.** The rounds read the extracted SPEF
  but estimated no parasitics of their own, so every net that the repair
  made or changed was timed on wire load models (EST-0027). The divider
  flop's scan input, -82.4 ps before the round, stayed at -46.5 ps after it,
  fed by a BUFx2 at the far end of the reset's 185 µm line. With a
  placement estimate for the changed nets and the SPEF read again over it,
  the repair alone took that path to +30.7 ps. An estimate from the global
  routes read closest to the SPEF (-248.2 against -238.7 ps) but stopped the
  repair with RSZ-0074 on a net whose guides miss a pin.
- **Long wires the repair did not see.** After repair_design, 64 nets still
  broke the slew limit, the worst 751 ps at lane 0's ``sum_below``. They are
  long wires across the channels, and the router's detours make them far
  heavier than the layer estimate: net11259 (169 µm between its pins) reads
  7.5 kΩ and 60 fF, 1.4 and 2.1 times the estimate, and net12673 (96 µm)
  8.2 kΩ and 53 fF, 2.7 and 3.2 times. On the estimate the resizer's own
  repeater spacing is 151 µm (RSZ-0065), so it saw no need to buffer them.
  A second pass with repeaters at most 50 µm apart, every other net held,
  left 21 pins, and repair_timing after it read +0.2 ps.
- **Shift hold at the ports.** The shift repair left every functional port
  out, for phase_d4's functional setup (r6). The DFE inputs have 1.3 ns of
  clk_d4's 3.26 ns as their functional budget and missed shift hold by
  103.5 ps at SS; they and the APB ports (5 of pclk's 10 ns) now join the
  repair.
- **Scan port budgets.** A partition's chains counted from that partition's
  own clock pin, 0.21 to 0.25 ns ahead of the mean arrival once every
  register of a domain was balanced over both levels.

Tree and route
--------------

The clock scripts of ``cf21229`` ran on r10's placement as the tree trial of
the last record found: at SS, estimates after the tree,

============ ================================================================
clock        registers by tap (ps)
============ ================================================================
clk_root     partitions 542.9 to 544.0, registers 535.7 to 536.8
clk_d2       partitions 561.3 to 561.9, channel 554.8 to 597.8, registers 543.3 to 599.9
clk_d4       partitions 564.5 to 565.4, registers 542.0 to 618.0
pclk         local 335.6, registers 301.3 to 335.2
============ ================================================================

96 register clock pins stood over 20 µm from their clock driver, the
farthest ``u_regs.held_word[6]`` at 99.5 µm.

Global routing overflowed by 6,673 (CUGR; r10 6,091) and the detailed
route ended with 1 violation after 47 minutes, the M4 spacing at
u_matrix1's SRAM pin again. Setup at SS on the route's extraction was
-231.9 ps (r10 -238.7), 652 pins over the slew limit.

ECO rounds
----------

=============== ======================== ===================== ============
round           repair's own estimate    after its route       router
=============== ======================== ===================== ============
design          +1.9 ps                  -74.9 ps, TNS -312.8   25
design2         .                        -15.0 ps, TNS -53.8    1
hold (FF)       .                        hold +4.1 ps          1
shift (FF)      .                        shift hold +4.1 ps    1
=============== ======================== ===================== ============

The design round's long-wire pass buffered 70 nets with 121 repeaters and
left 51 slew pins (r10's round 164). Its repair read +1.9 ps on the
estimate of the nets it made, but the new repeater chains routed with
detours, and the worst path, lane 1's ``operand_antenna`` into
``u_product.cross_i[16]``, missed by 74.9 ps. A second design round, on the
first one's extraction, took setup to -15.0 ps and the router to 1
violation, so two design rounds are now the default.

The hold round of r11 was ended by the machine's memory (two ECO databases
of about 30 GB each were loaded at once, the second design round running as
a trial beside it). The second design round's database was copied into the
build and the hold and shift rounds ran from it
(``make aarau_ric-eco AR_ECO_FROM=eco_design2 AR_ECO_ROUNDS="hold shift"``,
with the routed base held by ``-o``).

Changes for the next placement
------------------------------

Not yet through a whole run:

- The matrix column's lower SRAM stands 0.96 µm below the upper one. The
  router's one marker of r7 to r11 lies between the upper SRAM's
  ``rd_out[0]`` pin, 48 nm above its bottom edge, and the lower SRAM's M4
  obstruction, which abutted it. A placement trial with the gap (r10's
  synthesis) read 3,720 of CUGR overflow against 2,386 for r10's placement.
- Far clock pins: register pins over 40 µm from their clock driver are hung
  on a clock buffer of their own, fed from the driver's input net, before
  the taps are balanced. A tree trial on r10's placement took the farthest
  pin from 99.5 to 39.5 µm and clk_d2's channel tap from 554.8 to 597.8 ps
  to 553.5 to 580.9 ps (fed from the driver's own output instead, the groups
  came 23 ps later).
- A partition with 25 ps of hold margin instead of 10 was built and signed
  off from a fresh clone: hold at FF rose from +4.5 to +16.9 ps, but cell
  area grew 6.8% and wire length 6.6% (its record check failed), which would
  take the routed partition to about 64.6% against 58 ± 3%. The margin
  stays at 10, and flat hold inside the partitions stays open.

Sign-off
--------

The whole run aarau_ric_signoff7 on r11 ends SIGNOFF OPEN, the first top run
whose every failing check stands in the pending list; it passes LVS, DRC
(174 of 870 windows), IR (1.13% and 1.88%), the rtl check (43
of its 35,960 compare points rest on random cycles), the sdc check (for the
first time: the scan chain budgets), macros, bench, coverage, gatesim,
equivalence, crossings, levels and goals. Open:

====================== ================================ ==================
check                  r11 (aarau_ric_signoff7)         r10 (signoff6)
====================== ================================ ==================
setup, func, SS        -15.1 ps, 6 endpoints            -46.5 ps, 3
hold, shift, SS        -1.9 ps (sync_in)                -103.5 ps (dfe_data)
slew, SS               32 pins, worst 658 ps            164 pins, 753 ps
clk_root port skew     44.7 ps (limit 40.7)             44.6 ps
clock slew, TT         146.7 ps, 26 pins                104.9 ps, 13 pins
router                 1 (M4 at u_matrix1's SRAM pin)   1 (the same)
====================== ================================ ==================

Func hold passes at SS, TT and FF, shift hold at TT and FF. The worst setup
path runs from lane 1's ``operand_antenna`` through its select fan-out
into ``u_product.cross_i[16]``. The clock slew sits on ``u_regs.held_word``
and ``held_data``, 93 to 99 µm from their pclk tree buffer, which the far
clock pin step would hang on a buffer of their own. The top's scan shift
simulation passes all 16 chains (30,409 flops).

Own checks on r11 (``make own-checks`` on aarau_ric_signoff7 and
ric_antenna_signoff6): utilization 51.6% and SLVT 11.0% pass; the clock
report passes (insertion 561.5 / 627.8 / 610.0 ps at SS, skew over both
levels 27.5 / 89.3 / 67.1 / 51.9 ps for clk_root / clk_d2 / clk_d4 / pclk,
crossing offsets within 40.5 ps; r10's pclk skew was 379.8 ps); flat timing
and the crossing report fail on the setup paths above, on func hold -3.1 ps
at FF inside the partitions and on shift hold -90.8 ps at SS inside the
partitions, 113 ps worse flat than alone.
