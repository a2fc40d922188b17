Aarau-RIC specification
=======================

Aarau-RIC cancels the downlink of a distant base station that ducting couples into
the uplink of a four-antenna TDD radio. The top level ``aarau_ric`` receives the
known aggressor symbols over AXI4-Stream, rebuilds the aggressor waveform with
cyclic prefixes and a coarse delay, and broadcasts it to four copies of the
hardened partition ``ric_antenna`` (``u_ant0`` to ``u_ant3``). Each partition
aligns the waveform with a cubic Farrow interpolator, filters it with ``TAPS``
complex taps, subtracts the estimate from its received samples and offers
snapshots of reference and error to a shared recursive-least-squares (RLS)
engine at the top. The engine keeps each antenna's inverse correlation matrix
and taps in SRAM and writes new taps back to the partitions.

``TAPS`` (N) is a parameter of ``ric_pkg``. It is 12 in this build and the
design is correct for every N from 12 to 20.

Number formats
--------------

Every sample is complex with a signed 16-bit real part (I) and imaginary part
(Q), both Q1.15. In every 32-bit sample field, I is in bits 31:16 and Q in bits
15:0. The notation below is used for all arithmetic; the reference model
implements it literally.

* ``a >>> s`` is an arithmetic shift right, which rounds towards minus infinity.
* ``rnd(a, s) = (a + 2**(s-1)) >>> s`` for s > 0.
* ``sat(a, b)`` clamps a to the signed b-bit range.
* ``conj(z)`` negates Q. A complex product is
  ``(a.i*b.i - a.q*b.q, a.i*b.q + a.q*b.i)`` computed exactly.

Clocks
------

========== ============================== ============= =======================================
clock      source                         period        loads
========== ============================== ============= =======================================
clk_root   pin, chip sampling PLL         813.802 ps    FIR lanes, sync capture, dividers
clk_d2     divide-by-2 in ``ric_clkgen``  1627.604 ps   Farrow, taps, snapshot, buffer, engine
clk_d4     divide-by-4 in ``ric_clkgen``  3255.208 ps   sample I/O, cancellation
pclk       pin                            10 ns or more APB, asynchronous to the others
scan_clk   pin                            10 ns         every domain in scan shift
========== ============================== ============= =======================================

pclk may run at any rate up to 100 MHz. Below 96 MHz, ``rst_n`` must be held
low for five pclk cycles instead of 64 clk_root cycles.

The dividers are a 2-bit counter ``div_count`` in the clk_root domain that
counts 0, 1, 2, 3 continuously. clk_d2 is ``~div_count[0]`` and clk_d4 is
``div_count[1]``, both taken from flops, so a rising edge of clk_d4 is always a
rising edge of clk_d2 and of clk_root. The counter has no reset. Only the
sync strobe sets its phase: when ``sync_in`` is first seen high at the pin
register, the counter holds (does not count) for as many clk_root cycles as are
needed to make clk_d4 rise exactly ``SYNC_TO_D4 = 6`` clk_root edges after the
edge that first captured ``sync_in`` high. Holding only stretches a divided
cycle, never shortens it. A strobe that finds the phase already right changes
nothing. After power-up the dividers are unknown until the first strobe, so
one strobe is required after power-up and before or during the first datapath
reset.

``phase_d2`` and ``phase_d4`` are clk_root output registers that are high in
the clk_root cycle that ends with a rising edge of clk_d2 and clk_d4.

In ``shift`` mode (``scan_mode`` = 1) ``ric_clock_mux`` selects scan_clk for
every domain, bypassing the dividers. The sample cadence (below) is derived
from the dividers and the sync event, never from a port.

Sample timeline
---------------

A sample lasts 10 clk_root, 5 clk_d2 or 2.5 clk_d4 cycles. The DFE delivers the
four antennas together (``dfe_valid`` with all four samples) on two clk_d4
cycles in five. The top counts received samples with an 8-bit tag ``rx_tag``.
The sync event clears it, so the first sample received after the strobe has
tag 0.

The waveform generator in the top produces one reference sample every fifth
clk_d2 cycle. The sync event restarts that cadence and sets the reference tag
to ``LEAD = 5``, so the reference sample tagged n is produced about five
sample periods before the received sample tagged n arrives. Every estimate
carries the tag of the received sample that it cancels, and ``ric_cancel``
pairs them by tag (see below), so the alignment of a given delay setting never
depends on when symbols arrive over AXI or on a missing estimate.

``rst_n`` leaves the timeline running. The received tags, the reference count
and the slot and round grids go on through a datapath reset, and only a
strobe restarts them.

A strobe in the middle of traffic ends the slot that is playing and frees its
half. The Farrow's delay line and the reference vector keep their samples, so
the estimates of the first N + D + 2 reference samples after the strobe, with
the antenna's integer delay D (below), use samples from before it. Estimates
already queued in ``ric_cancel`` keep the tags of the old count and are paired
by tag like any other, so a received sample after the strobe drops those older
than its own tag and subtracts one whose tag matches. A round that
the sync event finds between its round tick and its commit runs its schedule
unchanged, so P, w and the completion words are written as in any round, and
it commits at E+3 of the first sample after both the event and its last tap
write, without waiting for a round tick. Such a round takes at most
``5*ROUND_SAMPLES + 6`` cycles (676 at N = 12). The next round starts at the
first round tick of the new grid at which the engine is idle. A strobe whose
event falls on a sample edge keeps that edge, with its sample and ticks.

