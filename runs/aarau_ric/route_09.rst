Release run
===========

Run aarau_ric_r12 is the top of release 1.0: one ``make release`` on a fresh
clone of commit ``a1b1909`` with an empty build folder, every stage from
synthesis to the sign-off, the own checks and the hand-off by make, with no
variable set on the command line or in the environment. The partition was
built in the same run (ric_antenna_eco_08, sign-off ric_antenna_signoff7).
Against r11 it adds three changes from r11's causes (``route_08.rst``), none
of which had been through a whole run:

- the matrix column's lower SRAM 0.96 µm below the upper one (the router
  marker of r7 to r11);
- register clock pins over 40 µm from their driver hung on a clock buffer
  of their own before the taps are balanced (the clock slew);
- two design rounds before the hold and shift rounds, now the default.

Its synthesis and placement are new (r11 kept r10's), from the same RTL
(``f06dbbe``).

Partition
---------

ric_antenna_eco_08 reproduced ric_antenna_eco_07: its sign-off run with
the release bars, ric_antenna_signoff7, ends SIGNOFF PASS (27 checks) with
the same figures (setup +24.1 ps at SS, hold +4.5 ps at FF, 40,372 cells at
synthesis, cell area 5,616.4 µm², power 10.9 mW).

Tree and route
--------------

At SS, estimates after the tree (``FLW-0956``):

============ ================================================================
clock        registers by tap (ps)
============ ================================================================
clk_root     partitions 542.8 to 544.0, registers 561.3 to 562.1
clk_d2       partitions 589.7 to 590.1, channel 583.7 to 605.7, registers 538.8 to 615.9
clk_d4       partitions 588.9 to 590.1, registers 570.4 to 576.3
pclk         local 340.3, registers 325.1 to 355.6
============ ================================================================

Five groups of far clock pins went on buffers of their own (``FLW-0981``),
three of them pclk groups, and the farthest register clock pin from its
driver is 38.8 µm (r11's tree 99.5 µm); 68 pins stand over 20 µm.

Global routing overflowed by 9,961 (CUGR; r11 6,673 on r10's placement). The
detailed route ended with **0 violations** after 44 minutes: the marker at
u_matrix1's SRAM pin, left by r7 to r11, is gone with the SRAMs parted.
Setup at SS on the route's extraction was -238.2 ps (r11 -231.9), hold
-49.7 ps.

ECO rounds
----------

Each round's figures are from its own extraction after its route (the
round's log):

=============== ============================ ============
round           after its route              router
=============== ============================ ============
design          setup -162.0 ps, TNS -978.7  0
design2         setup -105.5 ps, TNS -493.7  0
hold (FF)       hold -2.3 ps                 0
shift (FF)      shift hold +6.4 ps           19
=============== ============================ ============

The design round's first try stopped on DRT-1231 at a lane register's
scan enable pin; its second try, with that pin's net routed again, ran
through. In the first round repair_design buffered 396 nets with 244
buffers, the long-wire pass 101 nets with 155 repeaters (79 long wires),
and repair_timing found 39 setup endpoints; in the second, 80 nets took 3
buffers, the long-wire pass 36 nets 34 repeaters, and 17 setup endpoints
were left to repair_timing. Both routed clean, but
setup after them is far worse than r11's (-74.9 and -15.0 ps). The shift
round's route stopped after its fifth pass with 19 violations.

Sign-off
--------

The top's run with the release bars, aarau_ric_signoff8, ends **SIGNOFF
FAIL**: 23 checks pass (DRC 0 on 174 of 870 windows, IR 1.06% and 1.92%,
rtl, sdc, macros, grid, bench, coverage, mutants 30 of 30 and 19 of 20,
gatesim, equivalence, crossings, levels, goals; power 128.7 mW), and
routing, lvs, slack, clocks, electrical and record fail:

====================== ======================================== ====================
check                  r12 (aarau_ric_signoff8)                 r11 (signoff7)
====================== ======================================== ====================
setup, func, SS        -105.5 ps, 14 endpoints                  -15.1 ps, 6
hold, func             -13.5 ps TT, -22.5 ps FF (apb_paddr[6])  passes
hold, shift            -31.8 ps SS (dfe_data[67]), -8.4 ps TT   -1.9 ps SS (sync_in)
slew, SS               92 pins, worst 857 ps (hold18943/A)      32 pins, 658 ps
clk_root port skew     47.6 ps (limit 40.7)                     44.7 ps
clock slew, TT         94.1 ps, 23 pins                         146.7 ps, 26 pins
router                 19 (the shift round's route)             1 (u_matrix1's pin)
LVS                    3 shorts                                 clean
====================== ======================================== ====================

The worst setup path runs from lane 0's ``u_product.sum_a[2]`` into
``m_sum[47]``. The router's 19 violations and the 3 LVS shorts lie where
the partitions' edges meet the middle channel (x = 139.4 to 152.0 µm, at
y = 70, 82 and 151 µm), on DFE input nets and the nets beside them. The
shift round's hold repair (24 buffers) includes the DFE inputs; whether its
buffers crowd that place has not been read from the layout. The top's
scan shift simulation passes all 16 chains (30,409 flops), and the
four-state reset simulation passes.

Own checks on r12 (the release run's ``make own-checks``): flat timing and
the crossing report fail. Func setup -105.5 ps on clk_d2 and -33.6 ps on
clk_root at SS; func hold -22.5 ps on pclk (the top's APB path) and
-15.2 ps on clk_d4 inside the partitions at FF (+4.5 ps alone); shift hold
inside the partitions -65.5 ps at SS and -46.5 ps at FF (r11 -90.8 and
-65.2 ps).

The own clock report fails on pclk: skew over both levels 185.0 ps at SS
and 225.0 ps at FF (r11 51.9 ps), registers from 349.1 to 534.1 ps at SS,
after the far clock pin step put three pclk groups on buffers of their own.
Which groups are late has not been read; late pclk registers would explain
the new APB hold miss into ``u_regs.held_word``. clk_root, clk_d2 and clk_d4
pass (45.0, 85.3 and 17.9 ps), flat insertion is 583.4, 632.8 and 600.6 ps
at SS, and the crossing offsets stay within 59.5 ps. Utilization is 51.9%
and the SLVT share 11.0% (whole chip 14.2%).

The release run's hand-off step failed: it ran beside the own checks and
found no crossing report to copy. The script now runs it after them; that
order has not run. Release 1.0 was not tagged.

What r12 shows
--------------

- The SRAM gap removed the router marker of five runs.
- The far clock pin step removed the pclk register pins from the clock
  slew list; what remains are lane result registers on clk_d2 leaves.
- The new placement (the gap and a new synthesis) routed with more
  overflow (9,961 against 6,673), and the two design rounds ended far
  further from setup than on r10's placement. The rounds do not converge on
  a placement that overflows.
- A hold round at FF alone leaves the func misses at TT and the shift
  misses at SS.

