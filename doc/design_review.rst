Aarau-RIC design review
=======================

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every fault
that could be shown with a failing case is listed below with its fix, which
the specification now carries, and the test or run that covers it. R1 to R8
come from the first review. R9 to R13 come from a second reading of the plan,
in which nothing was run. R14 and R15 come from reading the clock structure
again against the flat clock report of the first routed top (run
aarau_ric_eco1), which changed the plan and the RTL after freeze. A state is open until its test or run has passed
on the current design.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 26 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - With port registers at both levels, the shadow bank holds the last tap
       write two cycles after it leaves the engine, and the switch then waits
       up to four more cycles for a sample boundary. A last write at sample
       phase 0, 3 or 4 switches after 5 to 7 clk_d2 cycles, against a limit
       of four. Round lengths are not multiples of five, so the phase moves
       with N.
     - serious
     - The engine holds its last tap-write burst by up to four cycles, so
       the last write, carrying ``tap_commit``, loads three edges before a
       sample boundary. The switch follows exactly three cycles later in all
       four partitions (specification, Latencies). The round length includes
       the hold.
     - RTL assertions on the write-to-switch distance and on all four
       partitions switching on one sample, exercised by the workload run.
       ``FIGURE update_cycles`` includes the hold.
     - closed: the RTL assertions on the commit edge, the switch edge and the four partitions switching together hold through the workload run
   * - R2
     - The die first drawn, 222 × 210 µm, leaves about 9,400 µm² of free
       area for 4,300 µm² of top cells (24%). With 12 µm channels and a logic
       strip the top cannot get above about 33%, against 52%.
     - serious
     - The core is derived from the target: partitions, SRAMs, keep-out and
       top cell area / 0.52. There is no logic strip. Top cells live in the
       channels and the pocket under the keep-out, which takes two 256x64
       (specification, Floorplan).
     - Floorplan check in CI, which measures top and partition utilization.
       Die area goal set at RTL freeze.
     - open: the partition meets 58% in CI's floorplan check, and the top placed on its derived core (291.87 × 277.02 µm with a 12 µm central channel) measures 51.9% (run aarau_ric_r2); that core is recorded as the die area goal at RTL freeze, and the top is not routed yet
   * - R3
     - The ``dfe_``, ``fh_`` and ``agg_`` ports run on clocks that exist only
       inside the block. A neighbour's divider one clk_root cycle off leaves
       the DFE data 0.58 ns short of setup.
     - serious
     - The strobe-to-clk_d4 latency is fixed (``SYNC_TO_D4``), and
       ``phase_d2`` and ``phase_d4`` show the dividers' phase at the boundary
       (specification, Clocks).
     - Bench run with ``sync_in`` in mid-traffic at each clk_root phase:
       phase outputs, stretched (never shortened) divided cycles, no lost or
       corrupted sample after the re-phase.
     - closed: sync run passes
   * - R4
     - An APB access while only ``rst_n`` is asserted. If the clk_d2 half of
       the crossing is held by ``rst_n``, the acknowledge never comes and the
       bus hangs. If it is held by ``presetn``, it writes into logic in reset.
       A reset between the acknowledge and its synchronization repeats the
       write.
     - serious
     - ``rst_n`` is also synchronized onto pclk. During a datapath reset,
       clk_d2-side accesses complete at once with ``apb_pslverr`` and raise no
       request, and an outstanding one ends the same way. The minimum
       ``rst_n`` length covers the acknowledge synchronizer (specification,
       Resets).
     - Reset run: APB reads and writes during ``rst_n`` alone, ``rst_n``
       asserted in each cycle of the handshake, and an access in the first
       cycle after each reset ends.
     - closed: resets run passes
   * - R5
     - A reset in the middle of a rank-one update (136 words over 272 cycles
       at N = 16) leaves P indefinite. With N = 2 the determinant becomes
       -0.31, alpha goes negative and the Newton reciprocal diverges.
     - serious
     - A completion word per antenna, cleared before the update and written
       after the last P and tap word. An antenna without it restarts from
       P = DELTA_INV * I and w = 0, and ``RESTORED`` says so (specification,
       RLS engine).
     - Bench run asserting ``rst_n`` in the middle of an update, then
       checking the status bit, the restart and convergence. The reference
       model covers the same case.
     - closed: restore run passes; a reset in mid-round may leave either antenna of a lane without its mark, and the run accepts exactly the three outcomes that allows
   * - R6
     - With x = 0, P grows by 1/lambda each round (2**42 in 1 ms at
       lambda = 0.95) and is kept across the TDD period. An uncancelled
       sample gives a wrong error.
     - serious
     - A snapshot is valid only if the reference played, the estimate was
       present and the power exceeds ``POWER_THRESHOLD``. Invalid snapshots
       skip the antenna. P saturates, and lambda is limited to
       ``LAMBDA_SHIFT`` 3 to 10.
     - Bench run with the reference stopped and late for many rounds: taps
       and a read-back of P unchanged, status bits set, cancellation resumes
       afterwards.
     - closed: stall run passes
   * - R7
     - A gated register whose enable is low during a synchronous reset gets
       no edge, so it keeps stale or unknown taps.
     - minor
     - ``ric_clock_gate`` opens while its domain's reset is asserted, and the
       minimum reset length counts the gate's latch.
     - Four-state reset simulation (Icarus): no control output unknown
       after reset.
     - closed: the four-state reset simulation passes
   * - R8
     - Dividers held by the synchronous ``rst_n`` stop the divided clocks, so
       the clk_d2 and clk_d4 logic never resets. Dividers with no reset at all
       stay unknown in four-state simulation.
     - minor
     - The dividers are never held by ``rst_n`` and keep counting through
       it. Their phase comes from the sync strobe alone (R9), and one strobe
       is required after power-up.
     - Four-state reset simulation with the strobe, and the reset runs at
       the minimum length.
     - closed: the four-state reset simulation and the resets run pass
   * - R9
     - A datapath reset that reloads the dividers throws away the phase set
       by the last sync strobe. The block's divided clocks then disagree with
       every neighbour phased by the same strobe, while ``phase_d2`` and
       ``phase_d4`` move with them.
     - serious
     - Only ``sync_in`` sets the divider phase. ``rst_n`` leaves the
       dividers alone (specification, Clocks and Resets).
     - Reset run with ``rst_n`` alone at each clk_root phase after a strobe:
       ``phase_d2`` and ``phase_d4`` keep their cadence, and no divided cycle
       is stretched or shortened.
     - closed: sync run passes, with rst_n alone at each clk_root phase
   * - R10
     - On a band-limited reference, P grows along the directions that x
       never excites. Once its entries saturate one by one, P is no longer
       positive definite, s goes negative and the update diverges.
     - serious
     - When any diagonal entry of P reaches 2**30 the 1/lambda growth is
       skipped for that update. If s < 0 all the same, the antenna is
       reinitialised and ``REINIT`` is set (specification, RLS engine).
     - Bench run with a narrow-band reference for many rounds, reading back
       P: diagonal bounded, no ``REINIT``, cancellation held. A run that
       preloads an indefinite P into the SRAM model checks the s < 0 path.
       The reference model covers both.
     - closed: narrowband run passes, and the same run starts rounds from an indefinite P to reach REINIT
   * - R11
     - Nothing ties an aggressor symbol to a received sample. The estimate
       for a sample then depends on when the symbol arrived over AXI and on
       whether an earlier estimate was missing, so the alignment of a given
       delay setting is not repeatable.
     - serious
     - Received samples carry a tag from a counter whose origin is the sync
       event. Slots lie at ``COARSE_DELAY + k*L`` on the reference count, and
       ``ric_cancel`` pairs estimate and sample by tag (specification, Sample
       timeline).
     - Workload run with symbols delivered early, late and unevenly, and
       delays set per antenna: cleaned samples match the reference model
       sample by sample.
     - closed: late run passes with symbols 40 clk_d2 cycles late and uneven
   * - R12
     - A datapath reset in the middle of an aggressor symbol. The source
       goes on with the rest of the symbol, which is taken as the start of a
       new one, so every later symbol is played misframed.
     - serious
     - After a datapath reset the receiver discards beats through the first
       ``agg_tlast``. A symbol whose ``agg_tlast`` is not on beat 2047 is
       dropped with ``AGG_FRAMING`` (interface, Aggressor stream).
     - Reset run with ``rst_n`` in mid-symbol, and stream runs with
       ``agg_tlast`` early, late and missing: ``AGG_FRAMING``, no misframed
       symbol played, the next whole symbol played.
     - closed: axi and restore runs pass
   * - R13
     - After a reset the taps kept in SRAM never reach the partitions, so
       the FIRs cancel with cleared taps while the engine updates from the
       stored ones, and every a-priori error it uses is wrong.
     - serious
     - A restore pass after every datapath reset writes the stored taps (or
       zero taps for an antenna without the completion word) and ends with a
       commit. Snapshots are taken only after that commit (specification,
       RLS engine).
     - Reset run after several rounds: after the restore commit the
       partitions' taps equal the SRAM taps read back over ``MEM_ADDR``, and
       an assertion checks that no snapshot strobe precedes the commit.
     - closed: restore run passes; the engine asserts that no strobe precedes the restore commit
   * - R14
     - ``ric_clkgen``'s clk_root registers stayed on the root with the
       dividers, about 530 ps ahead of the balanced trees, so at every flop
       that takes ``sync_mark`` or ``rst_root_n`` the divided clocks arrived
       549.8 ps (clk_d2) and 833.0 ps (clk_d4) after clk_root at SS, against
       80 ps (run aarau_ric_eco1, flat).
     - serious
     - Only the two divider flops are clocked ahead of the tree. They copy a
       counter on the balanced tree, so every other register of
       ``ric_clkgen`` is balanced with the partitions, and the dividers sit
       at the trunk's end by the quad's centre (specification, Clock tree).
       The change is cycle for cycle the same, so the model and the latencies
       stand.
     - Bench, coverage and mutants on the new RTL; the flat clock report
       (insertion, skew, crossing offsets) on the routed top at SS and FF.
     - open: on run aarau_ric_r14 (flat, SS and FF) insertion (594.5,
       624.5 and 599.0 ps at SS) and the crossing offsets (worst 59.3 ps)
       pass, and skew over both levels passes on clk_root, clk_d2 and
       clk_d4 (79.3 ps at worst) but misses on pclk (180.3 ps at SS,
       220.6 ps at FF)
   * - R15
     - The divider flops load the same next state as the counter on the same
       clock, so synthesis merges each pair, and the merged flop would put
       the counter back ahead of the tree.
     - serious
     - Both blocks carry a keep attribute, and the tree step stops unless it
       finds exactly two divider flops (FLW-0998).
     - Synthesis of run aarau_ric_r7 keeps ``count_d2``, ``count_d4``,
       ``divider_d2`` and ``divider_d4``.
     - closed: run aarau_ric_r7 synthesis has all four flops
