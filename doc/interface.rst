Aarau-RIC interface
===================

This document gives what is seen at the ports of ``aarau_ric`` and
``ric_antenna`` and in the APB registers. The specification document gives
the arithmetic and the sample timeline behind it.

Top-level ports
---------------

==================== ===== ======== ========== ================================================
port                 dir   width    clock      meaning
==================== ===== ======== ========== ================================================
clk_root             in    1        .          1228.8 MHz root clock, north edge
pclk                 in    1        .          APB clock, 100 MHz
scan_clk             in    1        .          scan shift clock, 100 MHz
rst_n                in    1        async      datapath reset, active low
presetn              in    1        async      APB reset, active low
sync_in              in    1        clk_root   sync strobe, active high, sets divider phase
phase_d2             out   1        clk_root   high in the cycle that ends with a clk_d2 rise
phase_d4             out   1        clk_root   high in the cycle that ends with a clk_d4 rise
dfe_valid            in    1        clk_d4     four received samples valid
dfe_data             in    128      clk_d4     antenna a in bits 32a+31:32a, I upper
fh_valid             out   1        clk_d4     four cleaned samples valid
fh_data              out   128      clk_d4     same packing
agg_tvalid           in    1        clk_d2     AXI4-Stream aggressor beat valid
agg_tready           out   1        clk_d2     beat accepted
agg_tdata            in    64       clk_d2     two samples, sample 2b in bits 31:0
agg_tlast            in    1        clk_d2     last beat of a symbol (beat 2047)
apb_psel             in    1        pclk       APB select
apb_penable          in    1        pclk       APB enable
apb_pwrite           in    1        pclk       APB write
apb_paddr            in    12       pclk       byte address, bits 1:0 ignored
apb_pwdata           in    32       pclk       write data
apb_prdata           out   32       pclk       read data
apb_pready           out   1        pclk       access complete
apb_pslverr          out   1        pclk       access refused
scan_mode            in    1        static     1 selects scan_clk for every domain
scan_en              in    1        scan_clk   scan shift enable
scan_in              in    16       scan_clk   chain inputs
scan_out             out   16       scan_clk   chain outputs
==================== ===== ======== ========== ================================================

Partition ports (``ric_antenna``)
---------------------------------

Every input is registered next to its pin and every output comes from a
register, so no path runs through the partition.

==================== ===== ======== ========== ================================================
port                 dir   width    clock      meaning
==================== ===== ======== ========== ================================================
clk_root             in    1        .          root clock from the top
clk_d2               in    1        .          divided clock from the top
clk_d4               in    1        .          divided clock from the top
rst_root_n           in    1        clk_root   synchronized datapath reset
rst_d2_n             in    1        clk_d2     synchronized datapath reset
rst_d4_n             in    1        clk_d4     synchronized datapath reset
ref_valid            in    1        clk_d2     reference sample valid, every fifth cycle
ref_data             in    32       clk_d2     reference sample
ref_tag              in    8        clk_d2     tag of the received sample it belongs to
ref_live             in    1        clk_d2     sample comes from a played symbol
tap_valid            in    1        clk_d2     write tap_data into shadow tap tap_addr
tap_addr             in    5        clk_d2     tap index, below TAPS
tap_data             in    32       clk_d2     tap, Q2.14 I and Q
tap_commit           in    1        clk_d2     copy shadow to active at the next boundary
snap_strobe          in    1        clk_d2     arm a snapshot
snap_addr            in    5        clk_d2     snapshot read address
snap_data            out   32       clk_d2     snapshot read data, two cycles after address
snap_done            out   1        clk_d2     snapshot complete and held
cfg_int_delay        in    4        clk_d2     integer delay D, read once per sample
cfg_frac_delay       in    8        clk_d2     fraction mu, read once per sample
cfg_power_threshold  in    24       clk_d2     snapshot power threshold, read once per snapshot
stat_est_missing     out   1        clk_d4     pulse: a sample left without an estimate
stat_tap_switch      out   1        clk_d2     pulse: active taps switched at this boundary
rx_valid             in    1        clk_d4     received sample valid
rx_data              in    32       clk_d4     received sample
rx_tag               in    8        clk_d4     received sample tag
tx_valid             out   1        clk_d4     cleaned sample valid
tx_data              out   32       clk_d4     cleaned sample
scan_en              in    1        scan_clk   scan shift enable, also clock gate test enable
scan_in              in    3        scan_clk   chains clk_root, clk_d2, clk_d4
scan_out             out   3        scan_clk   chain outputs, tied low in RTL
==================== ===== ======== ========== ================================================

APB registers
-------------