Reference slots. Counting reference tags as a 32-bit unwrapped count c (the
count that the tag is the low 8 bits of), slot k spans
``c = COARSE_DELAY + k*L`` to ``COARSE_DELAY + (k+1)*L - 1`` with
``L = 4096 + CP_LEN``. At the start of each slot, if a complete symbol is
waiting in the buffer, it plays across the slot and its buffer half is freed
at the end of the slot. Otherwise the slot plays zeros with ``ref_live`` = 0.
The waveform decides each slot start from ``CTRL.PLAY`` and the buffer at the
clk_d2 edge four cycles before E of the slot's first sample (see Cycle
relations inside clk_d2), so a write or a symbol completion that lands after
that edge counts for the next slot.
At slot position p the played sample is symbol sample ``4096 - CP_LEN + p``
for p < CP_LEN and ``p - CP_LEN`` otherwise. A slot whose start lies before
the first reference tag after the strobe is not played.

Partition data path
-------------------

``ric_ref_align`` (clk_d2). A delay line holds the last 20 reference samples,
``r[0]`` the newest. With the antenna's integer delay D (0 to 15) and fraction
mu (8 bits, mu/256), the aligned sample for the tag of ``r[0]`` is the cubic
Lagrange interpolation between ``p0 = r[D+1]`` and ``p1 = r[D+2]``, with
``pm = r[D]`` and ``p2 = r[D+3]``, per component::

    c1 = -2*pm - 3*p0 + 6*p1 - p2        (17+3 bit integers, exact)
    c2 =  3*pm - 6*p0 + 3*p1
    c3 =   -pm + 3*p0 - 3*p1 + p2
    t3 = (c3 * mu) >>> 8
    t2 = ((t3 + c2) * mu) >>> 8
    t1 = ((t2 + c1) * mu) >>> 8
    y  = sat(p0 + rnd(t1 * 10923, 16), 16)

10923 is round(2**16/6). The aligned sample is live when all four samples used
were live. The total delay is D + 1 + mu/256 samples after the top's coarse
delay. The last N aligned samples form the reference vector
``x[0..N-1]`` (x[0] newest), which shifts once a sample.

``ric_tap_bank`` (clk_d2). A shadow bank and an active bank of N taps, each
16-bit I and Q in Q2.14. ``tap_valid`` writes ``tap_data`` into shadow tap
``tap_addr``. ``tap_commit`` copies the whole shadow bank into the active bank
at the next sample boundary, the clk_d2 cycle in which the reference vector
shifts. All four partitions receive the same commit and the same boundary, so
they switch on one sample (see Latencies).

``ric_fir`` (clk_root). Two complex MAC lanes, lane 0 taking even k and lane 1
odd k, one tap a clk_root cycle, ten cycles a sample (up to 20 taps). For each
new reference vector it computes::

    acc = sum over k of conj(w[k]) * x[k]      (Q3.29, exact, 38 bits)
    y   = sat(rnd(acc, 14), 16)

Each stage holds at most one 16x16 product or one short carry chain. The
operand register Booth-encodes the sample, the product and the term of both
lanes are kept as sum and carry words, and so is the accumulator. The 38-bit
final sum is finished in four stages of at most 10 bits, followed by the
saturation stage. We keep the carry chains this short because the synthesis
script maps every adder as a ripple chain, about 45 ps a bit at SS. The
estimate y carries the tag of x[0] and is handed to the clk_d4 domain.

``ric_cancel`` (clk_d4). A queue of up to eight estimates. When a received
sample d with tag t arrives, estimates older than t (``(t - tag) mod 256`` in 1
to 127) are dropped; if the head then has tag t, it is removed and the output
is ``sat(d - y, 16)``. Otherwise the output is d and the sticky status bit
``EST_MISSING`` of that antenna is set. The output carries the same tag and a
flag saying whether an estimate was subtracted.

``ric_snapshot`` (clk_d2). ``snap_strobe`` arms the snapshot. At the next
sample boundary it copies the reference vector (after the shift), its tag and
its live flag, which is set when all N samples of the vector are live, then
waits for the cancelled sample with that tag, and keeps its error e and
whether an estimate was present. It then computes
``power = sum over k of (x.i**2 + x.q**2)`` (unsigned, exact) and sets

* ``valid = live and estimate present and (power >>> 16) > POWER_THRESHOLD``.

