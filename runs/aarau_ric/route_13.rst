Whole sign-off run of the mended RTL (aarau_ric_r17)
====================================================

One ``make signoff`` on a fresh clone of commit ``053b7bd``, with an empty
build folder (a new folder under ``/var/cache``), no variable set and the
thread counts that the make rules pin, started at 03:00 UTC on 27 December
2026. Commit ``319bea4``, which changes only the hand-off's run names in
``mk/handoff.mk`` (no prerequisite of any stage), was pulled into the clone
at 04:15, before the hand-off step. Runs: ric_antenna_eco_11 and its
sign-off ric_antenna_signoff10; aarau_ric_r17 and its sign-off
aarau_ric_signoff15.

Run aarau_ric_r16 (``make signoff`` of ``6e58506`` and ``c452dc8``) had
reached the first ECO round when its build folder was lost with the
machine; its route is in the runs table. r17 is the same run from an empty
build: the same commits' flow and RTL (the later commits changed the README,
records and run names only).

Steps and times, from ``build/signoff_all``:

============================ ============== ======
step                         from - to      result
============================ ============== ======
reset-sim                    03:00 - 03:01  pass
ric_antenna-early            03:00 - 03:15  pass
aarau_ric-trees              03:15 - 03:46  pass
ric_antenna-build            03:15 - 03:56  pass
signoff-ric_antenna          03:56 - 04:13  pass
scan-sim                     04:13 - 04:13  pass
aarau_ric-build              03:56 -        running at this record (route round)
============================ ============== ======

The top's detailed route ran from 04:03 (global route before it) for 56
minutes on 12 threads, 50 of them in the router (31.0 GB at the router's
peak, 31.7 GB for the step), and the route stage ended at 05:05. Each ECO
round then took 20 to 37 minutes, about 24 of them in the detailed route's
first two passes, which each cover the whole die (12 minutes apiece on 12
threads, 31.9 GB at the peak) however few nets the round changed.

Partition
---------

ric_antenna_eco_11 was built from the mended RTL (synthesis to GDS; r16's
partition had been built from the RTL before the mends, and make was told
its stages were current). Its slew repair found no slew or capacitance
violation and passed the routed database on unchanged. The sign-off
ric_antenna_signoff10 gives SIGNOFF PASS (27 checks), with the figures of
ric_antenna_signoff9: setup +23.8 ps at SS, hold +2.6 ps at FF (func) and
+4.7 ps (shift), cell area 5,652.1 µm², utilization 60.9%, 0 router
violations, DRC 0, IR drop 0.64%, power 10.9 mW. The partition's scan
simulation passes (3 of 3 chains).

Top route
---------

The top's synthesis, placement, trees and route repeat r16's: global route
overflow 11,491 (CUGR), 1 router violation after pass 7 (M7 spacing between
the pin ``apb_paddr[11]`` and an obstruction at the die's south edge,
x = 151.78 µm), and on its extraction at SS setup -349.7 ps (TNS
-10,016.3 ps), hold -25.1 ps, 361 signal nets over the slew limit.

ECO rounds
----------

Figures are each round's own extraction after its route (its log); setup and
hold at SS in the functional mode for the design, place and design2 rounds,
hold at the round's corner for the others.

============= =================================== ====================================== ================== ======
round         before                              after its route                        new or resized     router
============= =================================== ====================================== ================== ======
design (SS)   setup -349.7 ps, TNS -10,016.3 ps;  setup -15.4 ps, TNS -15.4 ps; 26 slew  516 (15 back at    1
              1,148 slew pins                     pins                                   their old size)
place (SS)    setup -15.4 ps                      setup +7.6 ps, TNS 0; 7 slew pins      17                 1
design2 (SS)  setup +7.6 ps; 7 slew pins          setup +4.9 ps; 6 slew pins             6 (3 back at       1
                                                                                         their old size)
ports (FF)    func hold -63.2 ps                  func hold -12.8 ps; 7 slew pins        1,781              1
shift (FF)    shift hold -32.3 ps                 shift hold -5.8 ps                     233                1
shift_ss (SS) shift hold -40.4 ps                 shift hold -21.0 ps                    119                1
============= =================================== ====================================== ================== ======

Times: design 05:05 to 05:39, place 05:39 to 06:14, design2 06:14 to
06:45, ports 06:45 to 07:22, shift 07:22 to 07:51, shift_ss 07:51 to
08:23, and the route round from 08:23 (the marker left a violation, so the
rule runs it); it was routing at this record.

