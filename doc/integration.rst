Aarau-RIC integration notes
===========================

Aarau-RIC (``aarau_ric``) sits between the digital front end and the
fronthaul framer of a four-antenna TDD radio and removes a distant base
station's downlink from the four uplink streams. It takes the received
samples on the west edge and returns the cleaned samples on the east edge.
The aggressor symbols arrive over AXI4-Stream and the configuration over APB
on the south edge, and the clocks and the sync strobe enter on the north
edge, next to the chip's sampling PLL. The ports and registers are specified
in the *Aarau-RIC interface* document, and the behaviour behind them in the
*Aarau-RIC specification*.

The block is not signed off yet. The open items at the end list every miss
with its figure and the run that measured it, and every figure in these notes
names its run.

Hand-off package
----------------

``make handoff`` writes the package into ``build/handoff`` from the routed
databases of both levels and their sign-off runs. ``manifest.txt`` lists
every file with its SHA-256, size and content, under the commit and the runs
that it comes from.

=============== ===================================================================
folder          content
=============== ===================================================================
``gds``         ``aarau_ric.gds`` with the four ``ric_antenna`` instances merged
                in, and ``ric_antenna.gds`` alone
``netlist``     both levels as routed, ``LEVEL.v`` without physical-only cells or
                supply nets, ``LEVEL_physical.v`` with fill, tap and decap cells
                and ``VDD`` and ``VSS``
``spef``        both levels at SS, TT and FF from the sign-off extraction
``constraints`` ``func`` and ``shift`` of both levels, plain SDC
``views``       LEF of both levels, and Liberty at SS, TT and FF (``_slow``,
                ``_typical``, ``_fast``) in mode ``func``
``reports``     crossing report, clock report, power and IR drop, scan chains
=============== ===================================================================

The kit has a single RC rule set, so the three SPEF files of a level are
identical. The SRAM Liberty is typical only, so every timing and power figure
that rests on the SRAMs is an estimate, and so is every top-level figure that
rests on the partition's Liberty rather than its netlist and SPEF.

The project's constraints count each port budget from the mean clock arrival
at the registers, which a procedure of the sign-off tool measures while the SDC
is read. The hand-off SDC is resolved once by ``scripts/resolve_sdc.py`` in
``sta`` on the delivered netlist with the SPEF of all three corners. Each
budget then refers to the register clock pin that lies nearest the mean at
every corner (``-reference_pin``), the divided clocks are created on named
clock mux pins, and the exceptions, case analysis and clocks are as in the
source. Each file's header names its source, its database and the mean
arrivals. The files read in any SDC timer and expect propagated clocks. The
Liberty models cover ``func`` only, so ``shift`` is timed on the netlist.

``make handoff-check`` reads the package back and fails on any mismatch. It
checks that every file has its manifest checksum and that no file is
unlisted. Every port must agree in name, direction and width across the LEF,
the three Liberty files and both netlists, and every port is named by one of
the two SDC files with its own direction. The GDS must hold the top cell and
``ric_antenna`` with the LEF's size within 0.1 µm (the kit's cells reach
63 nm past the top's north edge), and the top must hold four instances. Each
SDC is read in ``sta`` with its netlist and the SPEF of every corner, and the
check fails on any warning, on any fault that ``check_setup -verbose``
reports (unconstrained endpoints included), and on any exception that covers
no path. The one warning let through is a clock pin of the other mode's
clock without an input delay (``scan_clk`` in ``func``, ``clk_root`` and
``pclk`` in ``shift``). The check reads the constraints but judges no slack,
which is the sign-off's. ``make handoff-check-selftest`` renames a port in the
LEF of a copy and changes a file after its checksum, and requires the check
to fail.

Outline and pins
----------------

The block is 291.87 × 281.07 µm with a 40 × 40 µm keep-out in its northeast
corner for the PLL. No cell is placed in the keep-out, and only the M8 and
M9 supply straps cross it. The block routes its signals on M2 to M7 and its
supply grid on M7 to M9. The clock and control pins are placed about 20 µm
west of the keep-out.

.. generated pin map, make handoff-doc