``snap_done`` rises when the snapshot is complete. Reads: ``snap_addr`` k < N
gives x[k], N gives e, N+1 gives ``{30'b0, live_and_present, valid}``. Read
data appears on ``snap_data`` two clk_d2 cycles after the address, counting the
registers at both ends. A strobe while a snapshot is held discards it and arms
a new one.

RLS engine
----------

The engine keeps each antenna's inverse correlation matrix P and taps w in
that antenna's 256x64 SRAM. One word is one complex value, I in bits 63:32 and
Q in 31:0, each a signed 32-bit integer. P is Q8.24 and w is Q2.30. The upper
triangle of P is stored row by row: entry (i, j), j >= i, at address
``i*N - i*(i-1)/2 + (j - i)``. Tap i is at ``N*(N+1)/2 + i`` and the completion
word at ``N*(N+1)/2 + N`` holds ``COMPLETE = {32'h5249_434D, 32'(N)}``.

The forgetting factor is ``lambda = 1 - 2**-m`` with m = ``LAMBDA_SHIFT``
(3 to 10, so lambda from 0.875 to 0.99902). Its inverse is applied as
``div_lambda(v) = v + (v >>> m) + (v >>> 2m) + (v >>> 3m)``.

For one antenna, with snapshot x (Q1.15) and e (Q1.15)::

    u[i]  = sat(rnd(sum_j P(i,j) * x[j], 15), 32)        P(i,j) = conj(P(j,i)) for j < i
    s     = rnd(sum_i (x[i].i*u[i].i + x[i].q*u[i].q), 15)  (Q8.24, 40 bits)
    alpha = lambda + s                                     (lambda as 2**24 - 2**(24-m))
    if s < 0: reinitialise the antenna (below), count REINIT, stop
    r     = recip(alpha)                                   (Q2.30, below)
    k[i]  = sat(rnd(u[i] * r, 30), 32)                     (complex times real, Q8.24)
    w[i]  = sat(w[i] + rnd(k[i] * conj(e), 9), 32)         (Q2.30)
    big   = any diagonal P(i,i).i >= 2**30  (read during the product)
    P(i,j) = sat(f(P(i,j) - rnd(k[i] * conj(u[j]), 24)), 32)   for j >= i
             f = identity when big, else div_lambda

Skipping the 1/lambda growth when a diagonal entry is near its limit keeps P
from saturating entry by entry, which would make it indefinite.

``recip(alpha)`` for alpha > 0 (integer A of up to 40 bits): let L be the
index of A's leading one. ``mant = A << (23 - L)`` or ``A >> (L - 23)``, so
bit 23 of mant is 1 (Q1.23 in [1, 2)). The seed is
``r0 = SEED[mant[22:18]]`` with ``SEED[i] = floor(2**23 / (1 + (i + 0.5)/32) + 0.5)``.
Two Newton steps follow, each
``t = (mant * r) >> 23``, ``r = (r * (2**24 - t)) >> 23``. The result is
``r << (31 - L)`` or ``r >> (L - 31)``, truncated to 32 bits (Q2.30).

Partition taps are ``sat(rnd(w, 16), 16)`` in Q2.14.

Initialisation writes P = DELTA_INV * I (DELTA_INV as Q8.24, I part; Q part
zero; off-diagonal zero), w = 0 and the completion word. An update first
clears the completion word, then writes all P words and taps, and writes the
completion word last, so an update torn by a reset leaves no mark. A lane
clears the completion word of its second antenna before it writes the first
antenna's mark, so a reset during a round can leave both antennas of a lane
without a mark.

Round. A round starts when the engine is enabled and idle. It raises
``snap_strobe`` to all four partitions for one cycle on a round tick, so the
snapshot is taken at the sample boundary at which the taps of the last commit
take effect (see Cycle relations inside clk_d2). It waits for
``snap_done`` from all four, reads the four snapshots (lane 0 antennas 0 and
1, lane 1 antennas 2 and 3), and then per lane: product of the first antenna, alpha, reciprocal and gain; rank-one and
tap update of the first antenna while the product of the second runs; the
second antenna's reciprocal, gain and update. An antenna whose snapshot is
not valid is skipped: neither P nor w is written and a counter is raised. Tap
writes to the partitions go with the SRAM tap writes; the last burst is
delayed by up to four cycles so the last write leaves the engine three edges
before a sample boundary, and carries ``tap_commit``. The round ends with the
commit. The engine counts round length in clk_d2 cycles from ``snap_strobe``
to the commit.

After every datapath reset, and on an APB ``INIT`` command, the engine runs a
restore pass before any round. For each antenna it reads the completion word.
With the mark it reads the N taps and writes them to the partition. Without
it, and for every antenna on ``INIT``, it initialises the SRAM and writes zero
taps. A pass takes ``N(N+1)/2 + N + 6`` clk_d2 cycles and commits at E+3 of
the next sample. Only the pass after a datapath reset sets ``RESTORED`` bits,
one for each antenna that had no mark, and a pass on ``INIT`` sets none.
Snapshots are taken only after the pass's commit has switched the taps.

Cycle relations inside clk_d2
-----------------------------

The clk_d2 units meet at fixed edges. Let E be the clk_d2 edge at which the
waveform's output register loads reference sample n (``ref_valid`` high after
E, together with the one-cycle ``sample_tick`` to the engine). Then:

* the partition input register loads it at E+1,
* the reference vector shifts (the sample boundary of n) at E + ``REF_TO_SHIFT`` = E+6,
* the FIR in the clk_root domain starts on the first clk_root edge after it
  sees the boundary, through a toggle that changes at the boundary.