The hold rounds cost setup at SS. The route round's first reading, on the
shift_ss round's extraction with the functional SDC at SS, has setup
-145.4 ps (TNS -436.3 ps) and functional hold +23.6 ps, against setup +4.9
ps after the second design round. The ports, shift and shift_ss rounds
repair hold at one corner (FF, FF and SS) with no setup view of SS in the
session, and added 1,781, 233 and 119 cells; no round after them repairs
setup.

- design: the slew step found 361 signal nets over the limit on the route's
  SPEF, resized 279 drivers and put 65 buffers beside drivers with no
  stronger size; detailed placement then failed (DPL-0036) on 15 of the
  resized drivers, which took their old size again. 1,041 nets were routed
  again.
- place: 28 cells of the one path under 15 ps moved, 295.8 µm in all
  (largest distance from target after legalization 1.2 µm).
- design2: the slew step resized 4 drivers, of which 3 found no site and
  took their old size again, so the worst pins stayed: ``place12276/A``
  (446 ps at SS, limit 320), ``hold14447/Y`` and ``place12360/A``.
- ports: five clk_root port registers of ``ric_clkgen`` went to the
  register tap's input net, five clk_d2 leaf buffers moved 16.6 to 20.6
  µm to their registers' centres; hold repair at FF closed the estimate
  to +10.0 ps (its margin) with hold buffers on 945 endpoints, and the
  route and extraction of those buffers left -12.8 ps. Its slew pins at FF
  are a hold buffer's input and the inputs of six clk_d2 leaf buffers
  (``clkbuf_leaf_115`` to ``126``), 322 to 334 ps.
- shift: hold repair at FF in the shift mode closed the estimate to +10.0
  ps; after its route -5.8 ps.
- shift_ss: hold repair at SS in the shift mode closed the estimate to
  +10.0 ps; after its route -21.0 ps.
- The router's one marker in every round is the route's: M7 spacing at the
  pin ``apb_paddr[11]``.

The route round did not end: the run stopped with its session at 08:29.
Its clone and build folder, with every result through the shift_ss round,
were taken up by run aarau_ric_r18 (``route_14.rst``), which keeps this
run's partition, the top's route and its design, place and design2 rounds.

The design round's first try was given the pin on which r16's first try had
stopped in its detailed route (DRT-1231,
``u_engine.g_lane[0].u_lane.u_update.re[2]/D``): the file of pins to route
again, which the make rule writes after a failed try, was written by hand
when the round started. The round's inputs are the same as r16's, so the
try routed as the make rule's second try would have. No other round was
touched.

The log of the top's synthesis front end (``1_1_yosys_canonicalize.log``)
was overwritten at 06:50 by a stray start of the flow's make on the same
build folder, which stopped in that step without writing a result: no
result file changed (every file under the build folder that changed after
06:50 is an ECO round's).

The router's marker
-------------------

The marker is an M7 spacing violation between the pin ``apb_paddr[11]``
(M7, x 151.744 to 151.776 µm, y 0 to 0.069 µm) and the M7 guard over
u_ant3's west edge (from x 151.812 µm), 0.036 µm apart, so no route can
mend it. The pin region of the south group ran to the partitions' edges,
and the narrower central channel put its last track there. Commit
``b7d8bb2`` ends every pin group's region 0.2 µm short of the partitions'
edges and the keep-out (``flow/aarau_ric/pins.tcl``), and the top's
floorplan check holds each signal pin at least 0.1 µm from an obstruction
on its layer (the level's own obstructions, and a macro's outline on each
layer that the macro obstructs):

- on r17's database after the place round the rule fails on four pins:
  ``apb_paddr[11]`` 0.036 µm from the guard on M7, ``scan_out[10]`` 0.060
  µm from u_ant2 on M5, ``dfe_data[0]`` 0.072 µm from u_ant0 on M4 and
  ``fh_data[0]`` 0.094 µm from u_ant1 on M4;
- an IO placement of r17's own database before IO placement
  (``3_1_place_gp_skip_io.odb``) with the flow's pin settings and
  ``pins_off_straps.tcl``, read by the same rule: with the old regions the
  same four pins fail, with the margin none (every signal pin 0.2145 µm or
  more from such an obstruction).

The next layout run takes the change; r17 does not.
