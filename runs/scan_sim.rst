Scan shift simulation
=====================

``scripts/scan_sim.sh`` writes a level's stitched netlist from its database
with OpenROAD's ``write_verilog`` and follows every chain back from
``scan_out[i]`` through buffers, inverters, scan flops and partition
instances until it reaches ``scan_in[i]``. The number of scan flops on that
path is the chain's length, and the number of inversions on it says whether
the chain inverts. Every ASAP7 scan flop has only QN, so a chain of odd
length shows the shifted data inverted. It then shifts a random pattern
through all chains at once in Icarus and compares each output with the
pattern, delayed by the traced length and inverted where the chain inverts.

The harness holds ``scan_en`` (and at the top ``scan_mode``) at 1 and drives
every clock pin of the partition from the scan clock. At the top only
``scan_clk`` toggles, and ``clk_root`` and ``pclk`` are left unknown, so the
scan clock muxes must select scan_clk for anything to shift. Every other
input is unknown as well. Flops start unknown, so the first known bit must
appear at an output after exactly the chain's length, and from then on every
bit must match and none may be X. The run shifts the longest chain's length
plus 256 bits. A chain that cannot be traced, a flop that sits on no chain or
on two, and a chain whose length differs from the stitch's log (``FLW-0914``
in the partition, ``FLW-0935`` at the top) also fail the run. The exit status
is 1 for a failed chain and 2 when the check could not run.

Cell models
-----------

The models are written from the kit's typical Liberty for exactly the cells
that the netlist uses. Combinational cells become assignments of their
``function``. Flops become an edge-triggered primitive built from
``next_state``, with X wherever the known inputs leave the next state open,
X on any clock edge to an unknown level, and 100 ps from clock to output,
because the netlist has no delays and the clock tree would otherwise race
the data. Each ICG's statetable is checked against a latch that is open while
CLK is low and takes ENA or SE, and is modelled as that latch and an AND
gate. A cell with a clear or preset, another statetable or an output without
a function stops the run. Taps and fillers have no Liberty and are accepted
only while unconnected. The SRAMs' outputs are modelled as unknown.

Only the fan-in of every clock, scan enable and scan data pin is simulated.
The D pins of scan flops are left open, so that they read X, and the logic
behind them is dropped. This can only add unknowns, and it cut the shift from
307 s to 33 s on the placed partition with the same result (table below).
``--full`` simulates every cell.

Partition
---------

::

   make scan-sim-ric_antenna
   (bash scripts/scan_sim.sh --level ric_antenna)

   chain  length  inverts  first known  mismatch  unknown  result
       0    1405        1         1405         0        0  PASS
       1    2940        0         2940         0        0  PASS
       2     446        0          446         0        0  PASS
   all 4791 flops are on a chain
   SCAN SIM PASS

The lengths agree with the stitch's log (chain 0 on clk_root, 1 on clk_d2,
2 on clk_d4), and chain 0 inverts. Run time is given on one shared core.

=============================== =================== ================= ==================
database                        instances simulated shift             whole run
=============================== =================== ================= ==================
``3_place.odb``                 5,341 of 40,715     17 to 33 s        31 to 62 s
``3_place.odb``, ``--full``     40,715 of 40,715    307 s             349 s
``5_1_grt.odb``                 6,990 of 43,330     12 s              21 s
``6_final.odb``                 6,768 of 88,837     28 s              45 s
=============================== =================== ================= ==================

Each of them passed with the lengths above. The final database is the one
that ``make scan-sim-ric_antenna`` now takes, and the global-route one was
run with ``--db``. After the clock tree the chains pass through the buffers
that repair put on the scan paths (1,497 in the global-route database, 212,
1,248 and 37 on the three chains), and the flops hang on the tree's buffers.
Most of the final netlist's other instances are fillers, decaps and taps.

Failing inputs
--------------

``--break link`` opens the SI pin of the middle flop of chain 0 in a copy of
the netlist, and ``--break enable`` ties that flop's SE low.