The engine loads ``snap_strobe`` at E+1 to take the snapshot of sample n. It
loads the last tap write of a round, with ``tap_commit``, at B-3, where B is
the boundary at which the new taps take effect. The partition input register
loads it at B-2, the shadow bank at B-1 and the active bank at B.

Round timing. The engine counts reference samples from the sync event as the
waveform does (the first tag after sync is LEAD). Round k takes its snapshot
at sample ``s_k = ROUND_ORIGIN + j*ROUND_SAMPLES``, with
``ROUND_ORIGIN = 64``, for the first j at which the engine is enabled,
restored and idle, and its taps take effect at the boundary of
``s_k + ROUND_SAMPLES``, the snapshot sample of the next round. So samples
s_k + ROUND_SAMPLES onwards are filtered with round k's taps, and the snapshot
of round k+1 is filtered with them. The engine begins reading snapshots at
the boundary of ``s_k + LEAD + 3``. A partition that is not done by then
counts as an invalid snapshot. ``ROUND_SAMPLES`` is
``(3N**2 + 10N + 118) / 5`` rounded down. Its values are listed under Round
schedule.

The waveform gives the engine ``sample_tick`` (high in the cycle after E of
every sample) and ``round_tick`` (the same, for samples with count
``ROUND_ORIGIN + j*ROUND_SAMPLES``). On a round tick the engine loads
``snap_strobe`` at the next edge (E+1) if it may start a round, and loads the
commit of the previous round, with its last tap write if any, at E+3. A
commit is issued even when every antenna skipped. The round length
(ROUND_CYCLES) counts clk_d2 cycles from loading ``snap_strobe`` to loading
``tap_commit``, which is ``5*ROUND_SAMPLES + 2`` for every round that no
strobe meets (see Sample timeline).

Round schedule
--------------

A round has a fixed length on the sample grid, ROUND_CYCLES clk_d2 cycles
from ``snap_strobe`` to ``tap_commit``, and the engine's work is scheduled
inside it. The two lanes run the same schedule side by side, each on
its own two antennas. Two terms dominate. The product u = Px is bound by the
multiplier and takes N**2 cycles. The rank-one and tap update is bound by the
single SRAM port, because every one of the N(N+1)/2 upper-triangle words is
read and written once, and takes N(N+1) cycles. Since N(N+1) > N**2, the
product of the second antenna hides completely behind the update of the first.

.. list-table::
   :header-rows: 1
   :widths: 6 52 18 24

   * - step
     - work on one lane
     - bound by
     - clk_d2 cycles
   * - 1
     - wait from ``snap_strobe`` to the boundary of s_k + LEAD + 3
     - sample grid
     - 5*(LEAD + 4) = 45
   * - 2
     - read the snapshots of both antennas
     - snapshot port
     - see below
   * - 3
     - product, s and alpha of the first antenna
     - multiplier
     - N**2
   * - 4
     - reciprocal and gain of the first antenna
     - pipeline
     - see below
   * - 5
     - update of the first antenna, product of the second alongside
     - SRAM port
     - N(N+1)
   * - 6
     - reciprocal and gain of the second antenna
     - pipeline
     - see below
   * - 7
     - update of the second antenna
     - SRAM port
     - N(N+1)
   * - 8
     - hold of the last tap-write burst, commit
     - sample grid
     - 0 to 4

Steps 1, 3, 5 and 7 take ``5*(LEAD + 4) + 3N**2 + 2N`` cycles. What is left of
the round covers steps 2, 4, 6 and 8 together with the completion-word writes
and the pipeline fill, and the engine's pipeline sets how it is shared out.

===== ============= ============ =========== ======== ================ ==========
N     ROUND_SAMPLES ROUND_CYCLES 4.7*N**2    margin   steps 1, 3, 5, 7 remainder
===== ============= ============ =========== ======== ================ ==========
12    134           672          676.8       4.8      501              171
16    209           1,047        1,203.2     156.2    845              202
20    303           1,517        1,880.0     363.0    1,285            232
===== ============= ============ =========== ======== ================ ==========

N = 12 has the least margin against the requirement (under one sample), so
any cycle added to the engine's schedule must be checked at N = 12 first. The
testbench reports the longest round as ``FIGURE update_cycles``.

Latencies
---------

Two latencies are fixed by the requirements and one by the sync rule. They
are counted in whole cycles of the clock named, through the registers
listed.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - path
     - registers
     - cycles
     - limit
   * - received to cleaned
     - top input register, partition input register, subtraction register,
       partition output register, top output register
     - 5 clk_d4
     - 6 clk_d4
   * - last tap write to tap switch
     - engine output register (B-3), partition input register (B-2), shadow
       bank (B-1), active bank (B)
     - exactly 3 clk_d2
     - 4 clk_d2
   * - sync capture to clk_d4 rise
     - pin register of ``sync_in``, divider
     - exactly ``SYNC_TO_D4`` = 6 clk_root edges
     - fixed

The received-to-cleaned figure holds only if the estimate is waiting in
``ric_cancel`` when the received sample arrives. The waveform runs LEAD samples
ahead of the received stream to make sure of that, and a late estimate leaves
the sample uncancelled rather than delaying it. The testbench reports the
longest time as ``FIGURE clean_latency``.

