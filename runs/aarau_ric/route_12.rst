Release run of 1.0
==================

One ``make release`` on a fresh clone of commit ``7adfa9b``, with an empty
build folder (a new folder under ``/var/cache``), no variable set and the
thread counts that the make rules pin, from 05:03 to 10:01 UTC on 26
December 2026. Runs: ric_antenna_eco_09 and its sign-off
ric_antenna_signoff8; aarau_ric_r15 and its sign-off aarau_ric_signoff13.
Steps and times, from ``build/signoff_all``:

============================ ============== ======
step                         from - to      result
============================ ============== ======
reset-sim                    05:03 - 05:03  pass
ric_antenna-early            05:03 - 05:15  pass
aarau_ric-trees              05:15 - 05:42  pass
ric_antenna-build            05:15 - 05:58  pass
signoff-ric_antenna          05:58 - 06:10  pass
scan-sim                     06:10 - 06:10  pass
aarau_ric-build              05:58 - 09:11  pass
scan-sim-aarau_ric           09:11 - 09:23  pass
signoff-aarau_ric            09:11 - 09:36  FAIL
own-checks                   09:36 - 09:49  FAIL
handoff                      09:49 - 09:57  pass
clock-budget                 09:49 - 09:52  pass
handoff-check                09:57 - 10:00  pass
handoff-doc                  10:00 - 10:00  pass
============================ ============== ======

The partition, its views and its sign-off repeat ric_antenna_eco_07's and
ric_antenna_eco_08's figures: the flow and the RTL of the partition are the
same, and its stages run on pinned thread counts. The top's synthesis,
placement and trees also repeat run aarau_ric_r12's (the same post-tree
log, the same global route overflow of 9,961). Its detailed route ran on 12
threads (39 minutes, 31.6 GB at its peak).

ECO rounds
----------

The default rounds of ``7adfa9b`` ran from the route in one go for the
first time. Figures are each round's own extraction after its route (its
log); setup at SS for the design and place rounds, hold at the round's
corner for the others.

=========== ============================== ==================== ===== ======
round       before                         after its route      cells router
=========== ============================== ==================== ===== ======
design      setup -238.2 ps, TNS -5,685.9  -162.5 ps, TNS -859.5 512   0
place       setup -162.5 ps                -93.6 ps, TNS -345.2 87    0
ports (FF)  func hold -73.6 ps             -1.2 ps              854   0
shift (FF)  shift hold -89.4 ps            +6.4 ps              69    0
shift_ss    shift hold -25.7 ps at SS      -4.9 ps              76    0
route       not run: no router violation   .                    .     .
=========== ============================== ==================== ===== ======

"cells" counts new and resized cells. The design round's first try stopped
in its detailed route on DRT-1231 (a scan enable pin without an access
point, ``u_engine.g_lane[1].u_lane.u_update.m_q[27]``), and the make rule's
second try, with that pin's net routed again, passed (07:25). The place
round moved 86 of the 244 combinational cells on the 17 paths under 15 ps,
794.9 µm in all. The ports round moved the same five clk_root port
registers and the same four clk_d2 leaves as on r14. No round after the
place round repairs setup, so the top ends at -93.7 ps; on r14's route a
design round after the place round took -5.9 to +1.0 ps.

Sign-off
--------

The partition passes with the release bars (SIGNOFF PASS, 27 checks).

The top fails (SIGNOFF FAIL): 25 checks pass, slack, electrical and
routing fail, and record has no row. Routing itself is clean (0 router
violations, no open, no short); the check fails because its pending row,
from r14's marker, matches nothing.

==================== ============================================ ===============================
check                release run (aarau_ric_signoff13)            r14 (aarau_ric_signoff11)
==================== ============================================ ===============================
setup, func, SS      -93.7 ps, 9 endpoints (lane 0 ``u_product``) +1.0 ps
hold, func           +16.2 / +15.2 / +6.4 ps at SS / TT / FF      +19.3 / +15.8 / +6.4 ps
hold, shift          -4.3 / +4.5 / +6.4 ps at SS / TT / FF        +7.7 / +12.3 / +6.0 ps
slew, SS             82 pins, worst 0.735 ns (wire19603/A)        68 pins, worst 0.806 ns
clk_root port skew   33.2 ps (limit 40.7)                         34.5 ps
clock slew, TT       41.2 ps (limit 60)                           51.4 ps
router               0                                            1
LVS, DRC             clean, 0                                     clean, 0
IR, VDD / VSS        1.08% / 1.84%                                1.04% / 1.91%
power                128.7 mW                                     128.7 mW
==================== ============================================ ===============================

The setup miss is the path family of run aarau_ric_r13: lane 0's
``u_product`` from ``b_i_r[7]`` into ``m_sum[47]``. The shift hold miss is
``dfe_data[114]`` into ``u_sample_io.rx_data[114]`` and one more endpoint.
The slew list's head is again the DFE input chains (``wire19603``,
``hold18957``, ``wire19607``, ``hold18943``) on u_ant0's north edge, then
``u_agg_rx.word_data[42]``'s net (0.543 ns), the two far pclk group
buffers (0.495 ns) and long nets on weak drivers.

Own checks
----------

Utilization 51.9% (partition 60.5%) and SLVT share 11.0% (whole chip
14.2%) pass. The clock report fails on clk_root's flat insertion, 601.8 ps
at SS against 595 (a top register behind the register tap; r14 594.5 ps),
and on pclk's skew over both levels, 191.7 ps at SS and 231.0 ps at FF; it
passes the flat insertion of clk_d2 and clk_d4 (627.1 and 605.8 ps), the
skew over both levels of clk_root, clk_d2 and clk_d4 (58.9, 77.1, 17.8 ps
at SS), the skew across the partitions and the crossing offsets (60.1 ps at
worst at SS). Flat timing fails on the top's own setup miss, on clk_root
setup -16.1 ps at SS at the top (flat only), on clk_d4 hold inside the
partitions (-15.5 ps at FF, -8.9 ps at SS, 20.0 and 31.3 ps worse than
alone) and on shift hold inside the partitions (-48.1 ps at FF, -67.2 ps at
SS). The crossing report fails on the same pairs.

Hand-off
--------

The release run's ``make handoff`` built the package from its databases and
``make handoff-check`` passed on it (check_package PASS: ports, GDS cells and
sizes, every SDC read with its netlist and SPEF at SS, TT and FF, and the
checksums). The make defaults of ``7adfa9b`` still named the runs of the
earlier release run (aarau_ric_r12, ric_antenna_eco_08 and their sign-off
runs), so its manifest and SDC headers carried those names. The package was
built again from the same databases and sign-off outputs with the release
run's names on the command line (the tag's defaults now give them), and its
check passed again; ``make handoff-doc`` then wrote the integration notes'
tables from it.

What the release run shows
--------------------------

- The flow repeats itself: partition, top placement and trees equal the
  previous release run's.
- The default ECO sequence routes clean and closes hold in both modes at
  FF, but needs a design round after the place round to close setup.
- The slew misses and pclk's skew are unchanged in kind from r14.