Registers marked pclk are served at once. Registers marked clk_d2 are reached
through a request and acknowledge handshake, so their accesses have wait
states. While the datapath is in reset, an access to a clk_d2 register
completes in its first access cycle with ``apb_pslverr`` high, read data zero,
and no effect. An address not listed completes at once with ``apb_pslverr``.
Bits outside the listed fields read as zero and are ignored on write. A write
to a read-only register completes without ``apb_pslverr`` and has no effect,
and ``CMD`` reads as zero. ``LAMBDA_SHIFT`` reads back as written, and the
clamp applies only to its use.

======= ================= ====== ====== ============ ==========================================
offset  name              side   access reset        fields
======= ================= ====== ====== ============ ==========================================
0x000   ID                pclk   RO     0x52494301   constant
0x004   SCRATCH           pclk   RW     0            any value
0x008   CTRL              clk_d2 RW     0            [0] PLAY: play loaded symbols, [1] ENGINE: run rounds
0x00C   CMD               clk_d2 WO     .            [0] INIT: reinitialise every antenna's P and taps
0x010   LAMBDA_SHIFT      clk_d2 RW     7            [3:0] m, lambda = 1 - 2**-m, clamped to 3..10
0x014   DELTA_INV         clk_d2 RW     0x01000000   initial diagonal of P, Q8.24
0x018   COARSE_DELAY      clk_d2 RW     0            [15:0] slot origin in samples after sync
0x01C   CP_LEN            clk_d2 RW     288          [9:0] cyclic prefix in samples
0x020   POWER_THRESHOLD   clk_d2 RW     0x000100     [23:0] snapshot power threshold
0x024   ANT_DELAY0        clk_d2 RW     0            [11:8] D, [7:0] mu; 0x028, 0x02C, 0x030 for antennas 1 to 3
0x040   STATUS            clk_d2 RW1C   0            [3:0] EST_MISSING, [7:4] RESTORED, [11:8] SKIPPED, [15:12] REINIT, [16] AGG_FRAMING; [31] BUSY (RO): high from the start of a round or pass to its commit
0x044   ROUND_COUNT       clk_d2 RO     0            rounds completed since reset
0x048   ROUND_CYCLES      clk_d2 RO     0            [15:0] last round, [31:16] longest, clk_d2 cycles
0x050   MEM_ADDR          clk_d2 RW     0            [9:8] antenna, [7:0] word; a write starts a read
0x054   MEM_DATA_I        clk_d2 RO     0            bits 63:32 of the word read
0x058   MEM_DATA_Q        clk_d2 RO     0            bits 31:0 of the word read
0x05C   MEM_STATUS        clk_d2 RO     0            [0] DONE: the read of the last MEM_ADDR write has completed
======= ================= ====== ====== ============ ==========================================

Aggressor stream
----------------

A symbol is 4,096 samples sent as 2,048 beats. Beat b carries sample 2b in
``agg_tdata[31:0]`` and sample 2b+1 in ``agg_tdata[63:32]``, and ``agg_tlast``
is high on beat 2047 only. A beat transfers at a clk_d2 edge at which
``agg_tvalid`` and ``agg_tready`` are both high.

The buffer has two halves of one symbol each. A symbol is written into a free
half and becomes complete when beat 2047 arrives with ``agg_tlast``. Complete
symbols play in the order in which they arrived, each across one reference
slot, and a half is freed at the end of the slot that played it. With
``CTRL.PLAY`` at 0 every slot plays zeros and complete symbols stay in the
buffer. The waveform reads ``CTRL.PLAY`` at each slot start, so a slot that
has started plays to its end when PLAY is cleared. ``agg_tready`` is low while
neither half is free and no symbol is loading, while the datapath is in reset,
and for up to three clk_d2 cycles after a symbol is dropped. While a symbol
that loads beside a half in use waits for its last beat, ``agg_tready`` is
low in every other clk_d2 cycle. At every other time it is high.

A symbol whose ``agg_tlast`` comes on a beat other than 2047, or that has no
``agg_tlast`` on beat 2047, is dropped. Its half is freed, ``AGG_FRAMING`` is
set, and the receiver starts the next symbol with the beat after the next
``agg_tlast`` (for an early ``agg_tlast``, that beat itself). After a datapath
reset the receiver discards beats through the first ``agg_tlast`` in the same
way, without setting ``AGG_FRAMING``.

Requests that meet
------------------

