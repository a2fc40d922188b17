Guarded hold rounds on r17's route (aarau_ric_r18)
==================================================

Run aarau_ric_r17 (record ``route_13.rst``) ended with the session at 08:29
UTC on 27 December 2026, in its route round; its build folder survived.
The route round's first reading had shown that r17's hold rounds took setup
at SS from +4.9 ps (after the second design round) to -145.4 ps. Run
aarau_ric_r18 keeps r17's partition, the top's synthesis, placement, trees,
route and its design, place and design2 rounds, and runs new ECO rounds
after them with the flow of commits ``c5922c2`` to ``37d99be``, as one
``make signoff`` in r17's clone and build folder with the variables below.
Runs: ric_antenna_eco_11 (r17's) and its sign-off ric_antenna_signoff11;
aarau_ric_r18 and its sign-off aarau_ric_signoff16.

What the probes of r17's databases read
---------------------------------------

Timing of r17's round databases was read with the round's own extraction,
the functional or shift SDC and one corner loaded, as the rounds read them:

- After the shift_ss round, setup at SS -145.4 ps on seven endpoints, all
  lane 1's ``u_update.sum_a[25]`` to ``[32]``; the ports round's database
  already read -145.3 ps, so the shift rounds cost none of it. The worst
  path, from ``op_a_i[0]`` through the adder's carry chain, held 20 hold
  buffers of the ports round (``BUFx2`` RVT, 29 to 39 ps each at SS).
- Before the ports round (design2's database), functional hold at FF
  -63.2 ps on 945 endpoints, nearly all in engine lane 1: their leaf
  buffers hang below ``clkbuf_3_6_0_clk_d2_registers``, whose net (39.2 fF)
  reaches the level-4 buffers with 195 ps of slew and 65 ps of wire delay,
  so lane 1's registers are clocked up to 155 ps after their drivers' at
  FF. The hold repair mended them with buffers on nets shared with the
  carry chains, where FF showed plenty of setup slack.
- After the shift_ss round, shift hold at SS -21.0 ps on 14 DFE inputs
  (``dfe_data[125]`` into ``u_sample_io.rx_data[125]`` worst), whose
  repair had closed the estimate to +10.0 ps; functional hold at FF +8.0
  ps and shift hold at FF +0.3 ps.
- design2 left six pins over the slew limit at SS on three nets, each
  driven by a ``BUFx2`` hold buffer of the flow's hold repair over 35 to
  52 fF of wire into SRAM data inputs (``hold14499``, ``hold14447``,
  ``hold14489``); design2's slew step had given them their strongest size,
  which found no site.
- Per-cell delays on the sum_a[32] path, SS against FF (both with the
  SDC's late derate): RVT 2.08 to 2.20 times, SLVT 1.75 to 1.84, LVT 1.9
  to 2.6.

Flow changes
------------

- ``c5922c2``: a slew round (drivers of the nets over the slew limit one
  size up, twice the drive, at SS) before the hold rounds; a setup guard on
  the functional hold repair at FF (the data cells' late delays scaled so
  that FF's setup slack stands for SS's); separate hold margins; the route
  round moves signal pins closer than 0.1 µm to an obstruction on their
  layer (``eco_pins.tcl``) and routes their nets again.
- The guard's first form, one factor of 1.9 for every cell with 10 ps kept,
  and a hold margin of 35 ps at FF were tried in r18's first start (below)
  and replaced.

Starts
------

``make signoff AR_ECO_FROM=eco_design2 "AR_ECO_ROUNDS=slew ports shift
shift_ss route"`` started at 10:26; its slew round stopped at once on a Tcl
error (``lsort -stable``), mended in the next commit. Started again at
10:31, the slew round ran to 11:06. The ports round with a 35 ps margin
found 14,901 endpoints to mend and was stopped; started again from the
slew round (``AR_ECO_FROM=eco_slew "AR_ECO_ROUNDS=ports shift shift_ss
route"``) at 11:15 with a 10 ps margin and the one-factor guard, its ports
round ended at -56.5 ps of setup at SS (probe of its database) and the run
was stopped in its shift round. The last start, at 12:13, runs from the
slew round with the guard by threshold voltage: that is run r18, and its
whole sign-off steps are those of this start. The partition's sign-off ran
in each start (SIGNOFF PASS each time, on the same database); the last is
ric_antenna_signoff11. The databases of the stopped rounds were set aside
under ``r18a_`` names in the build folder, r17's own later rounds under
``r17_``. The later commits were pulled into r17's clone before each
start; ``flow/aarau_ric/pins.tcl``, which ``b7d8bb2`` changed after r17's
placement and which is a prerequisite of the top's placement, was given
its old file date after each pull, so that make kept r17's placement, and
r17's floorplan (pins placed before ``b7d8bb2``) is r18's.

ECO rounds
----------

Each round's own extraction after its route (its log), as in
``route_13.rst``; setup at SS and functional hold at FF from probes of the
rounds' databases (the round's SPEF, the functional SDC, one corner
loaded).

============= =================================== ====================================== ================== ======
round         before                              after its route                        new or resized     router
============= =================================== ====================================== ================== ======
slew (SS)     setup +4.9 ps; 6 slew pins          setup +4.9 ps; no slew pin             3 (drivers to      1
                                                                                         BUFx4)
ports (FF)    func hold -63.2 ps                  func hold -12.8 ps; setup at SS +1.9   1,782              4
                                                  ps (probe)
shift (FF)    shift hold -32.2 ps                 shift hold -5.3 ps; func hold at FF    233                1
                                                  +8.0 ps, setup at SS +1.9 ps (probes)
shift_ss (SS) shift hold -40.5 ps                 shift hold -5.3 ps                     412                1
route (SS)    4 pins moved, 4 nets routed again   setup +1.9 ps, func hold +34.1 ps;     0                  0
                                                  no slew pin
============= =================================== ====================================== ================== ======

Times: slew 10:31 to 11:06 (first start), ports 12:13 to 12:53, shift to
13:25, shift_ss to 13:57, route to 14:16, then the ECO variant's report
and GDS to 14:21.

- slew: the drivers ``hold14499``, ``hold14447`` and ``hold14489``
  (``BUFx2`` RVT) became ``BUFx4`` and found sites.
- ports: the same five clk_root port registers and five clk_d2 leaf
  buffers moved as in r17. With the guard on, the worst setup slack that
  the repair read was -14.2 ps (TNS -32.1 ps); it found 951 endpoints and
  closed the estimate to +10.0 ps. Setup at SS after its route +1.9 ps at
  ``u_update.sum_a[32]`` (r17: -145.3 ps there). Its route left four
  markers: the pin's, an M2 spacing against u_ant1, an M3 spacing against
  VSS and an M2 short; the shift round's route cleared the last three.
- shift: 139 endpoints, estimate closed to +10.0 ps.
- shift_ss: 313 endpoints within the 35 ps margin, estimate closed to
  +35.0 ps; after its route -5.3 ps on five DFE inputs
  (``dfe_data[111]`` into ``u_sample_io.rx_data[111]`` worst, through two
  new hold buffers and the chain's ``BUFx12f``), shift hold at FF +7.0
  ps.
- route: ``apb_paddr[11]`` (M7) moved 0.064 µm west, ``scan_out[10]``
  (M5) 0.048 µm east, ``dfe_data[0]`` and ``fh_data[0]`` (M4) 0.048 µm
  south, each one track off the obstruction it was closer than 0.1 µm to;
  their four nets were torn up and routed again, and the router ended with
  0 violations.

Whole sign-off steps
--------------------

From ``build/signoff_all`` of the last start:

============================ ============== ======
step                         from - to      result
============================ ============== ======
reset-sim                    12:13 - 12:14  pass
ric_antenna-early            12:13 - 12:13  pass (current)
ric_antenna-build            12:13 - 12:13  pass (current)
aarau_ric-trees              12:13 - 12:13  pass (current)
signoff-ric_antenna          12:13 - 12:31  pass (SIGNOFF PASS)
scan-sim                     12:31 - 12:31  pass
aarau_ric-build              12:13 - 14:21  pass
aarau_ric-floorplan          14:21 - 14:22  pass
signoff-aarau_ric            14:22 - 14:46  fail (SIGNOFF FAIL)
scan-sim-aarau_ric           14:22 - 14:36  pass (16 of 16 chains)
own-checks                   14:46 - 14:50  fail (flat timing, crossing
                                            report, clock report)
clock-budget                 14:50 - 14:51  fail
handoff                      14:50 - 14:58  pass
handoff-check                14:58 - 15:02  pass (check_package PASS)
handoff-doc                  15:02 - 15:02  pass
============================ ============== ======

Top sign-off
------------

aarau_ric_signoff16: SIGNOFF FAIL, 23 checks pass; routing, LVS and
parasitics fail; slack, electrical and the record are open.

- Setup: +1.9 ps at SS (lane 1's ``op_a_i[0]`` to ``u_update.sum_a[32]``),
  +147.2 ps at TT, +207.2 ps at FF (output setup, ``phase_d2``).
- Functional hold: +34.1 / +18.7 / +8.0 ps at SS / TT / FF.
- Shift hold: -5.3 ps at SS on 6 endpoints (``dfe_data[111]`` into
  ``u_sample_io.rx_data[111]``), +3.1 ps at TT, -16.3 ps at FF on 8
  endpoints (``agg_tdata[37]`` into ``u_agg_rx.beat_data[37]``; the shift
  repair leaves the aggregation inputs out, and ``beat_data[37]`` is
  clocked 80.1 ps after clk_d2's port registers' mean at FF).
- Routing: 0 router violations, and 2 of 107,720 signal nets open:
  ``net17893`` (``ric_slew_buffer_5617895/A`` on M1 at 88.641, 248.805 µm
  does not reach ``_181806_/Y``) and ``net17894``
  (``ric_slew_buffer_5717896/A`` at 159.489, 71.685 µm does not reach
  ``_159016_/Y``). LVS and the parasitics check fail on the same nets.
- Electrical: slew 1 pin at SS and TT (``hold18076/A``, 0.426 ns at SS),
  7 at FF (``clkbuf_leaf_126_clk_d2_registers/A`` 0.332 ns worst);
  capacitance passes.
- Clocks pass: port skew clk_root 36.6 ps (limit 40.7), clk_d2 80.1 ps at
  FF (81.4), clock slew 38.1 ps at TT. IR drop 1.19% on VDD and 1.80% on
  VSS; power 129.4 mW; DRC 0; coverage 99.6% of lines and 99.1% of
  branches; mutants 30 of 30 and 19 of 20; cells 93,765 (102,973 at
  synthesis).

Own checks
----------

Utilization 52.5% (target 52 ± 3) and SLVT share 12.2% at the top (14.6%
over the chip, limit 28%) pass. Flat timing, the crossing report, the
clock report and the clock budget stop on the two open nets ("2 loaded
drivers have no parasitics", ``_159016_/Y`` and ``_181806_/Y``), so they
give no figure from r18.

Left open
---------

- The two open nets: read on the databases of r17's design, place and
  design2 rounds and of each r18 round, ``net17893`` and ``net17894`` have
  no wire and no global-route guide, from the design round on, while the
  nets of the other 63 of its 65 slew buffers are routed. The slew step
  makes its buffers with ``insert_buffer`` before the round's incremental
  global route opens, and the detailed router routes only nets with
  guides, so no round's router reported them. Why these two got no guide
  was not found.
- Shift hold at SS: the shift_ss round times each hold buffer where the
  resizer put it, driving the long wire to the register; the step that
  moves new cells off the blocks onto rows then takes it next to the
  register, where it drives a short wire, and the route lost about 40 ps
  of the repair's 35 ps margin on the DFE inputs.
- Slew: ``hold18076`` is a ports round hold buffer; the slew round runs
  before the hold rounds.
