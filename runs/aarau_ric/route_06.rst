RTL forms for the proof, and the ECO rounds
===========================================

Run aarau_ric_r9 synthesizes the top again from RTL commit ``1043487`` and
places and routes it with the flow of r8 (``route_05.rst``). The partition
is the one of run ric_antenna_eco_07, as before.

Cause
-----

The sign-off's rtl check left 211 registers of the engine unproved on r7
and r8. A trial of its RTL reading showed three effects:

* the reciprocal's seed table became a ROM that took ``mant[22:18]`` into
  its read port and added a register of its own;
* ``lead`` was extracted as a state machine and re-encoded;
* ``divide_length[12:10]`` were folded as constants.

Fix
---

The RTL changes to forms that the synthesis and the sign-off's reading map
alike, cycle for cycle the same as before:

* the seed table's last entry is assigned ahead of the case, with no
  default;
* ``lead`` carries ``fsm_encoding = "none"``;
* the waveform divider keeps the cyclic prefix length in a 10-bit register
  (``divide_cp_len``) and adds the symbol length in the subtraction.

The waveform change was shown equal by a formal equivalence run, the
reciprocal by a two-million-cycle random simulation against the old form.
Bench, coverage and mutants pass on the new RTL (``make bench-aarau_ric``:
13 of 13, 3 of 3, 2 of 2), and so does the four-state reset simulation
(348,382 checks, none unknown).

scan_mode gets a buffer tree in ``scan_stitch.tcl``, since case analysis
keeps repair off its net and r8 had 1.54 ns of slew at the pclk muxes. At
global placement its five loads lay in one 12 µm bin, so the tree came out
as one leaf and one root buffer; the clock muxes move to the quad after
that. The ECO design round therefore lifts the case analysis on scan_mode
and scan_en for its ``repair_design``.

rtl check on the placed database
--------------------------------

``signoff run signoff/aarau_ric.toml --only rtl`` on r9's placed database
(a variant that links ``3_place.odb``):

================== ============= =============
points             r8 (signoff4) r9 placed
================== ============= =============
unmatched          125           0
only in one side   11            0
differs            86            74
undecided          84            83
================== ============= =============

The seed table, ``lead`` and the divider now match. The 74 that differ are
antenna 1's SRAM request registers (``sram_addr[8:15]``, ``sram_ce[1]``,
``sram_we[1]``, ``sram_wdata[64:127]``). Synthesis merges the lane's
``finished`` flop with ``mark_pending[1]``, which has the same next state
and reset, and antenna 1's request logic then reads ``finished`` where the
RTL reads ``mark_pending[1]``. An induction proof on the lane shows the two
equal in every state after reset, so the netlist is right, but a one-step
comparison by register name cannot show it. Replacing the ``finished`` flop
by ``assign finished = mark_pending[1]`` removes the merge (checked with
yosys on the lane, 4,669 equivalence points proved). That change needs
another synthesis and has not landed.

The 83 undecided registers sit behind the lanes' multipliers (``s_product``,
``scaled``, ``u_product.m_i``, ``u_update.m_q`` and ``m_sum``) and in
``round_cycles``. Synthesis merges sign-copy bits of the multiplier
operands (``s_operand_x[16]`` into bit 15, ``b_i_r[16]`` and
``cross_q[17]`` likewise), which the one-step proof cannot follow. Not
changed in this run.

Tree and route
--------------

Placement parasitics and the partition's clock-tree views, so estimates.

================================== ================= =================
figure                             r8                r9
================================== ================= =================
setup WNS / TNS at SS, after tree  -58.9 / -160.0    -60.5 / -145.3
hold buffers, fast and shift pass  2,805 and 160     2,396 and 605
CUGR overflow at global route      12,229            15,893
router passes                      30,461 to 1       31,804, 4,620,
                                                     3,442, 127, 5, 3,
                                                     3, 1
================================== ================= =================

The last router marker is r7's and r8's M4 spacing at u_matrix1's SRAM pin
(231.78, 235.25 µm). The global route overflowed more than r8's on a new
synthesis of the same size, and detailed routing was started from it all
the same, as in r6 to r8, so that the ECO round could be judged in this
session.

ECO design round
----------------

``make aarau_ric-eco AR_ECO_ROUNDS="design hold"`` was stopped once the
design round had ended, and the final steps ran on that round's database
(``AR_ECO_ROUNDS= AR_ECO_FROM=eco_design``), so that the sign-off run fits
this session. The hold and shift rounds have not run on r9.

The round's detailed route stopped twice with DRT-1231 on pins of nets it
had not touched (``u_regs.int_delay[12]`` SI, ``u_engine.mem_data[13]``
SE); the third try routed their nets again as well. Figures at SS from the
round's own extraction:

=========================== ============= =============
figure                      before        after
=========================== ============= =============
setup WNS                   -810.6 ps     -714.0 ps
setup TNS                   -26,783.7 ps  -17,415.1 ps
hold WNS at SS              -24.3 ps      -22.4 ps
slew violations found       575           .
router violations           1             16
=========================== ============= =============

repair_design resized 100 cells and added 258 buffers on 572 nets;
repair_timing resized 486 cells, cloned 26 and swapped pins on 185. Its
own estimate ended at -132.6 ps, but the rerouted nets came back long
again. The worst slews after the round (1.34 ns) sit on ``net13623``, whose
48 loads lie within 58 by 4 µm at the band's northern edge
(x = 139 to 197 µm, y = 273 to 277 µm) and whose extracted resistance adds
up to 15.5 kΩ, so the router took it far around that strip. The slew and
setup misses of the routed top are the global route's overflow showing
through; repair after routing does not remove them.

Sign-off
--------

``signoff run signoff/aarau_ric.toml --out build/signoff/aarau_ric -j 12``
(aarau_ric_signoff5, 29 minutes). SRAM paths rest on typical-only views, so
their timing is an estimate.

============= ======= =========================== ==========================
check         verdict r9                          r8 (aarau_ric_signoff4)
============= ======= =========================== ==========================
drc, ir, grid pass    DRC 0, IR 1.02% / 1.79%     the same, IR 1.16% / 1.73%
lvs           fail    2 M2 shorts (ECO route)     clean
routing       open    16 violations               1
setup, SS     open    -714.0 ps, 64 endpoints     -315.8 ps, 48
hold, FF      open    -72.4 ps, 370 endpoints     -38.1 ps, 274
hold shift    open    -31.4 ps at SS, output      -67.2 ps at SS, output
                      -86.1 ps at FF              -44.4 ps at FF
slew, SS      open    1,098 pins, worst 1.34 ns   1,316 pins, worst 1.54 ns
clocks        open    port skew clk_root 48.6 ps  44.1 ps; clock slew
                      (40.7); clock slew          175.7 ps, 15 pins
                      155.7 ps, 10 pins
rtl           open    157 registers               211 registers
levels        fail    partition run predates      pass
                      the top's RTL change
power         pass    129.0 mW (estimate)         128.6 mW
============= ======= =========================== ==========================

Bench, coverage, mutants, gatesim, equivalence, crossings, macros and the
size check pass. The worst setup path is r8's kind, engine lane 0's
multiplier (``u_product.cross_q[3]`` to ``m_q[46]``), now behind the slews
of the detoured nets. No pin of scan_mode's net is over the slew limit any
more.

The levels check compares the partition's sign-off run with the files it
read, and counts every RTL file, so the partition's run was repeated on the
unchanged partition as ric_antenna_signoff5.

Own checks
----------

``make own-checks`` and ``make scan-sim-aarau_ric`` on this run:

=========================== ======== ============ ============
figure                      limit    r8           r9
=========================== ======== ============ ============
utilization                 52% ± 3  53.6%        53.7%
SLVT share, top             28%      12.6%        13.7%
clk_root insertion, SS      595 ps   571.3        587.8
clk_d2 insertion, SS        714 ps   709.0        714.8
clk_d4 insertion, SS        714 ps   617.8        611.3
clk_d2 skew, both levels    100 ps   140.1        168.6
pclk skew, both levels      100 ps   245.8        161.5
worst crossing offset       80 ps    72.2         64.5
flat setup, func, SS        0        -315.8       -714.0
flat hold, func, FF         0        -38.1        -72.4
flat hold, shift, SS / FF   0        -102.6 / -75.9 -64.1 / -80.6
scan shift                  16       16 chains    16 chains,
                                                  30,409 flops
=========================== ======== ============ ============

clk_d2's top registers arrive at 584.7 to 714.8 ps against the partitions'
546.2 to 571.9 ps, the same kind of spread as r8's band tap (not read per
tap on r9). The
partitions' own hold is 21.9 to 35.3 ps worse flat than alone in func and
50.3 to 86.6 ps in shift.

``routed.png`` (``make aarau_ric-routed-picture``, the route before the ECO
round) and ``units.png`` (``make aarau_ric-unit-picture``, the final
database, units coloured and the clock trunks drawn) are redrawn from r9.

Not run
-------

The ECO hold and shift rounds, so the hold misses stand as routed and
resized by the design round. No clock ECO for the band tap's detoured
level-6 nets or pclk's bypassed delay buffers. The RTL form without the
lane's ``finished`` flop (74 rtl points) needs another synthesis.