::

   bash scripts/scan_sim.sh --level ric_antenna --break link
   failing input: \u_fir.term_i_sum[5]$_DFF_P_.SI set to ()
       0       -        -            -         -        -  FAIL cannot trace: \u_fir.term_i_sum[5]$_DFF_P_.SI is not connected
       1    2940        0         2940         0        0  PASS
       2     446        0          446         0        0  PASS
   FAIL 1405 of 4791 flops are on no chain
   SCAN SIM FAIL (2)                                    exit status 1

   bash scripts/scan_sim.sh --level ric_antenna --break enable
   failing input: \u_fir.term_i_sum[5]$_DFF_P_.SE set to (1'b0)
       0    1405        1        never         0     1792  FAIL no known bit at all
       1    2940        0         2940         0        0  PASS
       2     446        0          446         0        0  PASS
   SCAN SIM FAIL (1)                                    exit status 1

The opened link is found by the trace, the low enable only by the
simulation, since the flop then loads its unknown D. ``make
scan-sim-selftest`` runs both breaks on a small hand-written netlist under
``tests/scan`` (a top with a scan clock mux, a chain of its own and two
through a block, one of them behind a clock gate) and requires the good
netlist to pass with lengths 2, 3 and 1 and each break to end with status 1.
On the same netlist, a wrong expected length (``--expect 2,4,1``) failed
chain 1, and ``scan_mode`` tied low left every chain unknown.

Top
---

The top's own flow in ``build/aarau_ric`` is not stitched yet, so the top was
run on a stitched trial placement in ``build/aarau_ric_trial2``, with the
partition's placed netlist in each of the four instances.

::

   bash scripts/scan_sim.sh --level aarau_ric \
     --db build/aarau_ric_trial2/results/asap7/aarau_ric/base/3_place.odb \
     --partition-db build/ric_antenna/results/asap7/ric_antenna/base/3_place.odb

======================== ======== ========= ========
chains                   length   inverts   result
======================== ======== ========= ========
0 (top clk_root)         14       no        PASS
1 (top clk_d2)           10,839   yes       PASS
2 (top clk_d4)           276      no        PASS
3 (top pclk)             118      no        PASS
4, 7, 10, 13             1,405    yes       PASS
5, 8, 11, 14             2,940    no        PASS
6, 9, 12, 15             446      no        PASS
======================== ======== ========= ========

Every length agrees with the stitch's log, and all 30,411 flops are on a
chain. Each partition chain runs from its port pair straight through one
partition, with no top flop on it. The functional clocks were unknown
throughout, so every domain shifted through its scan clock mux. The run
simulated 17,643 of 146,399 instances and took 40 s to prepare, 9 s to
compile and 1,373 s for the 11,095 shifts on one shared core.

Before the trial, a generated wrapper (not committed) chained four copies of
the partition's global-route netlist and passed with lengths of 5,620,
11,760 and 1,784 flops in 756 s. On the top's unstitched placement in
``build/aarau_ric`` every chain stops at the tie cell on its ``scan_out``
bit, as it should. ``make scan-sim-aarau_ric`` runs the top from
``build/aarau_ric`` once its flow stitches the chains, with the partition's
final netlist inside.

Top after the tree, run aarau_ric_r3
------------------------------------

The top's scan shift was simulated again on the tree database of run
aarau_ric_r3 (``scripts/scan_sim.sh --level aarau_ric --db`` on its
``4_cts.odb``, with the repaired partition's final netlist inside). Every
chain passed with the stitch's lengths (14, 10,891, 276 and 118 at the top,
1,405, 2,940 and 446 in each partition), and all 30,463 flops are on a chain.
It simulated 21,497 of 197,082 instances and took 28 s to prepare, 5 s to
compile and 820 s to shift.

Not checked
-----------

The simulation has no delays, so it says nothing about shift timing, which
is sign-off's. Capture is not simulated, because the block has no capture
mode of its own.