======================== ===== ====== ================
port                     edge  layer  position, µm
======================== ===== ====== ================
``pclk``                 north M5     231.60 to 231.62
``phase_d2``             north M5     231.70 to 231.72
``phase_d4``             north M5     231.79 to 231.82
``presetn``              north M5     231.89 to 231.91
``rst_n``                north M5     231.98 to 232.01
``scan_clk``             north M5     232.08 to 232.10
``sync_in``              north M5     232.18 to 232.20
``clk_root``             north M5     232.27 to 232.30
``dfe_data`` (128 bits)  west  M4, M6 70.18 to 81.72
``dfe_valid``            west  M4     76.27 to 76.30
``fh_data`` (128 bits)   east  M4, M6 70.18 to 81.72
``fh_valid``             east  M4     76.85 to 76.87
``scan_out`` (16 bits)   south M5     139.97 to 148.20
``agg_tdata`` (64 bits)  south M5     140.02 to 148.49
``scan_mode``            south M5     140.50 to 140.52
``agg_tlast``            south M5     140.88 to 140.90
``agg_tvalid``           south M5     140.98 to 141.00
``apb_paddr`` (12 bits)  south M5, M7 141.12 to 151.71
``scan_in`` (16 bits)    south M5, M7 141.25 to 148.97
``apb_pwrite``           south M7     142.02 to 142.05
``apb_pwdata`` (32 bits) south M7     142.14 to 146.14
``apb_pslverr``          south M7     146.24 to 146.27
``agg_tready``           south M5     146.26 to 146.28
``apb_psel``             south M7     146.37 to 146.40
``apb_pready``           south M7     146.50 to 146.53
``apb_prdata`` (32 bits) south M7     146.62 to 150.62
``scan_en``              south M5     148.66 to 148.68
``apb_penable``          south M5     149.04 to 149.06
======================== ===== ====== ================

Positions run along the edge from the block's origin (x on the north and south
edges, y on the west and east ones), from the abstract of run aarau_ric_r18,
sign-off run aarau_ric_signoff16. The keep-out spans x = 251.82 to 291.82 µm
and y = 241.07 to 281.07 µm.

.. end of generated pin map

Clocks
------

The chip supplies three clocks. clk_root is 1228.8 MHz from the sampling PLL,
ten times the sample rate. pclk is the 100 MHz APB clock and is asynchronous
to clk_root. scan_clk is 100 MHz and is used only for scan shift. clk_d2
(614.4 MHz) and clk_d4 (307.2 MHz) are made inside the block by dividers on
clk_root, and the ``dfe_``, ``fh_`` and ``agg_`` ports run on them. They
leave ``ric_clkgen`` at its clock muxes, where the SDC creates them.

The table gives the arrival of each clock at the register clock pins, counted
from the block's pin. The top's clock structure is being reworked, so these
latencies will change with the next database. ``make handoff handoff-doc``
writes the table again from the new package.

.. generated clock latency, make handoff-doc

============ ===================== ========= ======= ======= ============= =============
clock        entry                 registers mean SS mean FF flat range SS flat range FF
============ ===================== ========= ======= ======= ============= =============
``clk_d2``   clk_root pin, divider top       535.7   444.9   -             -
``clk_d4``   clk_root pin, divider top       562.4   431.5   -             -
``clk_root`` pin, north            top       507.0   326.9   -             -
``pclk``     pin, north            top       346.2   263.3   -             -
``scan_clk`` pin, north            top       522.8   375.0   -             -
``clk_d2``   partition pin         partition 232.9   160.3   -             -
``clk_d4``   partition pin         partition 246.2   159.8   -             -
``clk_root`` partition pin         partition 233.6   159.0   -             -
``scan_clk`` partition pin         partition 234.3   159.9   -             -
============ ===================== ========= ======= ======= ============= =============

Arrivals in ps at the register clock pins, counted from the block's clock pin,
which for the divided clocks is clk_root's, through the divider and the clock
mux. The mean is taken over one level's own registers, as the port budgets of
its constraints count from it, for the top from run aarau_ric_r18, sign-off
run aarau_ric_signoff16 and for the partition alone from sign-off run
ric_antenna_signoff11. The flat range covers the top's registers and all four
partitions together, from the clock report of run aarau_ric_r18.

.. end of generated clock latency

Sync strobe
-----------