Modes
-----

The block has two modes, and each level has one constraint set per mode.

* ``func``. clk_root comes from its pin, clk_d2 and clk_d4 from the dividers,
  and pclk from its pin. Setup is checked at SS, hold at SS and FF.
* ``shift``. ``scan_mode`` = 1 makes every ``ric_clock_mux`` select scan_clk,
  so all domains, the dividers' domain included, shift at 100 MHz from one
  clock. ``scan_en`` = 1 shifts the chains and opens every clock gate through
  its test enable. Only shift is timed in this mode, because the block has no
  capture mode of its own.

``scan_mode`` is static within a mode. The dividers hold no phase across a
return to ``func``, so a sync strobe is needed after it, as after power-up.

Resets
------

``rst_n`` (datapath) and ``presetn`` (APB) are asynchronous at the pins and
synchronized in ``ric_clkgen`` onto each clock by ``ric_reset_sync``:
``rst_root_n``, ``rst_d2_n``, ``rst_d4_n``, ``rst_p_n`` (rst_n onto pclk, to
refuse clk_d2-side accesses) and ``preset_sync_n``. Each output is the pin
ANDed with the second of two plain flops, so it goes low with the pin, before
any clock edge and whatever the flops hold at power-up, and is released by
the second edge of its clock after the pin rises. Every other flop uses a
synchronous reset. The dividers and the SRAM contents are never reset, and
``rst_n`` leaves the divider phase exactly as the last sync strobe set it. A
clock gate is forced open while its domain's reset is asserted.

Minimum pulse widths: ``rst_n`` low for 64 clk_root cycles (see Clocks for a
pclk below 96 MHz), ``presetn`` low for 4 pclk cycles.

While the datapath is in reset, ``agg_tready`` is low, ``fh_valid`` is low, and
an APB access to a clk_d2-side register completes at once with
``apb_pslverr``. An access already waiting for clk_d2 ends either normally or
with ``apb_pslverr`` (Interface, Requests that meet).
After a datapath reset ``ric_agg_rx`` discards beats through the first
``agg_tlast``, because the source may be in the middle of a symbol.

Minimum lengths
~~~~~~~~~~~~~~~

A reset is long enough when every flop behind it has loaded its reset value
and no handshake can still deliver an event from before the reset. We count
each chain in cycles of its own clock and take the longest.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - chain
     - clock
     - cycles
     - ns
     - clk_root cycles
   * - ``rst_n`` to the last gated flop of clk_d4: capture and two-flop
       synchronizer (3), partition input register (1), clock gate latch opens
       and the gated flops load (1)
     - clk_d4
     - 5
     - 16.3
     - 20
   * - ``rst_n`` to the pclk side of the APB crossing: capture and two-flop
       synchronizer onto pclk (3), then an acknowledge already in the pclk
       synchronizer must arrive while ``rst_p_n`` is still low (2)
     - pclk
     - 5
     - 50.0
     - 61.4
   * - ``presetn`` to the pclk flops: capture and two-flop synchronizer (3),
       one edge in reset (1)
     - pclk
     - 4
     - 40.0
     - n/a

Each chain counts its synchronizer as the three cycles of a capture and a
two-flop chain. The outputs of ``ric_reset_sync`` fall with the pin, so the
lengths hold with that much margin. The APB chain sets the length of ``rst_n``. 61.4 clk_root cycles are rounded
up to 64 (52.1 ns), which holds for any pclk down to 96 MHz. clk_root and
clk_d2 take less time than clk_d4, since their synchronizers and gates have
the same depth on a faster clock. A shorter ``rst_n`` would let a stale
acknowledge end the first APB access after the reset, which would then
complete without ever reaching its register.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - item
     - ``rst_n`` alone
     - ``presetn`` alone
   * - dividers, ``phase_d2``, ``phase_d4``, sync capture
     - keep running, phase unchanged, a strobe is still honoured
     - no effect
   * - datapath logic (clk_root, clk_d2, clk_d4, top and partitions)
     - reset, clock gates open
     - no effect
   * - ``agg_*``
     - ``agg_tready`` low, beats then discarded through the first
       ``agg_tlast``
     - no effect
   * - ``dfe_*``, ``fh_*``
     - input samples ignored, ``fh_valid`` low
     - no effect
   * - aggressor buffer
     - both halves freed, SRAM contents kept but never played
     - no effect
   * - partition taps
     - shadow and active banks cleared, so samples pass uncancelled until
       the restore pass commits
     - no effect
   * - engine
     - restore pass after the reset, rounds only after its commit
     - no effect
   * - clk_d2-side registers (CTRL to MEM_STATUS)
     - take their reset values, accesses refused with ``apb_pslverr``
     - keep their values
   * - pclk-side registers (ID, SCRATCH)
     - keep their values and stay accessible
     - take their reset values
   * - APB port
     - pclk-side accesses served, clk_d2-side refused
     - an access whose ``apb_pready`` is already high can still end at the
       first pclk edge after ``presetn`` falls; from the next edge
       ``apb_pready`` low and no access completes
   * - SRAM contents (symbols, P, w, completion words)
     - kept
     - kept

