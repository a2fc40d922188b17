Own sign-off checks: first runs and failing inputs
==================================================

The project's own checks cover the targets that ``signoff`` does not measure.
Each script prints its figures with the limit beside them, and ends with exit
status 1 and a ``FAIL`` line when a figure misses, or when an input, a report
line or a figure is missing. ``make own-checks`` runs all five on what is
built, and ``make signoff`` runs them after both levels and both sign-off runs.

================================ ============================================================
script                           measures
================================ ============================================================
``scripts/flat_timing.py``       setup and hold by capture clock, top and partitions flat,
                                 SS and FF, func and shift, against each level's own figures
``scripts/crossing_report.py``   endpoints and worst slack of every clock pair, SS and FF,
                                 partition alone, top alone and flat
``scripts/clock_report.py``      insertion, skew across the partitions' registers and the
                                 divided clocks against clk_root at the crossings, flat,
                                 SS and FF (the top's own registers are listed, not judged)
``scripts/slvt_share.py``        SLVT share of each level and of the chip (four copies)
``scripts/utilization.py``       utilization of each level as the specification's Sizes
                                 section defines it
================================ ============================================================

The three timing scripts run ``sta`` on ``scripts/flat_timing.tcl``. Flat, it
reads the top's final netlist and the partition's, links the top, and reads
the top's SPEF and the partition's SPEF once for each of ``u_ant0`` to
``u_ant3`` (``read_spef -path``). A driver with loads but no parasitics fails
the session. The inputs are each level's sign-off output folder
(``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``, ``report.json``),
so the checks run after ``signoff run`` at both levels.

Reading the top's SDC flat took about 1,000 s at SS on the first try,
because every ``at_mean_arrival`` call times the whole chip again and the SDC
makes 22 of them. The session keeps the first answer for each clock, which
cut the SDC to about 630 s. A whole flat session still takes 10 to 25 minutes
on a loaded machine, at about 5 GB.

Routed partition
----------------

The partition's routed database (``6_final.odb``) appeared during this work.
A sign-off run of its timing groups gave the extracted SPEF, the final netlist
and the level's figures::

   $ signoff run signoff/ric_antenna.toml --only parasitics,slack -j 2 --out build/own/signoff/ric_antenna
   PASS  parasitics   3 of 3 items passed, 658 s
   PASS  slack        30 of 30 items passed, 659 s
   figures: period_ns=0.8138 setup_slack_ns=0.023713 hold_slack_ns=0.004437

``crossing_report.py --levels ric_antenna`` on that output folder passed, and
its worst slacks equal sign-off's own figures, which shows that the session
reads the same libraries, parasitics and constraints:

======================= ============ ==================
figure                  sign-off     crossing report
======================= ============ ==================
setup, func, SS         23.7 ps      23.7 ps (clk_root)
hold, func, SS          22.0 ps      22.0 ps (clk_root to clk_d4)
hold, func, FF          4.4 ps       4.4 ps (clk_d2)
======================= ============ ==================

Some lines of that report (endpoints and worst slack in ps)::

   level        corner launch    capture       setup  worst ps      hold  worst ps
   ric_antenna  SS     clk_d2    clk_root        188     255.5       188      46.8
   ric_antenna  SS     clk_root  clk_d2         2956      83.8      2956      65.7
   ric_antenna  SS     clk_root  clk_d4          774     124.6       774      22.0
   ric_antenna  FF     clk_d2    clk_d2         5890     258.3      5890       4.4
   crossing_report: pass, written to build/own/routed/crossing_report.txt

The same session with ``clock_report.tcl`` measured the partition's own trees
from its clock pins. Within the partition the crossings are 22 ps apart at
most, against its share of 40 ps, but the mean insertion of about 254 ps at
SS is above its share of 220 ps. Only a flat run can tell whether the top's
trunks leave room for that.

====== ========== =============== ===============
corner clock      insertion (ps)  crossing worst
====== ========== =============== ===============
SS     clk_root   244 to 264      .
SS     clk_d2     237 to 261      22 ps (to clk_root)
SS     clk_d4     258 to 268      22 ps (from clk_root)
FF     clk_root   163 to 184      .
FF     clk_d2     161 to 185      15 ps
FF     clk_d4     165 to 175      10 ps
====== ========== =============== ===============

``slvt_share`` and ``utilization`` on the routed partition, with the top's
placed trial::

   ok   ric_antenna     5649.1 um2 of cells over    9331.9 um2  utilization  60.5%  target 58% +- 3
   ok   aarau_ric      12751.8 um2 of cells over   24504.1 um2  utilization  52.0%  target 52% +- 3
   utilization: pass

   ok   ric_antenna     41629 cells  SLVT    6763  LVT    7256  RVT   27610  SLVT share  16.2%  limit 28%
   ok   aarau_ric       99556 cells  SLVT   13631  LVT   18738  RVT   67187  SLVT share  13.7%  limit 28%
   ok   whole chip     266072 cells  SLVT   40683  LVT   47762  RVT  177627  SLVT share  15.3%  limit 28%
   slvt_share: pass

The partition has grown from 57.9% placed to 60.5% routed, within the
floorplan check's tolerance of 3 points.

Flat runs on stand-ins
----------------------

The top is not routed, so the flat sessions ran on stand-ins written by
``openroad`` into the build folder: the partition's global-routed database and
the top's placed trial of the rederived floorplan, each with ``write_verilog``
and ``estimate_parasitics -placement -spef_file``. The top has no clock tree
there, so each of its clocks is one unbuffered net and every flat figure is
tens of nanoseconds off. These runs show only that the scripts run through and
fail on misses, for example::

   func   SS     clk_root  setup   -69576.3 -51889207.0      11256
   shift  FF     scan_clk  hold    -39490.5 -651983068.5      70428
   flat_timing: FAIL func SS clk_root setup WNS -69576.3 ps

     clk_root       5634   125.4  1357.6  1400.8   595.0
     clk_d2                         1423.7     100
   clock_report: FAIL FF clk_root insertion 1400.8 ps over 595
   clock_report: FAIL FF clk_d2 skew 1423.7 ps over 100

   flat         FF     clk_root  clk_d4         3113     -90.3      3112   -2345.9
   crossing_report: FAIL flat FF clk_root to clk_d4 setup worst -90.3 ps

Two sessions stopped because files changed under them. The SS session of
``clock_report`` printed its figures and then stopped, because
``scripts/flat_timing.tcl`` was edited while it ran (sta reads the command file
as it goes). The flat SS session of ``crossing_report`` stopped in the top's
``func.sdc``, which was being edited at the time. Both were reported as
failures and were not repeated.

Flat against each level
~~~~~~~~~~~~~~~~~~~~~~~

``flat_timing`` compares the worst slack at endpoints inside the partitions,
and at the top's own endpoints, with each level's ``setup_slack_MODE_CORNER_ns``
and ``hold_slack_MODE_CORNER_ns`` in its ``report.json``. The names were checked
against the partition's report above. The comparison itself has not been run
on real figures, because the top has no sign-off run. With the stand-ins the
top's missing report failed the run as it should::

   flat_timing: FAIL aarau_ric: no setup_slack_func_SS_ns in its sign-off report

Failing inputs
--------------

Each script was run once on an input that must fail, and ended with exit 1.

``slvt_share`` with a limit tighter than the measured share::

   $ python3 scripts/slvt_share.py --block-odb .../5_1_grt.odb --top-odb .../3_place.odb --limit 14
   FAIL ric_antenna     41629 cells  SLVT    6763  LVT    7256  RVT   27610  SLVT share  16.2%  limit 14%
   ok   aarau_ric       99556 cells  SLVT   13631  LVT   18738  RVT   67187  SLVT share  13.7%  limit 14%
   FAIL whole chip     266072 cells  SLVT   40683  LVT   47762  RVT  177627  SLVT share  15.3%  limit 14%
   slvt_share: FAIL SLVT share over its limit

``utilization`` with no routed top::

   $ python3 scripts/utilization.py
   utilization: FAIL no database build/aarau_ric/results/asap7/aarau_ric/base/6_final.odb

``flat_timing`` and ``clock_report`` with the partition's FF SPEF missing::

   $ python3 scripts/flat_timing.py --block-run build/own/demo/ric_antenna --top-run build/own/dev/aarau_ric \
       --work build/own/demo --corners FF --modes func
   flat_timing: FAIL missing build/own/demo/ric_antenna/parasitics/FF.spef
   flat_timing: FAIL ric_antenna: missing build/own/demo/ric_antenna/report.json
   flat_timing: FAIL aarau_ric: missing build/own/dev/aarau_ric/report.json

   $ python3 scripts/clock_report.py --block-run build/own/demo/ric_antenna --top-run build/own/dev/aarau_ric \
       --work build/own/demo --corners FF
   clock_report: FAIL missing build/own/demo/ric_antenna/parasitics/FF.spef

A flat session with the routed partition's sign-off netlist and SPEF and the
top's stand-in, in which ``u_ant3`` was given no SPEF, stops after reading the
parasitics (the other three copies were annotated completely)::

   flat_timing: FAIL flat_no_u_ant3_spef: 41747 loaded drivers have no parasitics, first ['u_ant3/_39305_/Y', ...]

``crossing_report`` on the stand-ins, whose top misses every clock by far
(lines above). A flat session that stops also fails the run, as the edited
SDC showed::

   crossing_report: FAIL crossings_flat_SS: sta stopped (exit 1) ['Error: func.sdc, 174 invalid command name "lock"'], see build/own/dev/cross/crossings_flat_SS.log

Not run
-------

Nothing has run on a routed top, so no flat figure, no skew across the
partitions and no crossing offset of the design exists yet. ``make signoff``
has not been run. ``make own-checks`` was run once on this build, and every
check failed on its missing inputs (no sign-off output folders, no routed top).

Two limits of the method should be kept in mind. ``clock_report`` takes the
late arrival of each register's clock, with the SDC's 5% derate, so its
insertion and skew are a little pessimistic. It pairs each crossing endpoint
only with the register that launches its worst setup path, so a launching
register that is never the worst at any endpoint is not counted in the
offsets.

Flat sessions in func mode
--------------------------

On run aarau_ric_r6 every flat session in func mode stopped with a crash of
sta (exit -11) after the parasitics were read. The top's func SDC refers the
port delays of the partitions' scan chains to the partition's clock pins
(``-reference_pin [get_pins u_ant0/clk_root]`` and the like). Timed alone,
``u_ant0`` is a Liberty cell and those are cell pins; flat, they are
hierarchical pins, and sta dereferences a null pointer at the next timing
update. Keeping only the two ``scan_in[4]`` delays on ``u_ant0/clk_root``
was enough to crash it, the same delays on the input of the partition's first
clock buffer ran, and a two-cell design reproduced it. ``flat_timing.tcl``
now wraps ``set_input_delay`` and ``set_output_delay`` while it reads the SDC
and refers such a delay to the load of the partition's clock port, which the
clock reaches 4 to 5 ps after the pin. Sessions of one level are unchanged,
and a partition clock port without a load stops the session.

``make own-checks`` on aarau_ric_signoff2 (run aarau_ric_eco1) and
ric_antenna_signoff4, flat, worst slack and endpoints by clock::

   mode   corner clock     check     WNS ps      TNS ps  endpoints
   func   FF     clk_root  setup     -101.3      -101.3      11275
   func   FF     clk_d4    hold      -245.6    -12446.3       4253
   func   FF     clk_root  hold      -127.7    -20233.2      11274
   func   SS     clk_d2    setup      -64.8      -342.6      47036
   func   SS     clk_root  setup     -344.9      -636.4      11275
   shift  FF     scan_clk  hold      -245.6   -104294.4      93094

   level        check  mode   corner  alone ps   flat ps  flat - alone
   ric_antenna  hold   func   FF           4.5    -111.8        -116.3
   ric_antenna  hold   shift  SS          22.5    -198.0        -220.5
   aarau_ric    setup  func   SS         -64.8    -344.9        -280.1

The flat clk_root setup figure is the top's own clk_root port paths
(scan_in[0] to the root reset synchronizer's scan input). Flat, the SDC's
mean clock arrival averages the partitions' clk_root registers as well,
which sit about 600 ps after ric_clkgen's own at SS, so those port budgets
move by that much. Inside the partitions hold is 100 to 220 ps worse flat
than alone, because the top's three clocks reach the partitions' pins tens
of picoseconds apart and the top's clk_root registers far earlier, which
the partition's own run cannot see.