The dividers take their phase from ``sync_in`` and from nothing else.
``sync_in`` is captured by a clk_root register at the pin, and clk_d4 (and
with it clk_d2) rises exactly ``SYNC_TO_D4`` = 6 clk_root edges after the
edge that first captured it high. For example, if edge 0 captures the strobe,
clk_d4 rises at edges 6, 10, 14 and so on, and clk_d2 at edges 6, 8, 10. A
neighbour that divides clk_root from the same strobe with the same latency is
therefore in phase with the block. A strobe that finds the phase already
right changes nothing, and a re-phase only stretches a divided cycle, never
shortens it.

The dividers are unknown after power-up, so one strobe is required after
power-up and before or during the first datapath reset. The block's sample
timeline also counts from the strobe. The first received sample after it has
tag 0, and the aggressor slots start ``COARSE_DELAY`` samples after it, so the
strobe should come at a known point of the chip's frame timing. Scan shift
loses the phase too, so a strobe is needed again after ``scan_mode`` returns
to 0.

The DFE's first cycle with ``dfe_valid`` after a strobe must come one to
eight clk_d4 cycles after the first clk_d4 rise that follows the strobe. A
later start lets more estimates queue than the partitions hold, and from ten
cycles on estimates are lost and samples pass uncancelled.

``rst_n`` leaves the dividers, their phase, the sync capture and
``phase_d2`` and ``phase_d4`` alone, and a strobe is honoured during a reset.
``phase_d2`` and ``phase_d4`` are clk_root output registers that are high in
the clk_root cycle that ends with a rising edge of clk_d2 and clk_d4. In the
example above ``phase_d4`` is high from edge 5 to edge 6. A neighbour can use
them to check its own divider against the block's.

Resets
------

Both resets are active low and asynchronous at the pins. The block
synchronizes them onto every clock itself, so they may be asserted and
released at any time while the clocks run.

=========== ============================ ======================================
reset       minimum low time             resets
=========== ============================ ======================================
``rst_n``   64 clk_root cycles (52.1 ns) the datapath in all three datapath
                                         clocks, top and partitions
``presetn`` 4 pclk cycles (40 ns)        the APB side
=========== ============================ ======================================

The 64 cycles hold for any pclk down to 96 MHz, because ``rst_n`` must also
clear the APB crossing on pclk. The specification (Resets) derives both
lengths. Neither reset clears the SRAMs, so the symbols, matrices and taps
survive.

While ``rst_n`` is low, ``agg_tready`` and ``fh_valid`` are low, received
samples are ignored, and APB accesses to the clk_d2-side registers end at once
with ``apb_pslverr``. The APB side sees the release up to three pclk cycles
after ``rst_n`` rises, and until then clk_d2-side accesses are still refused.
The clk_d2-side registers come out of reset with their reset values, so
software writes the configuration again after every datapath reset and reads
``STATUS.RESTORED`` to learn which antennas restarted from their initial
matrix. Only the restore pass after a datapath reset sets ``RESTORED``, and a
``CMD.INIT`` pass sets none of its bits. ``presetn`` alone leaves the datapath
running and holds ``apb_pready`` low. A power-up sequence is:

#. Hold ``rst_n`` and ``presetn`` low from power-on.
#. Start clk_root and pclk.
#. Send one sync strobe.
#. Release both resets after their minimum lengths.
#. Write the configuration, set ``CTRL.PLAY`` and ``CTRL.ENGINE``, and start
   the aggressor stream.

When the clocks have run with ``rst_n`` high before its first assertion, the
logic may have run from its power-up state and left completion marks over
unknown SRAM contents. Software then writes ``CMD.INIT`` after the reset.

Port timing budgets
-------------------

The chip's side of every port is an external delay from the limits of the
specification. The delays of the divided-clock ports count from the clk_root
edge at which that divided clock rises, at the block's mean register arrival.
The block's share is the period less the external delay and the setup
uncertainty (3% of the period).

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
only ports with a minimum delay above zero. ``phase_d2`` and ``phase_d4``
have no budget in the limits and carry the sync strobe's 0.29 ns in the SDC.
In ``shift`` every port has 6 ns on scan_clk.

APB registers
-------------

The block decodes a 4 KiB window (``apb_paddr[11:0]``, bits 1:0 ignored). The
pclk-side registers answer at once. The clk_d2-side registers are reached
through a request and acknowledge crossing, so their accesses take wait
states, and they are refused with ``apb_pslverr`` while the datapath is in
reset. An address not listed completes at once with ``apb_pslverr``. The
interface document gives the fields.

