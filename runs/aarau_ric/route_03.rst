Top rebuilt and routed on the partition's clock-tree views
==========================================================

Run aarau_ric_r6 takes the top from synthesis of RTL 0950ce1 through
routing on a new build folder, with the floorplan of run aarau_ric_r3 less
the foot's lowest row (``route_02.rst``). The partition was rebuilt from
its synthesis in the same folder first, with the committed flow on 6
threads, and reproduced run ric_antenna_eco_07: its whole sign-off run
(ric_antenna_signoff4) passed with the same figures, setup +24.1 ps at SS
and hold +4.5 ps at FF, and the record check found every figure of
``runs/signoff.csv`` again.

Flow changes
------------

* The top no longer waits for the partition's route. It is synthesized,
  placed and given its trees on views written from the partition's
  clock-tree database (``make ric_antenna-views-cts``: propagated clocks,
  placement parasitics), and takes the final views from global routing on.
  Before global routing ``abstract.tcl`` reads the final LEF, stops on any
  pin that differs from the master in the database, and adds the final
  obstructions to the master. The routed partition's obstructions reach
  y = 68.909 µm, the placed one's 68.873 µm; the pins were equal. The
  script was seen to fail on a LEF with one pin moved by 0.1 µm (FLW-0969)
  and on an OBS line it does not read (FLW-0963), and a second run on its
  own output adds nothing.
* The early views give the partition 257.9 ps of clk_root insertion at SS,
  the final views 241.2 ps (rise), so the top's tap balance aims about
  17 ps late for the partitions' registers. The ECO rounds repair hold on
  the final views.
* The scan enable's tree has a fourth level of 150 µm bins: 477 leaf, 27
  branch, 4 trunk buffers and the root. Before, the root drove every branch
  buffer across the die (1.42 ns of slew at SS in r3).
* ``hold_shift.tcl`` repairs hold in shift mode after ``hold_fast.tcl``, at
  FF alone, with the shift SDC and scan_en held high. Its first version in
  this run also repaired the functional ports, and put 24 hold buffers on
  phase_d4 (and more on phase_d2), which then missed functional setup at SS
  by 132.9 ps; the functional ports are now out of that repair
  (``shift_ports.tcl``). r6's tree database was made by the first version.
* The detailed router stops after pass 7 (below), and ``make aarau_ric-eco``
  runs ECO rounds on the routed database: slew, capacitance and setup at SS,
  then hold at FF in func and in shift, each with one corner loaded, every
  other cell locked and the touched nets routed again.

Placement and trees
-------------------

Floorplan check on the placed design: 51.8% (13,516.2 µm² of cells over
26,087.4 µm²), core 291.870 x 277.020 µm, aspect 1.054, pins, macro
orientations and keep-out as planned. Setup at SS after placement met on
every clock (clk_d2 +69.9 ps, worst), placement parasitics, early views.

The tree step's repair put in 3,007 hold buffers, hold_fast.tcl 13 and
hold_shift.tcl 1,320 (shift hold from -193.9 to +6.5 ps at FF). After the
tree (``make aarau_ric-clock-report AR_CLOCK_STAGE=4_cts`` on the early
views, placement parasitics, estimates):

================================ ======== ============== ==============
figure                           limit    r3 SS          r6 SS
================================ ======== ============== ==============
clk_root insertion               595 ps   632.1 ps       641.1 ps
clk_d2 insertion                 714 ps   720.2 ps       711.0 ps
clk_d4 insertion                 714 ps   676.2 ps       732.4 ps
clk_d2 skew, both levels         100 ps   108.4 ps       101.7 ps
clk_d4 skew, both levels         100 ps   78.8 ps        110.9 ps
worst setup slack, SS            0        -6.0 ps        -132.9 ps
worst hold slack, FF             0        +10.0 ps       +10.0 ps
================================ ======== ============== ==============

r6's worst setup paths are phase_d4 (-132.9 ps) and phase_d2 (-121.0 ps),
the hold buffers of the first shift repair above, and scan_out[4] from
u_ant0 (-56.0 ps), where the early view gives the partition's scan output
491 ps after its clock pin.

Route
-----

Global routing (CUGR, with pin access) left 13,043 of wire overflow (r3:
12,232). The detailed router's passes ended at::

   pass        0       1       2     3     4    5    6    7    8
   violations  42,163  5,158   3,818 364   106  75   75   65   65

Pass 0 took about 20 minutes on 10 threads (r3: 39 on 8), pass 1 about 20
(r3: 57). The last 65 are 67 shorts, 6 metal spacings and 2 cut spacings in
the pass-5 report, nearly all on M6:

* at the east edges of u_ant0 and u_ant2 (x = 139.86 µm), where top nets
  run up to 1.1 µm into the partition's M6 obstruction and over the top's
  VDD strap beside it,
* at the west and east die edges at y = 69.95 to 71.24 µm, just above the
  southern partitions, where dfe_data and fh_data pins on M6 touch the
  VDD and VSS straps and the partitions' corner.

Stubborn-tile passes 7 and 8 (2 to 8 minutes each) left them as they were,
and the stock limit is 64 passes, so that first route was stopped in pass
9 and run again from the same global route with the router stopping after
pass 7 (``DETAILED_ROUTE_END_ITERATION = 7``). The pins next to the straps
need the pin placer kept off the straps, and the edge shorts need the
router kept out of the partitions' M6, both in a new placement; neither is
in r6.

