Aarau-RIC integration notes
===========================

Aarau-RIC (``aarau_ric``) sits between the digital front end and the
fronthaul framer of a four-antenna TDD radio and removes a distant base
station's downlink from the four uplink streams. It takes the received
samples on the west edge, returns the cleaned samples on the east edge, gets
the aggressor symbols over AXI4-Stream and its configuration over APB on the
south edge, and its clocks and the sync strobe on the north edge, next to the
chip's sampling PLL. The ports and registers are given in the *Aarau-RIC
interface* document, and the behaviour behind them in the *Aarau-RIC
specification*.

Outline and pins
----------------

The block is a rectangle of about 291.9 × 277.0 µm (see the specification,
Floorplan) with a 40 × 40 µm keep-out at its northeast corner reserved for
the PLL. The block places no cells there and crosses it only on M8 and M9. It
routes signals up to M7.

====== ================================================================ ===========
edge   ports                                                            clock
====== ================================================================ ===========
north  ``clk_root``, ``pclk``, ``scan_clk``, ``rst_n``, ``presetn``,    clk_root
       ``sync_in``, ``phase_d2``, ``phase_d4``, west of the keep-out
west   ``dfe_valid``, ``dfe_data``                                      clk_d4
east   ``fh_valid``, ``fh_data``                                        clk_d4
south  ``agg_*``                                                        clk_d2
south  ``apb_*``                                                        pclk
south  ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``            scan_clk
====== ================================================================ ===========

Clocks and the sync strobe
--------------------------

The chip supplies three clocks. clk_root is 1228.8 MHz from the sampling PLL,
ten times the sample rate. pclk is the 100 MHz APB clock and is asynchronous
to clk_root. scan_clk is 100 MHz and is used only for scan shift. clk_d2
(614.4 MHz) and clk_d4 (307.2 MHz) are made inside the block by dividers on
clk_root, and the ``dfe_``, ``fh_`` and ``agg_`` ports run on them.

The dividers take their phase from ``sync_in`` and from nothing else.
``sync_in`` is captured by a clk_root register at the pin, and clk_d4 (and
with it clk_d2) rises exactly ``SYNC_TO_D4`` = 6 clk_root edges after the
edge that first captured it high. For example, if edge 0 captures the strobe,
clk_d4 rises at edges 6, 10, 14 and so on, and clk_d2 at edges 6, 8, 10. A
neighbour that divides clk_root from the same strobe with the same latency is
therefore in phase with the block. A strobe that finds the phase already
right changes nothing, and a re-phase only ever stretches a divided cycle,
never shortens it.

The dividers are unknown after power-up, so one strobe is required after
power-up and before or during the first datapath reset. A datapath reset
leaves the phase alone. The block's sample timeline also counts from the
sync event: the first received sample after the strobe has tag 0, and the
aggressor slots start ``COARSE_DELAY`` samples after it. The strobe should
therefore come at a known point of the chip's frame timing.

``phase_d2`` and ``phase_d4`` are clk_root output registers that are high in
the clk_root cycle that ends with a rising edge of clk_d2 and clk_d4. In the
example above ``phase_d4`` is high from edge 5 to edge 6. A neighbour can use
them to check its own divider against the block's.

Resets
------

Both resets are active low and asynchronous at the pins. The block
synchronizes them onto every clock itself, so they may be asserted and
released at any time as long as the clocks run.

=========== ============================ ======================================
reset       minimum low time             resets
=========== ============================ ======================================
``rst_n``   64 clk_root cycles (52.1 ns) the datapath in all three datapath
                                         clocks, top and partitions
``presetn`` 4 pclk cycles (40 ns)        the APB side
=========== ============================ ======================================

The 64 cycles hold for any pclk down to 96 MHz, because ``rst_n`` must also
clear the APB crossing on pclk. The specification (Resets) derives both
lengths and lists what each reset alone does. Neither reset clears the
SRAMs, so the symbols, matrices and taps survive, and neither touches the
dividers.

While ``rst_n`` is low, ``agg_tready`` and ``fh_valid`` are low, received
samples are ignored, and APB accesses to the clk_d2-side registers end at once
with ``apb_pslverr``. After ``rst_n`` rises, the APB side sees the release up
to three pclk cycles later, and until then clk_d2-side accesses are still
refused. The clk_d2-side registers come out of reset with their reset values,
so software writes the configuration again after every datapath reset. The
aggressor source may keep sending, because the block discards beats up to
the first ``agg_tlast`` after a reset. A power-up sequence is:

#. Start clk_root and pclk.
#. Assert ``rst_n`` and ``presetn``.
#. Send one sync strobe.
#. Release both resets after their minimum lengths.
#. Write the configuration, set ``CTRL.PLAY`` and ``CTRL.ENGINE``, and start
   the aggressor stream.

Port timing budgets
-------------------

The chip's side of every port is given as an external delay from the limits
of the specification. The delays of the divided-clock ports are measured
from the clk_root edge at the block's ``clk_root`` pin at which that divided
clock rises. The block's share is the period less the external delay and the
setup uncertainty (3% of the period), and it covers the block's clock
insertion as well as the path to or from the port register.

============ ========= ========== ============================ ========== ===========
ports        clock     period     external delay               setup      block's
                                                               margin     share
============ ========= ========== ============================ ========== ===========
``dfe_*``    clk_d4    3.255 ns   input 1.30 ns max, 0.10 min  0.098 ns   1.86 ns
``fh_*``     clk_d4    3.255 ns   output 1.63 ns               0.098 ns   1.53 ns
``agg_*``    clk_d2    1.628 ns   input and output 0.73 ns     0.049 ns   0.85 ns
``apb_*``    pclk      10.0 ns    input and output 5.0 ns      0.300 ns   4.70 ns
``sync_in``  clk_root  0.814 ns   input 0.29 ns                0.024 ns   0.50 ns
============ ========= ========== ============================ ========== ===========

Hold is checked with an uncertainty of 8 ps. The ``dfe_*`` inputs are the
only ports with a minimum delay above zero (0.10 ns). ``phase_d2`` and
``phase_d4`` have no budget in the limits, and the chip should time them
from the block's output timing views.

Scan
----

In scan shift, ``scan_mode`` = 1 switches every domain to scan_clk (100 MHz)
and bypasses the dividers, and ``scan_en`` = 1 shifts. The block has sixteen
chains, each in one clock domain at one level, so no lockup latch is needed.
The chain lengths come from the stitched netlist.

============================== ====================================== =============
``scan_in`` / ``scan_out``     chain                                  length
============================== ====================================== =============
0, 1, 2, 3                     top clk_root, clk_d2, clk_d4, pclk     14, 10,891, 276, 118
4 + 3a, 5 + 3a, 6 + 3a         partition a (``u_ant0`` to             1,405, 2,940, 446
                               ``u_ant3``): clk_root, clk_d2, clk_d4
============================== ====================================== =============

Every ASAP7 scan flop has only QN, so a chain of odd length gives its shifted
data back inverted (the partition's clk_root chain, for example). The scan
shift simulation (``make scan-sim``) checks every chain with its inversion.

The block has no capture mode of its own. The dividers lose their phase in
scan shift, so a sync strobe is needed after returning to ``func``.

Hand-off views
--------------

================================= =====================================================
view                              content
================================= =====================================================
GDS                               the routed block, partitions included
netlists                          top and partition, after routing, with scan chains
constraints                       ``func`` and ``shift`` for each level
partition abstracts               LEF and Liberty of ``ric_antenna``
block views                       LEF, Liberty and SPEF of ``aarau_ric``
crossing report                   every clock pair with its endpoint count and worst
                                  slack at SS and FF, from flat timing of both levels
================================= =====================================================

The SRAM timing and power models are typical only, so every figure in the
views that rests on them is an estimate.

Power and IR drop
-----------------

The chip supplies VDD and VSS from bumps on a 50 µm grid for each rail, with
the two rails offset by 25 µm and every bump on a 16 µm pad over the block's
M9 straps. The 3% IR limit of each rail is shared as 2% at the top and 1%
inside a partition. The SRAMs are counted at 4 mW per 256x128 and 2 mW per
256x64, 40 mW for all twelve, and the logic at the activity of the workload
run. The measured figures will come from the sign-off runs.

======================================== ========== ============
figure                                   limit      measured
======================================== ========== ============
block power, workload run                none       pending
partition power, one copy                none       10.9 mW
IR drop VDD, top                         2%         pending
IR drop VSS, top                         2%         pending
IR drop, partition, worst rail           1%         0.64%
IR drop per rail, both levels            3%         pending
======================================== ========== ============

The partition's figures come from the sign-off run on its routed database
(run ric_antenna_route_06). The top is not routed yet.