======= ================= ====== ====== ============ =================================
offset  name              side   access reset        purpose
======= ================= ====== ====== ============ =================================
0x000   ID                pclk   RO     0x52494301   block identity
0x004   SCRATCH           pclk   RW     0            software scratch
0x008   CTRL              clk_d2 RW     0            PLAY and ENGINE enables
0x00C   CMD               clk_d2 WO     .            INIT of every antenna
0x010   LAMBDA_SHIFT      clk_d2 RW     7            forgetting factor
0x014   DELTA_INV         clk_d2 RW     0x01000000   initial matrix diagonal
0x018   COARSE_DELAY      clk_d2 RW     0            slot origin after the strobe
0x01C   CP_LEN            clk_d2 RW     288          cyclic prefix
0x020   POWER_THRESHOLD   clk_d2 RW     0x000100     snapshot power threshold
0x024   ANT_DELAY0 to 3   clk_d2 RW     0            fine delay per antenna, 4 apart
0x040   STATUS            clk_d2 RW1C   0            sticky events, BUSY
0x044   ROUND_COUNT       clk_d2 RO     0            rounds since reset
0x048   ROUND_CYCLES      clk_d2 RO     0            last and longest round
0x050   MEM_ADDR          clk_d2 RW     0            matrix read address, starts a read
0x054   MEM_DATA_I        clk_d2 RO     0            read data, upper word
0x058   MEM_DATA_Q        clk_d2 RO     0            read data, lower word
0x05C   MEM_STATUS        clk_d2 RO     0            read done
======= ================= ====== ====== ============ =================================

Aggressor stream
----------------

A symbol is 4,096 samples sent as 2,048 beats of 64 bits on clk_d2. Beat b
carries sample 2b in ``agg_tdata[31:0]`` and sample 2b+1 in
``agg_tdata[63:32]``, and ``agg_tlast`` is high on beat 2047 only. A beat
transfers at a clk_d2 edge at which ``agg_tvalid`` and ``agg_tready`` are
both high. The interface document (Aggressor stream) gives when
``agg_tready`` is low.

After a datapath reset the receiver discards beats up to and including the
first ``agg_tlast``, because the source may be in the middle of a symbol, and
takes the next beat as beat 0 of a new symbol. The source may therefore keep
sending through a reset, and a symbol cut by the reset is lost. A symbol with
``agg_tlast`` on any beat other than 2047, or without it on beat 2047, is
dropped the same way and sets ``STATUS.AGG_FRAMING``. The discard after a
reset does not set it.

Bumps and supplies
------------------

The block has one supply, ``VDD`` at 0.70 V nominal, and ``VSS``. The chip
feeds both from bumps on a 50 µm grid for each rail, every bump landing on a
16 µm pad over the block's M9 straps. The first VDD bump sits at (15.5, 9.25)
µm from the block's origin, and every VSS bump 25 µm north of a VDD bump. No
bump lands on the keep-out, which leaves 35 VDD and 29 VSS bumps.
``scripts/bump_sources.py`` derives the feed points from the routed grid
(``make aarau_ric-bumps``), and ``signoff/aarau_ric.bumps.toml`` holds them
for the sign-off's IR analysis. The 3% IR limit of each rail is shared as 2%
at the top and 1% inside a partition.

Power and IR drop
-----------------

.. generated power, make handoff-doc

================================= ========= =====================
figure                            aarau_ric ric_antenna, one copy
================================= ========= =====================
total, mW                         129.44    10.93
internal, mW                      35.80     7.24
switching, mW                     8.16      3.58
leakage, mW                       1.75      0.11
clock network, mW                 7.66      2.91
registers, mW                     9.37      3.67
logic, mW                         7.30      4.34
macros (SRAMs and partitions), mW 105.12    0.00
workload length, ns               171099.14 171099.14
energy over the workload, nJ      22146.65  1870.30
================================= ========= =====================

==== =============== ============== ============= ========
rail level           worst drop, mV worst drop, % limit, %
==== =============== ============== ============= ========
VDD  ``aarau_ric``   8.31           1.19          2
VSS  ``aarau_ric``   12.60          1.80          2
VDD  ``ric_antenna`` 3.30           0.47          1
VSS  ``ric_antenna`` 4.46           0.64          1
==== =============== ============== ============= ========

