ECO rounds on the routed top
============================

Run aarau_ric_eco1 takes the routed database of run aarau_ric_r6
(``route_03.rst``) through the ECO rounds of ``make aarau_ric-eco``: clock,
design, hold and shift, each from the one before, and then the final report
and GDS in flow variant ``eco``. Each round loads one corner, repairs with
every other cell locked, places the new and resized cells, routes their nets
again and extracts. The partition is the one of run ric_antenna_eco_07, as
in r6.

Clock round
-----------

The routed r6 missed hold at FF by 218.8 ps on the partitions' snapshot
outputs into the engine (aarau_ric_signoff1). The capture side showed why::

   12  117.0543  0.0181  0.0220  0.3882 ^ clkbuf_6_26_0_clk_d2_registers/Y (BUFx12f_ASAP7_75t_SL)
   19   17.0850  0.0443  0.3117  0.6999 ^ clkbuf_leaf_591_clk_d2_registers/Y (BUFx12f_ASAP7_75t_SL)

The tree builder had hung the leaves of the middle channel and of the
central channel's foot on level-6 buffers in the band above the partitions.
Routed, ``clknet_6_26_0_clk_d2_registers`` ran 395 µm (116 µm of it on M2 to
M4) from (139.9, 152.6) µm down to leaves at y = 13 and 75 µm, and
``clknet_6_0_0`` 389 µm, so those leaves were clocked about 0.28 ns after
the rest of the band at FF. The round (``eco_clock.tcl``) splits every
clock net routed over 150 µm: each group of sinks more than 50 µm from the
driver gets a clock buffer of its own at its centre. Five nets qualified
and got eight buffers.

The same round moves the 16 west and east pins that the pin placer had put
on M6 over the top's supply straps or against a partition's corner to the
nearest free M4 track (``pins_off_straps.tcl``), among them dfe_data[96]
and [120], whose short with VDD and VSS was the LVS finding of
aarau_ric_signoff1. The script now also runs before global placement.

This round's router ran with the earlier limit of pass 7
(``AR_ECO_ROUTE_PASSES=7``). Its passes fell 494, 92, 70, 64, 64, 59, 59,
13 minutes for the first and 4 to 7 for each later one, so the later rounds
stop after pass 3, and the design, hold and shift rounds were started from
it with ``AR_ECO_FROM=eco_clock``.

Design round
------------

``repair_design`` found 432 slew and 7 capacitance violations and put 258
buffers on 429 nets, and ``repair_timing`` took the 95 setup endpoints from
-288.3 ps to none on its own estimate (144 cells resized, 12 cloned). Its
estimate of the touched nets is a wire-load model (EST-0027), and many
buffering moves failed (RSZ-0075), so the extracted figures after the
round's route are worse than the repair's own.

Hold round
----------

At FF before the round, hold missed by 241.0 ps at 867 endpoints
(u_sample_io.fh_data, below). ``repair_timing -hold`` brought its own
estimate to -159.2 ps (TNS -19,243 to -2,203 ps) and stopped with RSZ-0064
at u_sample_io.fh_data[23], with 1,870 new or resized cells and 3,427 nets
to route again. The incremental global route finished with congestion
(GRT-0115) and could not restore the guides of 4 nets (GRT-0304), and the
router's first pass ended at 102,359 violations on every layer from M2 to
M7::

   [INFO DRT-0199]   Number of violations = 102359.
   Short               5255    272   5246    249   6520    578   4288    686  10768   2631   5395
   eolKeepOut          1263      0   2841      0   7424      0   6123      0  10446      0   9648

Pass 1 stood at 49,992 at 80% when the round was stopped for time, so it
wrote no database. Why this round's route began so far off, against 6,277
after the design round's first pass, was not found.

Shift round
-----------

Not run. The ECO database (flow variant ``eco``) is the design round's,
taken through the last steps of ``make aarau_ric-eco`` with
``AR_ECO_FROM=eco_design AR_ECO_ROUNDS=``: the scan port buffers renamed
(40 instances and nets), the database read again from DEF with the final
partition LEF (12 obstructions, so the macros check passes), the final
report and the GDS.

