Release 1.2 ECO
===============

Release 1.2 adds table 19 (slot disable) to both revisions as a functional
ECO on release 1.1's final databases (Izola-ACL specification, Release 1.2
ECO). The ECO is ``flow/eco1/eco1_plan.py``, which finds the start objects
by their roles and writes the edits, and ``flow/eco1/eco1.tcl``, which makes
them, repairs, routes the changed nets and fills.

Trials on runs 45 and 46
------------------------

The script was developed on the final databases of runs 45 and 46 (release
1.1), mostly on the logging revision's. These trials have no row of their
own. Each ran the edits, the repair and the start of the detailed route. No
trial reached sign-off: the machine was building runs 47 and 48 at the same
time, and the last trial was stopped by a memory guard during its detailed
route, to keep those builds alive.

**Parasitics of changed nets.** The edits change the pins of 74 start nets
in the logging revision. Their extracted parasitics name pins they no
longer have, so the ECO reads 1.1's SPEF without them
(``flow/eco1/spef_without.py``) over a placement estimate. The first trial
found 35 of the 74 nets, since the SPEF escapes the dots of a hierarchical
name and odb does not. Names are now compared without their backslashes,
and the script fails when a named net is missing.

**Repair restricted to new cells.** With every start cell marked
dont_touch, ``repair_design`` stopped with RSZ-3006, because no buffer may
go in front of a dont_touch cell's pin. Start cells are left unmarked, only
the new nets (and, for hold, the nets into the repair set) are open to
repair, and the script fails if any start cell's master or place changed.

**Capture select.** In the second trial setup fell from +22.3 ps to
-37.6 ps at stage 1 (``gen_stage[1]...slice_data[149]``), on the path from
the E0 register through the table 19 decode, the inverter that drives 42
read-back gates, and the new AND into stage 1's capture select. The capture
select now takes a NAND3 of its own from the decode, and setup stayed at
+22.3 ps after the edits in the next trial.

.. code-block:: text

    After the hold repair: setup -37.6 ps at u_vector_pipe.gen_stage[1].u_stage.gen_slice[1].slice_data[21]$_SDFF_PP0_/D
    After the edits: setup 22.3 ps at u_vector_pipe.gen_stage[10].u_stage.gen_slice[1].slice_data[70]$_DFF_P_/D

**Hold.** The new flops' scan inputs start at -67.7 ps at FF (a chain
flop next to them on an earlier clock). ``repair_timing -hold`` took them
to -35.0 ps and stopped (RSZ-0064). Pins still under 14 ps now get delay
cells of their own, as in 1.1's closure ECO:

.. code-block:: text

    u_ingress.slot_off_e1[0]$_DFF_P_/SI: 2 delay cells, hold -35.0 to 16.6 ps, setup 669.7 ps
    u_ingress.slot_off_e1[4]$_DFF_P_/SI: 1 delay cells, hold -2.5 to 15.8 ps, setup 687.0 ps

The edits also lowered endpoints outside the clock nets that gained sinks,
through the start nets whose pins changed (25 endpoints in the logging
revision, among them ``u_src_walk.u_root.write_pending`` at +3.0 ps in the
estimate). Every endpoint that the edits take under a target, or further
under it, joins the repair set, except scan enables.

**Scan enables.** The scan-enable pins are left out of the repair set. A
hold buffer there would change a leaf net of the scan-enable tree (27 to
46 pins each near the change) and send it whole to the router, for a check
that sign-off makes only in the shift mode at 10 ns.

**Pins without access.** Both trials that reached the detailed route
stopped on DRT-1231 at 50 to 60% of its first pass, on the same two pins.
In the second of them the two nets (``net10665``, ``net10737``, scan-enable
leaves) were not among the 185 nets that the ECO sent to the router:

.. code-block:: text

    [ERROR DRT-1231] Pin u_port_class.gen_entry\[41\].entry\[15\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_port_class.class_leaves\[85\]$_DFF_P_/SE does not have access point

As the sign-off command's closing notes advise, the ECO then destroys those
nets' wires too and routes again, at most three times.

Release run: runs 47 to 50
--------------------------

**Release 1.1 rebuilt (runs 47 and 48).** ``make gds`` of both revisions
from a clean checkout of ce2b22a in an empty build folder, at the pinned
thread counts (4, and 7 for routing and the fill step), 23:49 to 02:23. The
clone was then brought forward to the ECO's commits, which change no input
of a 1.1 stage. ``tools/stage_compare.py`` against runs 45 and 46 (release
1.1): in the base revision every result file is the same but
``5_1_grt.odb``, as between runs 43 and 45. In the logging revision the
databases from ``5_1_grt.odb`` on differ as binary files, while every text
and stream result (``6_final.def``, ``6_final.v``, ``6_final.spef``,
``6_final.gds`` and all earlier ones) is the same. The ECO therefore starts
from release 1.1's design. The ECO trials ran beside this build, with more
threads than cores for about an hour.

**First attempts.** Three faults of the script stopped or spoiled the first
ECOs in this folder, and each was fixed before runs 49 and 50:

* two makes hashed the patched copy at once and one lost its temporary
  file (fixed in the stage hash, cbf63f4 and 48954ed);
* the base revision's post-route round stopped on EST-0104 once fill was
  taken out (the parasitics are read again, 5c22762);
* in the logging revision the route stopped on DRT-1231 as in the trials,
  and a second route in the same session then kept 559 shorts through 64
  iterations (the session now stops and make runs the ECO once more with
  those nets' wires destroyed up front, b7bdf93);
* new nets that shared a cell's name broke the final report's SPEF reading
  (STA-1652, ``slot_off_readback_46:34``), which had hidden the base
  revision's setup miss below (a3ad40f).

**Runs 49 and 50** are the ECOs of a3ad40f on runs 47 and 48. In the
logging revision the first session stopped on DRT-1231 on the two
scan-enable nets of the trials, and the second routed them with the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO step (the ECO's own view, two corners)
     - Base, run 49
     - Logging, run 50
   * - Release 1.1 database: setup, hold
     - +18.2 ps, +10.4 ps
     - +22.3 ps, +10.5 ps
   * - Cells added by the edits, start nets with changed pins
     - 93, 74
     - 93, 74
   * - Endpoints lowered under a target by the edits
     - 20
     - 25
   * - Repair set: pins, hold after the edits
     - 103, -32.4 ps
     - 107, -67.7 ps
   * - After repair and delay cells: repair set hold
     - +14.4 ps (4 hold buffers)
     - +15.8 ps (3 delay cells)
   * - Nets routed, after the route: setup, hold
     - 182; -24.9 ps, -1.5 ps
     - 187; -11.6 ps, -0.1 ps
   * - Post-route round: delay cells, nets, hold after
     - 2, 4, +10.1 ps
     - 3, 6, +10.5 ps
   * - Session time (its own report, with the stopped session)
     - 42.1 min
     - 43.7 min, and about 18 min stopped
   * - With final report and GDS (make)
     - 46 min
     - 61 min

The closure fill step of release 1.1 took 63 minutes on each revision
(runs 45 and 46), and routed every net again.

Sign-off of runs 49 and 50 (``signoff run``, each with its own ``--out``):

.. code-block:: text

    SIGNOFF FAIL izola_acl_eco1 (not signed off): 27 passed; failed: frozen, slack, record
    fail setup/func/SS: -0.0212 ns (at least 0), u_ingress.u_stage.gen_slice[3].slice_data[119]$_DFF_P_/QN
      to u_vector_pipe.gen_stage[1].u_stage.gen_slice[1].slice_data[58]$_SDFF_PP0_/D; 37 of 23030 endpoints miss
    SIGNOFF FAIL izola_acl_log_eco1 (not signed off): 26 passed; failed: frozen, slack, electrical, record
    fail setup/func/SS: -0.011604 ns (at least 0), u_ingress.rst_q$_DFF_P_/QN
      to u_rule_log.gen_mask_word[1].gen_slice[1].u_gate.u_icg/ENA; 3 of 24382 endpoints miss
    fail slew/func/SS: 9 pins over; worst u_ingress.slot_off[2]$_SDFF_PP0_/SE 0.3246 ns (at most 0.32)

Every other check passed in both, equivalence with the resynthesised
patched RTL (``equiv``, 6 of 6) and the RTL (``rtl``), the bench, gate
simulation, coverage and mutants on the patched copy among them. The
ECO's goals passed: no cell moved or resized, 108 and 112 cells added, 0
removed, and 292 and 355 nets re-routed by sign-off's count (at most 600).
Hold at FF is +10.8 ps and +10.5 ps, clock-pin slew 54.8 and 52.3 ps, IR
drop 1.08% and 0.94% (the worse rail) and power 81.4 and 81.5 mW, as in
release 1.1.
``frozen`` failed only on its exception list, which named fill
(``FILLER*``), and the check does not count fill as a change. ``record``
has no row for the two configurations yet; a row is to be taken only from
a run that passes everything else.

The causes, read from sign-off's reports:

* **Base setup.** The path runs from the E0 register's bit 503 (the low
  bit of the table field, 130 ps with 166 ps of slew on its loaded QN)
  through the table 19 decode (NOR2x1, 94 ps), the capture select's NAND3x1
  (88 ps) and the new AND2x2 driving the 14 loads of the old capture select
  (106 ps), then 1.1's buffer tree and the AND into stage 1. Bit 503 takes
  no part in 1.1's capture select, so this path is new. The ECO's estimate
  before routing had not seen it: the stage 1 pins were not in the repair
  set, since their pins did not move.
* **Logging setup.** The new clock gate's enable took its reset term from
  the QN net of ``rst_q``, which then went whole to the router, and its
  path to a rule-log clock gate in the east end came out 11.6 ps late.
* **Logging slew.** The 17 new scan-enable pins hang on the start net of
  ``control_e1[0]``'s flop, which the ECO may not buffer, and nine of them
  reached 324.6 ps at SS against 320 ps.

The fixes, in 98ddf86: the decode and capture select in SLVT at stronger
sizes (NAND3x2, AND2x6), the new scan-enable pins behind a buffer of their
own, the reset taken from the nearest net of ``rst_q``'s buffer tree, and
fill taken off the ``[frozen]`` exceptions. They have not been through a
route and sign-off yet (runs 51 and 52 were started with them).

Own checks of runs 49 and 50 (``make eco1-own-checks`` in the release
folder, with the floorplan check's test run again after its fix):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Own check
     - Base, run 49
     - Logging, run 50
   * - Floorplan check, ECO mode
     - pass, chains of 643 to 647 flops
     - pass, chains of 685 to 689 flops
   * - Its test (a chain six flops over)
     - pass (fails the copy at 649)
     - pass (fails the copy at 691)
   * - Utilization
     - 44.7% (8,777 um2) against 44%
     - 47.3% (9,279 um2) against 48%
   * - SLVT share (at most 32%)
     - 11.0%
     - 12.8%
   * - Shift timing
     - pass
     - pass
   * - Port registers, skew SS / FF (at most 47.05 ps)
     - 30.0 / 21.1 ps
     - 39.7 / 29.3 ps
   * - Scan shift through 16 chains
     - 1,087 bits, 0 mismatches
     - 1,086 bits, 0 mismatches
   * - Four-state run, patched RTL and ECO netlist
     - pass
     - pass

The floorplan check's test failed in the make run itself: its copy of the
chain tracer did not follow delay cells, which the final database has on
scan paths, and its move left the longest chain only five over. Both were
fixed (de8e25a) and the test then passed on both databases.

Runs 51 and 52
--------------

Runs 51 (base) and 52 (logging) are the ECOs of 98ddf86, with the fixes
above, on runs 47 and 48 (a copy of the release folder with hard links to
its 1.1 results, so that runs 49 and 50 stayed readable beside them).

Run 51 added 94 cells by the edits, 8 hold buffers and one delay cell after
the route (110 in all), and routed 187 nets, in 39.4 minutes of its session
and 42 minutes with the final report and GDS. Its own view read setup
+18.0 ps (the 1.1 path at stage 4, as before the ECO) and hold +8.3 ps
after the route, +10.9 ps after the round. ``signoff run --record`` on it:

.. code-block:: text

    SIGNOFF FAIL izola_acl_eco1 (not signed off): 28 passed; failed: slack, record
    fail pending/*: nothing fails under the pending row izola_acl_eco1:slack: remove the row
    fail pending/*: nothing fails under the pending row izola_acl_eco1:record: remove the row
    figures: ... setup_slack_ns=0.018023 hold_slack_ns=0.010932 ... power_mw=81.445 cell_area_um2=8593.1

Every check passed; the two failures are only the pending rows of run 49's
misses, under which nothing failed any more. The rows were removed and the
record row of ``izola_acl_eco1`` in ``runs/signoff.csv`` comes from this
run. Every own check passed on run 51 (``make eco1-own-checks``).

Run 52's first session stopped on DRT-1231 on the same two scan-enable
nets, and the second added 94 cells by the edits, one delay cell before
and three after the route (111 in all), and routed 189 nets, in 41.0
minutes. Its own view read setup +22.3 ps (1.1's path) and no slew
violation after the route, and hold +10.5 ps after the round.
``signoff run --record`` on it:

.. code-block:: text

    SIGNOFF FAIL izola_acl_log_eco1 (not signed off): 27 passed; failed: slack, electrical, record
    fail pending/*: nothing fails under the pending row izola_acl_log_eco1:electrical: remove the row
    fail pending/*: nothing fails under the pending row izola_acl_log_eco1:slack: remove the row
    fail pending/*: nothing fails under the pending row izola_acl_log_eco1:record: remove the row
    figures: ... setup_slack_ns=0.02232 hold_slack_ns=0.010545 ... power_mw=81.537 cell_area_um2=9094.9

Again every check passed but the pending rows of run 50's misses; they were
removed and the ``izola_acl_log_eco1`` record row comes from this run.
Every own check passed on run 52. The hand-off views of both releases
(runs 47, 48 and 51, 52) gave 1,065 pins alike between the 1.2 revisions
and between each and its 1.1 revision.

Release make signoff
--------------------

``make signoff`` of ccb8235 ran in the copy of the release folder that
holds runs 47, 48, 51 and 52, from 05:56 to 06:38. It rebuilt nothing:
the 1.1 stages and both ECOs were reused by their input hashes. It ran the
four sign-off runs side by side with the own checks, then the hand-off of
both releases. Two ``--release`` runs were started beside it and took the
machine's memory (47 GB) over, and the out-of-memory killer stopped the
sign-off runs of ``izola_acl_log`` and ``izola_acl_eco1`` (``make[3]: ***
[...] Killed``). The two ``--release`` runs were stopped too.

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on all four databases. The hand-off found ports
alike in every view of both releases, 1,065 pins alike between the
revisions of each release and between each 1.2 revision and its 1.1 one,
and model checks of 10.3/4.7 ps (base) and 10.4/4.8 ps (logging) at SS/FF.

The two killed runs were then run on their own on the same databases:
``izola_acl_log`` with a plain run (15 min), ``izola_acl_eco1`` by its
``--release`` run.

.. code-block:: text

    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS izola_acl_log_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

Four sign-off runs and their own checks fit in the machine's memory side
by side; six do not.

Release build (runs 53 to 56)
-----------------------------

One ``make signoff`` of a40076f ran from 07:17 in a clean checkout with
an empty build folder, with nothing else on the machine. It built release
1.1 in both revisions side by side (runs 53 and 54, GDS at 09:04, 1 h 47
min), then both ECOs side by side from 09:06 (runs 55 and 56):

.. code-block:: text

    ECO: 110 cells added, 187 nets routed again, 34.2 minutes                     (base)
    [ERROR FLW-0920] The ECO's detailed route stopped (DRT-1231), 2 nets written to .../6_eco1_no_access.txt
    ECO: 111 cells added, 189 nets routed again, 38.4 minutes                     (logging, second session)

The logging revision's first session stopped after 11 minutes on the same
two nets as run 52's (``net10665`` and ``net10737``, scan-enable pins of
``u_port_class``), and the second session, with those nets' wires
destroyed too, routed clean. Both ECOs ended with their reports and GDS
at 09:59.

``tools/stage_compare.py`` against release 1.1 (runs 45 and 46): in the
base revision every results file from synthesis to the final database,
SPEF, netlist, DEF and GDS is the same, 5_1_grt.odb included; in the
logging revision every file is the same but 5_1_grt.odb, as for runs 47
and 48 (runs 46's folder also holds a 6_final.v.pkl written beside the
netlist after that run; where it came from was not traced, and no flow
stage writes it). Against the earlier ECOs (runs 51 and 52): in the base
revision every file is the same but ``6_eco1_started``, the ECO's start
time; in the logging revision the database binaries 6_1_fill.odb and
6_final.odb differ, and every DEF, netlist, SPEF, GDS and every list the
ECO writes (added cells, changed and routed nets, edits, no-access nets,
the round's Tcl, the router's DRC reports) are the same.

Its sign-off step started the four sign-off runs side by side with their
own checks. A memory log (``free`` every 30 seconds) read 48.3 GB in use
at 10:14, and the kernel's out-of-memory killer stopped an openroad
process of ``izola_acl``'s routing check and the sign-off processes of
both ECO configurations:

.. code-block:: text

    ERROR routing      5 of 6 items passed, 933 s
            error rules: openroad exited with -9: SCRIPT FINISHED; see .../signoff/izola_acl/routing/tile21.log
    SIGNOFF FAIL izola_acl (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make[3]: *** [flow/eco1/eco1.mk:136: eco1-signoff-run] Killed              (both ECO configurations)

So four sign-off runs with their own checks do not fit in the machine's
47 GB even with nothing beside them; the last session's release attempt
had blamed only the two ``--release`` runs started beside it. The make was
stopped in its hand-off, and 60b91f2 makes ``make signoff`` run the
sign-off runs two at a time; it changes no stage's inputs. The clone was
brought forward to it and ``make signoff`` run again, from 10:31 to 11:28,
reusing every stage and both ECOs by their input hashes. Memory peaked at
35.6 GB.

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` (7 of 7), ``goals`` (8 of 8) and ``record`` (17 of 17) passed
in both ECO configurations. Every sign-off figure of the four runs equals
that of the same configuration on runs 47, 48, 51 and 52 but
``rtl_simulation_s``. Every own check passed on all four databases, with
the same figures as before: utilization 44.6% and 47.2% (1.1), 44.7% and
47.3% (1.2); SLVT 11.0% and 12.8%; port registers 30.0/21.1 and 39.3/29.3
ps (1.1) and 30.0/21.1 and 39.4/29.3 ps (1.2) at SS/FF; scan shift of
1,055, 1,054, 1,087 and 1,086 bits with 0 mismatches; floorplan check,
shift timing and four-state runs passing, and the checks' tests failing
their damaged copies. The hand-off of both releases found ports alike in
every view, 1,065 pins alike between the revisions of each release and
between each 1.2 revision and its 1.1 one, model checks of 10.3/4.7 ps
(base) and 10.4/4.8 ps (logging), and regenerated the pin and port budget
tables byte for byte as committed.

``signoff run --release`` on the same databases, each with its own
``--out``, side by side:

.. code-block:: text

    SIGNOFF PASS izola_acl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