Power at TT over the workload run, run aarau_ric_r18, sign-off run
aarau_ric_signoff16 and sign-off run ric_antenna_signoff11. The top's figure
holds the four partitions (macro power). The SRAM share rests on typical-only
models and is an estimate.

.. end of generated power

Scan
----

In ``shift``, ``scan_mode`` = 1 switches every domain to scan_clk and bypasses
the dividers, and ``scan_en`` = 1 shifts and opens every clock gate.
``scan_mode`` is static. The block has sixteen chains, each in one clock
domain at one level, so no lockup latch is needed, and every partition chain
runs through one partition with no top register on it. Every ASAP7 scan flop
has only QN, so a chain of odd length gives its data back inverted. The
block has no capture mode of its own.

.. generated scan chains, make handoff-doc

===== ======== ============== ====== ======= ====================
chain clock    through        length inverts shift at 100 MHz, µs
===== ======== ============== ====== ======= ====================
0     clk_root top            16     no      0.16
1     clk_d2   top            10858  no      108.58
2     clk_d4   top            276    no      2.76
3     pclk     top            118    no      1.18
4     clk_root u_ant0 chain 0 1405   yes     14.05
5     clk_d2   u_ant0 chain 1 2940   no      29.40
6     clk_d4   u_ant0 chain 2 446    no      4.46
7     clk_root u_ant1 chain 0 1405   yes     14.05
8     clk_d2   u_ant1 chain 1 2940   no      29.40
9     clk_d4   u_ant1 chain 2 446    no      4.46
10    clk_root u_ant2 chain 0 1405   yes     14.05
11    clk_d2   u_ant2 chain 1 2940   no      29.40
12    clk_d4   u_ant2 chain 2 446    no      4.46
13    clk_root u_ant3 chain 0 1405   yes     14.05
14    clk_d2   u_ant3 chain 1 2940   no      29.40
15    clk_d4   u_ant3 chain 2 446    no      4.46
===== ======== ============== ====== ======= ====================

A full load takes the longest chain, 10,858 cycles or 108.58 µs. The lengths
are the stitch's, each confirmed by the scan shift simulation of run
aarau_ric_r18.

.. end of generated scan chains

Open items
----------

The partition passes sign-off (sign-off run ric_antenna_signoff11; the
release run's ric_antenna_signoff8 passed with the release bars). The top
does not. Its figures come from run aarau_ric_r18 and its sign-off run
aarau_ric_signoff16. At the top alone, setup passes at SS, TT and FF
(+1.9 ps at SS), hold passes in the functional mode at SS, TT and FF
(+8.0 ps at worst), the router leaves no violation, DRC is 0, and the
clock port skew (clk_root 36.6 ps against 40.7) and the clock slew (38.1 ps
at TT against 60) pass. The flat figures of the release run
(aarau_ric_r15) were not read again on r18: the flat session stops on the
two open nets below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - item
     - figure
     - limit
   * - open nets
     - 2 (``net17893``, ``net17894``, at the inputs of two slew buffers),
       which also fail LVS and the parasitics check
     - 0
   * - hold, ``shift``, at SS
     - -5.3 ps on six ``dfe_data`` inputs
     - 0
   * - hold, ``shift``, at FF
     - -16.3 ps on eight ``agg_tdata`` inputs
     - 0
   * - slew
     - 1 pin at SS (0.426 ns), 7 at FF (clk_d2 leaf buffers' inputs, at
       most 0.332 ns)
     - kit limits
   * - setup, flat (release run)
     - -16.1 ps at SS on one clk_root endpoint at the top
     - 0
   * - hold, ``func``, flat (release run)
     - -15.5 ps at FF and -8.9 ps at SS inside the partitions on clk_d4
     - 0
   * - hold, ``shift``, flat (release run)
     - -67.2 ps at SS and -48.1 ps at FF inside the partitions
     - 0
   * - clk_root insertion at SS, flat (release run)
     - 601.8 ps
     - 595 ps
   * - skew over both levels at SS, flat (release run)
     - pclk 191.7 ps (clk_root 58.9 ps, clk_d2 77.1 ps, clk_d4 17.8 ps)
     - 100 ps