The route to GDS then took the final report (every shape of VDD and VSS
connected now that the foot's edge row is gone) and the GDS merge. The
first GDS drew the partition as an empty cell (``GDS_ALLOW_EMPTY``), which
the sign-off's LVS read as ``ric_antenna is not drawn as in its library``;
the flow now merges the partition's own GDS (``ADDITIONAL_GDS``), the merge
was run again on r6, and only the SRAMs stay empty.

Routed picture, M6 and M7 over the cells:

.. image:: routed.png

Whole sign-off run
------------------

``signoff run signoff/aarau_ric.toml -D variant=base`` on r6's final
database and merged GDS (out folder aarau_ric_signoff1), both modes, SS, TT
and FF. SRAM paths rest on typical-only views, so their timing is an
estimate.

============= ======= ====================================================
check         verdict figure
============= ======= ====================================================
lock, design, pass
bench,
coverage,
gatesim,
equiv,
placement,
grid, corners,
constrained,
exceptions
size          open    93,672 cells without buffers and ties, 51,000 at most
structure     fail    apb_paddr[1:0] and apb_penable unread; listed, and
                      an --only run (aarau_ric_logic) then passed
crossings     fail    3,070 crossings of the APB registers unlisted; listed
                      (request and acknowledge synchronisers, held data
                      both ways qualified), and the --only run passed
parasitics    fail    40 of 105,957 loaded nets without full parasitics
electrical    fail    slew 1,309 pins at SS, worst 1.275 ns (net11600, 81 fF
                      behind a BUFx3 of the placement's repair); capacitance
                      9 pins, worst 101.1 fF of 92.16
slack         fail    setup func SS -340.8 ps (108 of 24,678 endpoints,
                      engine lane product a_q_r to m_q); output setup
                      phase_d4 -137.6 ps; hold func SS / TT / FF -131.0 /
                      -184.5 / -218.8 ps (432 endpoints at FF, the partitions'
                      snap_data into the engine); hold shift FF -218.8 ps;
                      output hold shift scan_out[0] -84.0 ps at FF
lvs           fail    one short joining VDD, VSS, dfe_data[120] and
                      dfe_data[96] (the west pins on the M6 straps)
macros        fail    lef/ric_antenna: the database keeps the early
                      abstract's 12 obstructions beside the final 12
clocks        fail    port skew clk_d2 267.3 ps at SS (engine bank register
                      at a port, 2 of 69); clock slew 104.4 ps at TT
                      (u_clkgen.u_sync_rst_p, 31 pins over 60 ps)
sdc           fail    func budgets of the partitions' scan ports sit about
                      0.25 to 0.30 ns off the mean clock arrival
power, ir     error   the SPEF's scan_out\[2\]_buffer was not found in the
                      netlist (names with a bus bit in the middle)
============= ======= ====================================================
drc           fail    4 of M6.AUX.3 (M6 may not bend) at the west and east
                      pins on the straps, on 168 of the die's 840 windows
rtl           fail    255 of 11,232 registers not proved (86 differ, 169
                      unmatched, 82 undecided), all in the engine lanes; 54
                      registers of the final netlist have no name
record        error   no row for the top in runs/signoff.csv yet
routing       open    the router's 65 violations (59 M6 shorts among them)
============= ======= ====================================================

The run ended SIGNOFF FAIL with 14 checks passed; levels and goals passed,
and the partition's run (ric_antenna_signoff4) counted for levels. Its
pending file was the earlier one, so most misses read FAIL, not OPEN; the
rows now in ``signoff/pending`` carry these figures.

Follow-up runs:

* ``--only structure,crossings`` with the new [[allow]] and [[crossing]]
  entries (aarau_ric_logic): both pass, 7 and 8 items.
* ``make aarau_ric-names`` renames the 20 scan port buffers and their 20
  nets on a copy of r6 (flow variant names), and ``--only
  parasitics,power,ir -D variant=names`` (aarau_ric_names): parasitics pass
  (every loaded net annotated, so the 40 were all these names), power
  130.2 mW at TT (an estimate: SRAM power is what their Liberty states),
  IR drop 7.18% on VDD and 7.08% on VSS against 2%, 50.2 mV at a clk_d2
  clock buffer near the north edge, with the supplies on the 44 M8 pin
  shapes.

Own checks (``make own-checks`` against aarau_ric_signoff1 and
ric_antenna_signoff4): utilization passes (partition 60.5%, top 54.1% of
cells routed), SLVT share passes (partition 16.2%, top 11.2%, whole chip
14.3%). The level-by-level sessions of the crossing report ran and list the
misses above. Every flat session in func mode stopped with a crash of sta
(exit -11) after the parasitics were read, in flat timing, the crossing and
the clock report, at SS and FF; the shift sessions ran flat: hold -224.5 ps
at FF and -196.0 ps at SS (93,094 endpoints), setup +1,944.5 ps at SS. The
flat shift hold inside the partition reads 138.5 ps (FF) worse than the
partition alone. The scan shift simulation on r6's routed netlist passed
16 of 16 chains, 30,463 flops.

ECO hold round
--------------

``make aarau_ric-eco AR_ECO_ROUNDS=hold`` on r6, FF alone, functional SDC,
the route's SPEF: 929 endpoints missed hold, worst -218.8 ps. The repair
left -116.0 ps (RSZ-0064 at u_engine.tap_addr[13]) with 2,287 new or
resized cells, no other cell moved, and 3,733 nets to route again. Its
detailed route was stopped in its first pass for time, so the round
wrote no database and its figures rest on the route's parasitics with the
new cells unrouted.

Hand-off
--------

``make handoff`` on r6 wrote the GDS (the partition drawn in the top, four
instances), both levels' netlists and SPEF, both modes' constraints, the
top's views one corner a session and the partition's, and the crossing
report of the level-by-level sessions (its flat sessions crashed, above).