Where two requests can meet on one register, memory or bus, the outcome is
given below. Where the order is free, the row says so, and a testbench must
accept either order.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - APB write to ``ANT_DELAYa`` while the partition's Farrow uses it
     - The partition reads ``cfg_int_delay`` and ``cfg_frac_delay`` once per
       sample, at the sample boundary. The new value applies from the first
       boundary after it reaches the partition's input register, and the
       sample in progress keeps the old one. Which sample that is depends on
       the handshake's wait states, so the order against the sample stream is
       free.
   * - APB write to ``POWER_THRESHOLD`` while a snapshot is pending
     - The snapshot reads the threshold once, when it compares the power.
       The four partitions compare on the same clk_d2 edge, so a write that
       meets the compare applies to all four antennas of the round or to
       none.
   * - APB write to ``LAMBDA_SHIFT`` or ``DELTA_INV`` during a round or a
       restore pass
     - The engine reads its configuration once per round, when it loads
       ``snap_strobe``, and ``DELTA_INV`` once per restore pass, at its
       start. A write applies from the next round or pass.
   * - APB write to ``COARSE_DELAY`` or ``CP_LEN`` while ``CTRL.PLAY`` is 1
     - The waveform compares both registers with the values its grid runs
       on once per sample. When a change is seen at the clk_d2 edge at which
       sample n - 1 goes out, the slot in progress ends at sample n and its
       half is freed. Samples n to n + 7 play zeros with ``ref_live`` 0 and
       start no slot, and the new grid holds from sample n + 8, so a slot of
       the new grid that starts before n + 8 is not played. No slot starts
       and no sample plays from a mix of old and new values. Software changes
       them only while ``CTRL.PLAY`` is 0.
   * - ``CTRL.ENGINE`` cleared during a round or a restore pass
     - The round or pass completes with its commit, and no further round
       starts.
   * - AXI4-Stream symbol arriving while the other symbol plays across a slot
       boundary
     - The new symbol loads into the free half. When one half plays and the
       other holds a complete symbol, ``agg_tready`` stays low until the end
       of the slot that frees a half. A symbol that has begun to load is
       taken to its last beat.
   * - Snapshot strobe while the engine still reads the last snapshot
     - Cannot occur, because the engine never strobes before it has read all
       four snapshots of the round. In the partition, a strobe while a
       snapshot is held discards it and arms a new one.
   * - Snapshot not done when the engine begins to read
     - The engine counts that antenna's snapshot as invalid and skips its
       update, whatever the read data.
   * - Tap write while the FIR reads
     - Writes go to the shadow bank. The FIR reads only the active bank, which
       changes only at a sample boundary after ``tap_commit``. The engine's
       last write of a round loads three edges before that boundary, so no
       write meets the copy.
   * - Snapshot and tap switch at one boundary
     - The snapshot copies the reference vector at the boundary at which the
       new taps take effect, so its error is computed with the new taps.
   * - APB access while ``rst_n`` is asserted
     - An access to a clk_d2 register completes in its first access cycle
       with ``apb_pslverr`` high, read data zero and no request. pclk
       registers are served as usual.
   * - ``rst_n`` asserted while a clk_d2 access waits for its acknowledge
     - The access ends either normally or with ``apb_pslverr``, never both,
       and it is never repeated. A read that ends normally returns the value
       read before the reset. Either way the register holds its reset value
       once the reset ends.
   * - APB access in the first cycles after ``rst_n`` rises
     - The pclk side sees the release up to three pclk cycles after the pin,
       through ``rst_p_n``. An access before then is refused with
       ``apb_pslverr``, and one after it is served.
   * - APB access while ``presetn`` is asserted
     - The pclk side's reset follows the pin at once. An access whose
       ``apb_pready`` is already high can still end at the first pclk edge
       after ``presetn`` falls. From the next edge ``apb_pready`` is low and
       no access completes. A clk_d2 write cut off by ``presetn`` may still reach its
       register. The datapath runs on.
   * - ``MEM_ADDR`` write during a round or a restore pass
     - The APB write completes at once and clears ``MEM_STATUS.DONE``. The
       engine serves the read as soon as the round or pass in progress has
       finished with the SRAMs, so it waits at most for that round or pass,
       and then sets ``DONE``. Until then ``MEM_DATA_I`` and ``MEM_DATA_Q``
       keep the previous word.
   * - ``MEM_ADDR`` write while an earlier read is pending
     - The later address replaces the earlier one, and only it is read.
   * - ``CMD.INIT`` during a round
     - Takes effect after the round. The round completes with its commit,
       then the engine runs a restore pass that initialises every antenna,
       and rounds resume at the first round tick after the pass's commit.
   * - ``CMD.INIT`` during a restore pass
     - The pass completes, and an initialising pass follows it.
   * - ``STATUS`` write of one to a bit in the cycle that hardware sets it
     - The bit stays set.
