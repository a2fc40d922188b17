Slew at its cause, far clock groups and the partition's crossing hold: trials
==============================================================================

Three flow changes for the next run, each tried on databases that exist and
none yet run through a whole flow. They came after commit ``7adfa9b``, whose
release run ran without them.

Far clock groups on a feed of their own
---------------------------------------

**Cause.** The post-tree step hangs a group of clock pins that lies more
than 40 µm from its leaf driver on a buffer of its own, fed from that
driver's input net. On the release placement (and r12's to r14's, which
are the same), two such pclk groups, the ten ``u_regs`` held registers at
about (139, 162) µm, went onto ``clknet_1_1_0_pclk_registers``, whose
driver stands at the channel cross (151.9, 71.0) µm with eight other
leaves. Routed on r14, that net ran 399 µm (M4 209 µm, M7 93 µm), its far
inputs read 470 ps of slew at SS, and those registers were clocked about
150 ps after the rest of pclk: the own clock report's pclk skew over both
levels was 180.3 ps at SS and 220.6 ps at FF (limit 100).

**Change** (``post_cts.tcl``). A far group that also lies more than 40 µm
from the feed net's own driver is fed over a new buffer beside that driver,
on the driver's input net, once for each feed net. The long wire then hangs
on no other branch, and the group keeps the number of buffers in front of
it. On the release placement the step made three such feeds: pclk's
(104.1 µm to the first group), clk_d2's register tree (56.4 µm) and clk_d2's
channel tree (89.0 µm).

**Trial.** The tree stage (``make aarau_ric-cts``) ran again from the
release run's placement with the change, and both tree databases were read
on a CUGR global route of their own (estimate from the global routes, SS,
the early partition views), the top's registers only:

============ ====================== ======================
clock        release tree, spread   with the change
============ ====================== ======================
pclk         122.0 ps (331.8-453.8) 25.5 ps (326.2-351.8)
clk_d2       96.8 ps                95.9 ps
clk_d4       7.9 ps                 6.0 ps
============ ====================== ======================

clk_root's spread (399 ps) is the two divider flops', which the clock
report excepts as the divided clocks' sources, and is the same in both.
The tap balance after the change ends with pclk's registers at 319.7 to
341.2 ps at CTS (340.3 behind the local tap), against 325.1 to 355.6 ps.
The change has not been routed.

Slew at its cause in the design rounds
--------------------------------------

**Cause.** A design round reads the SPEF and hands the nets over the slew
limit to ``repair_design``, which judges its fix on the placement estimate
of the nets that it touches. On r14 its third design round found 66
misses and inserted one buffer, and after the route 68 pins were over the
limit on 41 nets, whose routes ran 2 to 4 times their bounding box. Two
kinds:

- detoured repeater chains: the DFE inputs run from a hold buffer at the
  west edge over eight to sixteen buffers, up over u_ant0 to the band and
  back down to ``u_sample_io.rx_data`` at the channel cross, 260 to 274 µm
  of buffer-to-buffer distance for 108 to 112 µm between the ends
  (net20693: 330 µm of wire, 11.5 kOhm, 51 fF, 0.806 ns at the next
  buffer);
- long or detoured nets on weak drivers (``ref_data`` on INVx2 over 190 to
  342 µm of wire, ``u_buffer.bank_wdata`` on INVx4, AND3x1 and OR3x1 over
  45 µm bounding boxes).

**Change** (``eco.tcl``, design and place rounds, before the incremental
global route opens). A chain of single-fanout buffers between a driver and
one sink whose buffers lie more than 1.5 times the ends' distance plus 20
µm apart loses its buffers; the driver of each net over the limit, and of
each such chain, takes the strongest cell of its kind and threshold
voltage, or gets a BUFx12f beside it where there is none stronger. Clock
nets are left to the trees. The new single nets take the placement
estimate and are routed again.

**Trials on r14's final route.**

- Resizing alone, on the same extracted wires (a session of its own with
  r14's SPEF at SS): 34 drivers resized, 68 pins over the limit became 27,
  all on detoured chains, on the pclk feed and on gates with no stronger
  size.
- A design round with the change, stopped after its placement
  (``RIC_ECO_STOP_AFTER_PLACE``): 9 chains removed (84 buffers), 32 drivers
  resized, 6 buffers beside drivers; 9 pins over the limit on the SPEF of
  the untouched nets and the estimate of the changed ones (two on the pclk
  feed, which the change above removes, and seven between 0.320 and 0.337
  ns), setup +1.0 ps and hold +19.3 ps at SS as before.
- The same design round with its route (4 threads, variant
  ``eco_design_r`` of a trial build), read on its own extraction: setup at
  SS +1.0 to +2.7 ps; **2 pins over the slew limit at SS** (the two far
  pclk group buffers, 0.473 ns, which the far-feed change above takes
  away), against 68 before; 1 router violation, r14's M3 spacing marker
  on net19369 against u_ant0, which the round did not touch. Read in
  sessions of their own on that extraction: functional hold at FF +6.4 ps
  (as before); shift hold -56.5 ps at SS and -16.1 ps at FF on three DFE
  inputs (``u_sample_io.rx_data[86]``, ``[88]``, ``[85]``), whose chains
  held the hold buffers that came out. The shift rounds that follow the
  design rounds repair those ports (shift_ports.tcl keeps the DFE inputs in
  the shift repair; on the release run the shift round took -89.4 to +6.4
  ps at FF and the shift_ss round -25.7 to -4.9 ps at SS).

Hold across the ratios in the partition
---------------------------------------

**Cause.** The partition times hold with 8 ps of uncertainty on every path,
crossings between clk_root, clk_d2 and clk_d4 included. The top delivers the
partition's three clock pins with an offset of its own, which the
specification's clock budget allows up to 30 ps of the 80 ps between a
divided clock and clk_root at a crossing flop. Flat on r14, clk_d4 reached
the partitions' crossing flops 19.6 ps (FF) and 30.5 ps (SS) later against
clk_root than in the partition alone, and hold from clk_root to clk_d4
inside the partitions failed by 15.1 ps at FF and 8.1 ps at SS.

**Change** (``constraints/ric_antenna/func.sdc``). Hold across the ratios,
in both directions, takes 8 ps plus the top's 30 ps share: 38 ps.

**Trial.** The partition ran from synthesis through its route, ECO and
views with 40 ps (8 plus 32) in place of the committed 38, in a build of its
own, and its timing group of the sign-off command ran on it (``signoff run
signoff/ric_antenna.toml --only timing``, PARTIAL by design):

=============================== ================= ==================
figure                          release partition trial, 40 ps
=============================== ================= ==================
hold buffers at the tree step   1,508 and 222     2,042 and 211
design area after its ECO       5,649 µm²         5,688 µm² (+0.7%)
setup at SS, func               +24.1 ps          +21.1 ps
hold at FF, func                +4.5 ps           +1.4 ps (crossings
                                                  with 40 ps)
hold at FF, shift               +4.5 ps           +3.6 ps
timing, clocks, electrical, sdc pass              pass
=============================== ================= ==================

The flat effect needs a top built on that partition. The shift mode's
offsets between the partition's pins (50 to 87 ps flat on r14, where
scan_clk reaches the three pins over separate paths) are not covered: the
shift SDC has one clock on the three pins.