Both resets together act as the union of the two columns. Because
``rst_n`` clears CTRL and the other clk_d2-side registers, software writes
the configuration again after every datapath reset, and checks the
``RESTORED`` bits to learn which antennas restarted from P = DELTA_INV * I.

Scan
----

Sixteen chains, one per clock domain and level: top clk_root, clk_d2, clk_d4
and pclk (``scan_in[3:0]``/``scan_out[3:0]``), then three for each partition a
(clk_root, clk_d2, clk_d4 on ``scan_in[4+3a+2:4+3a]``). Partitions have
``scan_en``, ``scan_in[2:0]`` and ``scan_out[2:0]``. In RTL the scan outputs are
tied low; the flow stitches the chains.

Floorplan
---------

The block is a quad of partitions under a band of SRAMs. The four partitions
are one layout placed in four orientations (``u_ant0`` R0, ``u_ant1`` MY,
``u_ant2`` MX, ``u_ant3`` R180), so that every partition's clock, tap and
snapshot pins face the centre of the quad and its sample pins face the middle
channel. The band across the north edge holds the twelve SRAMs and the PLL
keep-out in its northeast corner. The engine sits in the channel cross at the
centre of the quad, next to every partition's snapshot and tap pins, and
reaches its matrix SRAMs through one register stage.

::

   north: clocks, resets, sync_in, phase outputs (west of the keep-out)
   +------------------------------------------------------------------+
   | A ch A | A ch A | A ch A | A ch A | B |clkgen| PLL keep-out       |
   |        |        |        |        |   |      +--------------------+
   |        |        |        |        | B |      | B    B  (pocket)   |
   |  strip under the band                                            |
   +-------------------------------+  +-------------------------------+
   | u_ant0 (R0)        clk/bus    |  |    clk/bus    u_ant1 (MY)     |
   |              samples          |  |          samples              |
   +-------------------------------+  +-------------------------------+
   dfe regs    middle channel: samples, engine lanes          fh regs
   +-------------------------------+  +-------------------------------+
   |              samples          |  |          samples              |
   | u_ant2 (MX)        clk/bus    |  |    clk/bus    u_ant3 (R180)   |
   +-------------------------------+--+-------------------------------+
   south: agg_*, apb_*, scan_* at the foot of the central channel

   A  256x128 SRAM, pins on the shared channel (ch) of its pair
   B  256x64 SRAM

Sizes
~~~~~

Every size follows from the synthesized cell areas. The partition's flow
derives its own die from its synthesis at 58% and 2:1, which gives
139.86 × 69.93 µm. The top's cell area A comes from the top's synthesized
netlist (taps, fill and decap are not counted). The flow repeats the
derivation below on every synthesis of the top.

The requirements estimate 24,000 cells per partition and 17,000 at the top,
and the sign-off limits plan 48,000 and 34,000. With ``TAPS`` at 12, the
smallest accepted value, synthesis gives the counts below. The engine is
most of the top. Each lane needs two complex multipliers at once (the
product of one antenna runs beside the update of the other), each built from
three 33x18 Booth products of about 3,300 cells, so the four multipliers
alone take some 40,000 cells, and the stored u vectors with their 24:1 read
selects about 4,500 a lane.

=========================== ============ ============ ===================
level                       estimate     planned      synthesized
=========================== ============ ============ ===================
``ric_antenna``, each       24,000       48,000       40,372
top, ``aarau_ric``          17,000       34,000       102,953
of which the RLS engine     .            .            about 93,400
whole block, four copies    113,000      226,000      264,441
=========================== ============ ============ ===================

So the top is three times its planned size, and the sizes below use its
synthesized area. The engine cannot shrink to the plan without a narrower
operand in the rank-one update, which changes the arithmetic of the
reference model.

The top's utilization is its standard-cell area over the core less the
partitions, the SRAMs and the keep-out.

================================================ =============
item                                             area (µm²)
================================================ =============
four partitions, 139.86 × 69.93 µm               39,122
eight 256x128 SRAMs, 16.72 × 84 µm               11,236
four 256x64 SRAMs, 16.72 × 42 µm                 2,809
PLL keep-out, 40 × 40 µm                         1,600
sum of fixed items                               54,766
================================================ =============

The width is set by the quad: two partitions and a central channel of at
most 12 µm. The channel is set to 222 placement sites (11.988 µm), the most
that fit within 12 µm, and we add two sites east of the quad, because
``place_macro`` moves each partition onto the routing tracks by up to a pitch.
The core is therefore 291.82 µm wide. The track snap can also widen a
channel. It would put the eastern pair's M5 pins 12 nm further east and the
central channel at 12.000 µm, so the floorplan moves that pair one track
west. In the layout the central channel is 11.952 µm and the middle channel
11.88 µm. No arrangement of the four partitions is narrower. Two partitions
side by side need 280 µm, and without that all four stand in one column
280 µm high. A partition hardened standing (1:2) only turns the same quad by
90 degrees, so it does not help either.

We keep the central channel close to the 12 µm that the requirements allow.
At 6 µm its foot held the 181 south pins and their registers, and global
routing never cleared the overflow there (run record *Scan, clock trunks and
a first global route of the trial top*). The wider channel costs no
utilization, because the height follows from the area.

