Defects at the block's ports after release 1.0: directed tests
================================================================

Eight defects were found at the ports of ``aarau_ric`` with legal input
after release 1.0: two in the symbol buffer, one in the waveform's slot
grid, the reset synchronizers at power-up, an APB read that meets
``rst_n``, rounds across a sync strobe, assertions that fire on legal
input, and the top's central channel. Each RTL defect got a directed test
at the top's ports (``make defects``, ``tests/defects``), written from the
interface and the specification. The tests ran on the RTL of ``e5e3f2c``
(before the mends) and on the RTL of ``5f34d58`` (after them), with
Verilator and ``--assert``.

Before the mends
----------------

Every test failed, each for its defect. The first line of each failure::

  FAIL slot_order: slot 2, Q: count 9423 (slot position 0) plays symbol 3 sample 0 (live 1), expected symbol 2 sample 0 (live 1)
  FAIL early_tlast (53 assertion failures): ric_agg_rx.sv:173: Assertion failed in aggressor_tb.dut.u_agg_rx.claim_into_free
  FAIL early_tlast_2046 (52 assertion failures): ric_agg_rx.sv:173: Assertion failed in aggressor_tb.dut.u_agg_rx.claim_into_free
  FAIL grid_move: offset 23, slot at T = 6922: count 6922 plays symbol 1 sample 3796 (live 1), expected zero with ref_live 0
  FAIL grid_move_delay: offset 14, slot at T = 5519: count 5519 plays symbol 1 sample 3396 (live 1), expected zero with ref_live 0
  FAIL grid_shrink: count 5307 plays symbol 1 sample 511 (live 1); new grid's sample 711, old grid's 311
  FAIL power_up: 9 of 64 seeds fail: 1 14 18 21 24 25 27 38 61
  FAIL read_reset: 143 of 600 ROUND_COUNT reads ended with OKAY and a word other than 00000001, rst_n falling 20.10 to 34.70 ns after the setup edge
  FAIL sync_round_12 (48 assertion failures): round_in_time x16, round_length x32; the round across a strobe at sample 0 took 970 clk_d2 cycles, limit 676
  FAIL sync_round_20 (56 assertion failures): round_in_time x24, round_length x32; the round across a strobe at sample 18 took 1908 clk_d2 cycles, limit 1880
  FAIL presetn_write (66 assertion failures): single_end (ric_apb_regs.sv:350) x66
  FAIL shift_mode (17996 assertion failures): a_operands_stable (ric_fir.sv:475) x17996

A failing ``power_up`` seed reads, for instance, ``RESTORED 0111 after
power-up``: that antenna kept a completion mark over the SRAM's unknown
words and took them as its taps.

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - defect
     - cause and mend
   * - symbol order
     - ``ric_agg_buffer`` set ``oldest`` only when a symbol completed into a
       buffer with no complete half. Every completion now records the other
       half as the older one.
   * - early ``agg_tlast``
     - The beat after an early ``agg_tlast`` claimed the playing half,
       because the dropped half still counted as loading. It counts as free
       in the cycle of ``drop_valid``.
   * - slot grid
     - ``ric_waveform`` applied COARSE_DELAY and CP_LEN at once but
       re-derived the position up to 16 samples later. The grid and the
       played index now run on the values of the division in flight; a
       change ends the slot in progress, samples n to n + 7 play zeros and
       the new grid holds from n + 8.
   * - power-up marks
     - The reset synchronizers had no reset, so their outputs could read high
       for the first edges while ``rst_n`` was low. ``ric_reset_sync`` ANDs
       the pin with the second stage.
   * - APB read and ``rst_n``
     - The clk_d2 reset cleared the acknowledge while the request was still
       high, and the read data reloaded from registers in reset. An access
       counts only out of reset.
   * - round across a strobe
     - A round under way at the sync event waited for a tick of the
       restarted grid. It now commits at E+3 of the first sample after both
       the event and its last write, and an event on a sample edge keeps that
       edge: at most ``5*ROUND_SAMPLES + 6`` cycles (676 at N = 12).
   * - assertions
     - ``single_end`` fired while the pclk side still saw ``presetn`` high,
       which ends with the synchronizer that asserts with its pin. The
       assertions of clock ratios and sample cadence are off in scan shift
       (``scan_mode`` at the top, ``scan_en`` in the partition).
   * - central channel
     - ``core.tcl`` rounded the quad's width up to a site (12.042 µm). It
       rounds down (11.988 µm), and ``floorplan.tcl`` steps a pair back
       when the track snap widens a channel (11.952 µm placed).

After the mends
---------------

On ``5f34d58`` all twelve tests pass (``make defects``, 4 min 43 s). The
sign-off's bench, coverage and mutants pass at both levels. With the
bench's ``resets`` run reading COARSE_DELAY across fourteen ``rst_n`` falls
around the edge that takes the read data (``6054ef6``), the top's mutation
check catches 30 of 30 over all modules and 19 of 20 in control logic, and
its one survivor is 96: the read data's load condition inverted
(``rtl/ric_apb_regs.sv``, ``case (held_word)``). Since the pclk side's
reset now falls with the pin, a read that ``rst_n`` reaches before pclk
takes the data ends with ``apb_pslverr``, and the mutant's reload in reset
changes only read data that nobody takes. What it changes at the ports is
``apb_prdata`` on a write's completion, which the interface leaves open, and
the cycle in which a read of a register that changes by itself samples it.
The new check failed on a copy of the RTL with the mutant and with
synchronizers that release and assert only through their chains (``COARSE_DELAY
read with rst_n falling 31.9 ns after setup returned 00000000 with OKAY``).

Not run here: the layout of the mended RTL, which the whole ``make signoff``
of this commit builds (run aarau_ric_r16).