Figures
-------

Figures after each round, from the round's own session on its extracted
SPEF (one corner loaded, so SS rounds show setup and FF rounds hold):

============ ========= ========= ========= ========== ===========
round        corner    setup     hold      setup TNS  route viol.
============ ========= ========= ========= ========== ===========
r6 route     SS        -340.8    -131.0    -17,005.8  65
clock        SS        -340.0    -179.3    -16,526.5  59
design       SS        -64.8     -195.6    -342.6     79
hold         FF        +218.8    -241.0    .          stopped
============ ========= ========= ========= ========== ===========

The hold row is the round's figure before its repair.

What went wrong
---------------

The clock round's split of ``clknet_1_0_0_clk_d4_registers`` (193 µm) made
clk_d4 hold worse, not better. The net's one far sink,
``clkbuf_leaf_2_clk_d4_registers``, got a buffer of its own, and the new
net from ``clkbuf_1_0_0`` to it was routed again so that it took 273 ps at
FF::

   3   69.483  12.669   32.145  371.381 ^ clkbuf_1_0_0_clk_d4_registers/Y (BUFx12f_ASAP7_75t_SL)
   1    3.265  38.934  273.131  644.512 ^ clknet_1_0_0_clk_d4_registers_far_5_buffer19571/Y (BUFx12f_ASAP7_75t_SL)

The fronthaul sample registers behind that leaf then missed hold at FF by
227 ps after the design round (u_sample_io.fh_data[23], from u_ant0's
tx_data), where a flat session on r6 had read -6.1 ps. A clock net routed again in the ECO's
congested band can come out far longer than the one it replaces, so a split
needs the new net's route checked, or its buffer put near the driver.

Whole sign-off run
------------------

``signoff run signoff/aarau_ric.toml --out build/signoff/aarau_ric -j 8``
on the ECO database and GDS (aarau_ric_signoff2, 41 minutes), both modes,
SS, TT and FF. SRAM paths rest on typical-only views, so their timing is an
estimate, and the SRAMs' power is what their Liberty states.

============= ======= ========================================================
check         verdict figure
============= ======= ========================================================
lock, design, pass    16 checks, as in aarau_ric_signoff1, and now structure
bench, ...            and crossings (with the APB entries) and mutants
parasitics    pass    every loaded net annotated (its pending row is gone)
macros        pass    the partition's master has the final LEF's 12
                      obstructions alone (pending row gone)
power         pass    129.5 mW at TT (estimate)
ir            pass    1.85% on VSS and 1.11% on VDD, fed at 64 bumps
                      (``signoff/aarau_ric.bumps.toml``), 2% allowed
slack         open    setup func SS -64.8 ps (12 endpoints, update_tag to
                      full in engine lane 0); hold -195.6 / -216.6 / -241.0
                      ps at SS / TT / FF (316 endpoints at FF, tx_data into
                      u_sample_io.fh_data); output hold shift -29.1 ps
electrical    open    slew 510 pins at SS (worst 1.211 ns at _189271_/B),
                      capacitance passes
clocks        open    port skew clk_d2 219.2 ps, clk_d4 238.4 ps (91 of 266
                      registers, the fronthaul ones); clock slew 97.2 ps at TT
lvs           open    5 shorts at the partitions' edges by the channel cross
routing       open    79 violations, 55 M6 shorts, all but one at x = 135 to
                      154 µm
drc           open    2 of M5.AUX.3 at (135.26, 81.66) µm (168 of 840
                      windows)
rtl           open    255 of 11,232 registers not proved (the reciprocal)
sdc           open    func budgets of the partitions' scan ports
size          open    93,672 cells, at most 51,000
record        open    no top row in ``runs/signoff.csv``
============= ======= ========================================================

The run ended SIGNOFF FAIL with 16 checks passed: parasitics, macros, power
and IR drop failed only on their pending rows, which nothing fails under any
more and which are now removed. The scan shift simulation on the ECO
netlist passed 16 of 16 chains (30,463 flops).