The height is the largest of three figures, rounded up to the 0.27 µm row:

* the aspect limit, 291.82 / 1.2 = 243.18 µm
* the quad with a 6 µm middle channel under one SRAM height,
  2 × 69.93 + 6 + 84 = 229.86 µm (plus one row)
* the area that holds the top's cells at 52%, (54,766 + A / 0.52) / 291.82

The area wins for every A above 8,436 µm². The synthesized top has
A = 13,536.5 µm² with its flops counted as scan flops, so the core is
291.82 × 277.02 µm (aspect 1.053) and the free area 26,072 µm², which puts the
top at 51.9%.

============ =================== ======== ============= ============
A (µm²)      core (µm)           aspect   free (µm²)    utilization
============ =================== ======== ============= ============
6,360        291.82 × 243.27     1.200    16,224        39.2%
8,436        291.82 × 243.27     1.200    16,224        52.0%
13,536.5     291.82 × 277.02     1.053    26,072        51.9%
============ =================== ======== ============= ============

A top at the sign-off ceiling of 51,000 cells and the synthesized average of
0.125 µm² a cell (A = 6,360 µm²) would keep the aspect limit and sit at
39.2%. The floorplan check reports any shortfall.

The band did not route at that core. Four placements (runs aarau_ric_r6 to
aarau_ric_r9) overflowed in global routing after the tree, by 12,229 to
18,822, with the overflow spread over the band's M3 and M4, and the nets that
the router took around it missed setup and slew. The core therefore takes the
upper end of the die area goal, less half a percent, rounded down to a row:
0.995 × 82,470 / 291.82 gives a height of 281.07 µm (82,021 µm², aspect
1.038). With the synthesis of RTL ``f06dbbe`` (A = 13,478.6 µm²) the free area
is 27,254 µm² and the top sits at 49.5% after synthesis, within 52 ± 3%. The
3.78 µm go to the band. On the placed design, judged by the same global route,
this took the overflow from 7,097 to 2,386 (run aarau_ric_r10's trials,
*Core at the goal's upper end*).

The extra height goes first to the middle channel, which grows to 11.88 µm
(12 µm at most, rounded so that the northern partitions start on a row). The
rest goes to the band, which is 129.33 µm high at the goal's upper end. The
SRAMs stand at its north edge, so a 45.33 µm strip under them joins the pin
channels to the central channel. A trial with the middle channel at 8.1 µm,
which gave the band 3.78 µm more, overflowed by 8,066 on the placed design,
since the channel cross then held its corner pins' cells in less room.

The band contains, from west to east, the eight 256x128 in four facing pairs
(133.76 µm), two 256x64 stacked in one column (16.72 µm) and the keep-out
(40 µm). The remaining 101.34 µm of its width makes five pin channels of
20.27 µm, one inside each pair and one for ``ric_clkgen`` between the column
and the keep-out. The other two 256x64 stand under the keep-out with their
pin edges facing each other across a 6.50 µm gap.

=================================== =========== ============
free area                           size (µm)   area (µm²)
=================================== =========== ============
middle channel, full width          11.88       3,467
of which blocked in its two arms    .           1,782
central channel, both rows          11.95       1,672
band, pin channels, strip, pocket   .           20,934
=================================== =========== ============

Placement of the top's cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top has no logic strip of its own. Its cells go into the partition
channels, the band's pin channels, the strip under the band and the pocket.
Placement is not guided by regions, and the placed picture in the run records
shows where the placer put them.

* The buffer's interface registers and the waveform's read path sit in the
  SRAM pin channels.
* The engine sits around the channel cross and in the strip. It reaches the
  band through the central channel.
* The DFE input registers sit at the west end of the middle channel and the
  fronthaul output registers at its east end.
* The AXI4-Stream, APB and scan port registers and ``ric_apb_regs`` sit at the
  foot of the central channel. The AXI words climb that channel to the buffer
  through a register slice.
* ``ric_clkgen`` sits beside the clock pins, in the pin channel between the
  east-end 256x64 column and the pocket.

The middle channel is blocked for placement in its two arms, from 25 µm
inside the core's edge to 40 µm short of the central channel. The placer
otherwise spreads engine lanes along the whole channel, and their nets to the
band must then cross the northern partitions, where the top has only M7. A
global route of such a placement ended with 12,297 overflowing grid cells,
11,768 of them over the partitions. The open ends hold the sample registers, and the 40 µm next
to the centre hold the logic at the partitions' sample pins, which all lie
within 32 µm of the central channel.

Routing layers
~~~~~~~~~~~~~~

Partitions route signals on M2 to M6 and the top on M2 to M7. Over a
partition the top can only use M7, which runs north-south, so every east-west
top-level bus runs in a channel. Over the SRAMs the top routes on M5 to M7.
The keep-out holds no cells and no routing below M8.

Clock tree
----------

The clocks enter on the north edge just west of the keep-out, where the
clk_root and pclk muxes of ``ric_clkgen`` are placed. A single trunk of clock
buffers takes clk_root down the pin channel beside the keep-out, west along
the strip under the SRAMs and down the central channel to the centre of the
quad, with a buffer at least every 90 µm. The two divider flops, the clk_d2
and clk_d4 muxes and the rest of ``ric_clkgen``'s clk_root logic are placed at
the trunk's end, so one trunk carries all three datapath clocks and the
divided clocks start where their taps are. In shift mode the muxes at the
centre pass scan_clk, which comes down a line of its own beside the trunk
with buffers at the same places.

Only the two divider flops are clocked from the trunk's end directly, ahead
of the balanced tree, because their outputs are the divided clocks. They copy
a counter (``count_d2``, ``count_d4``) that runs on the balanced clk_root
tree with the sync capture, ``sync_mark``, the phase outputs and
``rst_root_n``. Each divider flop loads the counter's next state, so it
always equals the counter, drives only its clock mux, and takes its inputs
from balanced registers a few microns away. That path is an ordinary
clk_root path, timed with its real skew: it launches about 300 ps after the
divider's own edge and has the rest of the cycle.

At the centre each clock has two taps. One drives that clock's pins of the
four partitions, which all face the centre and lie within about 20 µm of it,
so a single buffer stands in for the H-tree. The other is the root of the
top's own register tree for that clock, which the tree builder makes.
clk_d2 has a third tap for its registers in the middle channel and the foot
(about 340 of them), because the tree builder centres a tree on its sinks.
On one tap with the 10,500 band registers, those leaves hung on a buffer at
the band's edge, and the routed net to them clocked them about 250 ps late
at FF. The
SRAM clock pins are taken off before the tree builder runs, because it would
put them on a macro tree of their own, and each then gets a leaf buffer of
its own, driven from the parent of the nearest register leaf. The clock
buffers are SLVT (``BUFx12f``).

Once the trees exist, delay buffers go in front of the earlier taps until
the registers behind every tap arrive within half a delay buffer (about
15 ps at SS) of their target, counting a partition's registers at its pin
arrival plus the insertion that its slow view gives. The divided clocks'
target is the latest arrival, and clk_root's is 30 ps earlier
(``RIC_ROOT_LEAD``), which is the top's share of the crossing offset and
keeps clk_root inside its own insertion limit, since the divided clocks
carry the divider flop and the mux on top of the trunk. pclk runs on a
buffered line of its own to a tap at the APB registers at the foot of the
central channel, and its synchronizers in ``ric_clkgen`` have a tap beside
the mux. Both pclk taps get a tree from the tree builder, and the earlier
one gets delay buffers in the same way, since paths run between them.

Budget
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - figure
     - limit
     - top
     - partition
     - spare
   * - clk_root insertion, pin to any flop
     - 595 ps
     - 330 ps
     - 220 ps
     - 45 ps
   * - clk_d2 and clk_d4 insertion
     - 714 ps
     - 330 ps, divider included
     - 220 ps
     - 164 ps
   * - skew within one domain, both levels together
     - 100 ps
     - 40 ps
     - 50 ps
     - 10 ps
   * - divided clock against clk_root at a crossing flop
     - 80 ps
     - 30 ps
     - 40 ps
     - 10 ps

The top's share of the skew is the spread of arrival times at the four
partitions' clock pins and at its own flops, and the partition's share is its
own tree's skew. The crossing figure is split the same way, between the
matching of the trunks and the matching of the three trees inside a
partition.

The partition therefore times hold across the ratios with the top's share
of the crossing figure added to the 8 ps of hold uncertainty (38 ps in
all, in both directions), so that its crossing paths keep their hold
whichever of its clock pins the top delivers first within that share.

Because the root is delayed to match the dividers, the divided clocks arrive
within 80 ps of the root at every crossing flop, and so their insertion
cannot exceed 595 + 80 = 675 ps. The 714 ps limit is therefore met whenever
the root limit and the crossing rule are. Every figure is measured on the
flat design after routing, at SS and FF.

Every register of each domain counts, at both levels, except the two
divider flops, whose outputs are the divided clocks.

Power grid and IR drop
----------------------

Partitions bring their supplies out as M6 straps. The top's grid runs M7
straps over everything, joined to the partitions' M6 pins, and M8 and M9
above them. Only M8 and M9 cross the PLL keep-out. The chip feeds the block
from bumps on a 50 µm grid for each rail, with VDD and VSS offset by 25 µm,
each bump landing on a 16 µm pad over the M9 straps. At that pitch the
291.82 × 281.07 µm core lies under roughly 32 bumps of each rail.

The drops of the two levels add, so the limit of 3% per rail is shared out.

======================== ========== =================
level                    share      at 0.70 V nominal
======================== ========== =================
partition, pins to cells 1%         7 mV
top, bumps to pins       2%         14 mV
total                    3%         21 mV
======================== ========== =================

A partition is analysed on its own with its M6 pins as ideal sources. The
top is analysed with each partition as a load at its pins. In the IR analysis
every 256x128 counts 4 mW and every 256x64 2 mW, 40 mW for all twelve. Logic
power comes from the activity of the testbench's workload run. The SRAM
Liberty is typical only, so every figure that rests on SRAM power or timing
is an estimate.
