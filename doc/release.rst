Izola-ACL release notes
=======================

Release 1.2
-----------

Release 1.2 adds table 19, a disable bit for each of the eight VPC slots
(Izola-ACL interface, Slot disable), to both revisions as a functional ECO
on release 1.1's final databases. Outline, pins, ports, macros and the
place of every 1.1 cell stay. The frozen 1.1 RTL, bench, constraints and
flow are unchanged, so ``make`` rebuilds 1.1's databases first, and the
RTL and bench change is ``eco/rtl.patch`` and ``eco/tb.patch``, which make
applies to a copy under ``build/eco1/src``. How the ECO works is given in
Izola-ACL specification, Release 1.2 ECO, and how it was made in Izola-ACL
runs, Release 1.2 ECO.

Release 1.2 is the build of ccb8235 on runs 47 and 48 (release 1.1 rebuilt
by ``make`` from a clean checkout of ce2b22a in an empty build folder, with
the same DEF, SPEF, netlist and GDS as runs 45 and 46) and runs 51 and 52
(the ECOs of 98ddf86, in a hard-linked copy of that folder). Their record
rows come from ``signoff run --record`` on runs 51 and 52, which passed
every check but the pending rows of the earlier ECOs' misses.

One ``make signoff`` of ccb8235 over that build then reused every stage and
both ECOs by their input hashes and gave:

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on all four databases, and the hand-off views of
both releases were built and checked: ports alike in every view, 1,065
pins alike between the revisions of each release and between each 1.2
revision and its 1.1 revision, both check tests failing their damaged
copies. Its sign-off runs of ``izola_acl_log`` and ``izola_acl_eco1`` were
killed by the out-of-memory killer: two ``--release`` runs and a rerun had
been started beside the four sign-offs. They were run again on their own,
on the same databases:

.. code-block:: text

    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (its --release run)

``signoff run --release`` on the two ECO configurations:

.. code-block:: text

    SIGNOFF PASS izola_acl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

So the four configurations passed on one build's databases, but not in one
``make signoff``; a ``make signoff`` with nothing beside it is still to be
run.

What the ECO adds and keeps (runs 51 and 52):

* 94 cells by name per revision, the 16 flops of table 19 and its E1 copy
  named as synthesis names them in the patched RTL, and 8 hold buffers or
  delay cells added by repair: 110 and 111 cells in all, none removed, no
  start cell moved or resized, and 309 and 355 nets re-routed by sign-off's
  count (at most 600).
* The new flops join four chains that pass next to them, four to a chain:
  chains of 643 to 647 and 685 to 689 flops.
* Setup +18.0 and +22.3 ps at SS and hold +10.9 and +10.5 ps at FF, as in
  release 1.1 (+18.2, +22.3, +11.5, +10.5 ps).
* The ECO took 42 minutes on the base revision and 41 plus a stopped first
  session of about 18 on the logging revision, with its final report and
  GDS, against 63 for 1.1's closure fill step.

Runs 49 and 50, the ECOs of a3ad40f, missed setup by 21.2 and 11.6 ps and
slew at nine new scan-enable pins; their causes and fixes are in the runs
record.

Open items of 1.2:

* A ``make signoff`` that passes all four configurations in one
  invocation, with nothing beside it (about 45 minutes after the ECOs).
* The logging revision's ECO needs a second session for two scan-enable
  nets whose pins the router finds no access to once they are ripped up.
* Equivalence is proved with ``scan_en`` at 0 only, and 14 compare points
  at the bucket SRAM's address rest on random cycles, as in 1.1.

.. image:: images/izola_acl_log_routed.png
   :width: 60%
   :alt: Routed rule-logging revision of release 1.1

The rule-logging revision of release 1.1 (run 44; runs 46 and 48 gave the
same layout), drawn by ``flow/scripts/layout_picture.py``.

Release 1.1
-----------

Release 1.1 gives both revisions one smaller outline, re-derived from the
closed design, so that both read within one point of their utilization
targets. It is the build of f97a3a4, runs 45 (base) and 46 (rule logging):
one ``make signoff`` from a clean checkout in an empty build folder, with
the flow's thread counts pinned (4, and 7 for routing and the fill step).

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed in both revisions, utilization at 44.6% (base) and
47.2% (logging). ``signoff run --release`` then passed both on the same
databases:

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record in ``runs/signoff.csv`` comes from runs 43 and 44, the first
``make signoff`` at this width (fb7b59d, the same stage inputs). That run
failed only the record, which still held 1.0's figures, on the core and
die area and on setup slack, which the new outline moved by more than 2%;
every other check and every own check passed, so ``signoff run --record``
renewed the record from its databases (28 passed each). Runs 45 and 46
repeat runs 43 and 44: every stage's results but the global route
database's binary layout, the views and all sign-off figures but the
simulation's run time are the same (Izola-ACL runs, Release 1.1 outline).

What changes from 1.0, and why:

* The core is 4,683 sites (252.882 um) wide in place of 4,858, with the
  same height, wall, channels, macro rows and west and south pins. The
  9.45 um come out of the strip east of the wall, so the 513 east pins move
  9.45 um west. The width was fixed from the routed areas of both revisions
  at the plan's trial width of 4,696 sites (runs 40 and 41): 8,761 um2
  (base) and 9,231 um2 (logging) after the ECO, which read 44.4% and 46.8%
  there. The lower end of the window is the only width where the logging
  revision reaches its band, and only just (47.0% expected, with the base
  revision at 44.6%). Izola-ACL specification, Outline, gives the
  derivation.
* The ECO keeps 10 ps of hold at FF after its re-route. Pins between the
  margin and the repair's target now get a delay cell before the re-route,
  and a second round after it gives each pin still under the margin a
  delay cell and routes only those nets again (runs 38, 39 and 41).
* The floorplan check derives its chain band from each revision's scan-flop
  count (16 chains balanced within one flop, 643 and 644 flops in the base,
  685 and 686 in the logging revision) in place of 540 to 660, and its test
  fails a copy with an unbalanced chain and one with a flop off its chain.
  It reads the die ratio, 1.546:1 at this width.
* Placement repeats to the byte. Two flow scripts sorted SWIG handles, and
  so memory addresses, which reordered the ids of the nets that later
  repairs create (run 42).
* The sign-off feed points keep release 1.0's bump map, fixed to the west
  and south edges, and lose the pads east of the new edge.

Trial at 4,696 sites (runs 40 and 41)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` from an empty build folder at 4,696 sites routed both
revisions. The logging revision (run 41) gave ``SIGNOFF FAIL
izola_acl_log: 28 passed; failed: record``, failing the record only on the
core and die area that the new outline moves and on the wire length, with
setup +55.5 ps at SS, hold +10.4 ps at FF, IR drop 0.78% and 81.8 mW. Its
own checks failed on utilization (46.8%) and on the port-register skew
(52.7 ps at SS against 47.05 ps, with ten egress registers placed in the
class-map channel). The base revision (run 40) read 44.4% and, in the
ECO's view, setup +17.7 ps and hold +10.0 ps, and its fill step was then
killed for lack of memory, so it has no sign-off. Izola-ACL runs, Release
1.1 outline, gives the figures.

Own checks of 1.1
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Own check
     - Base, run 45
     - Logging, run 46
   * - Floorplan check and its test
     - pass (643 and 644 flops a chain)
     - pass (685 and 686 flops a chain)
   * - Utilization
     - 44.6% against 44%
     - 47.2% against 48%
   * - SLVT share (at most 32%)
     - 11.0%
     - 12.8%
   * - Shift timing and its test
     - pass
     - pass
   * - Port registers, skew SS / FF (at most 47.05 ps)
     - 30.0 / 21.1 ps
     - 39.3 / 29.3 ps
   * - Scan shift through 16 chains
     - 1,055 bits, 0 mismatches
     - 1,054 bits, 0 mismatches
   * - Four-state run, RTL and netlist
     - pass
     - pass
   * - Views check, pin comparison and their tests
     - pass (1,065 pins alike)
     - pass (1,065 pins alike)

Open items of 1.1
~~~~~~~~~~~~~~~~~

* The logging revision sits 0.2 point inside its utilization band, and the
  die is 1.546:1, under the 1.55:1 that the plan prefers. No width in the
  locked window does better for both.
* Setup fell to +18.2 and +22.3 ps (from +46.2 and +51.8 ps in 1.0), and
  the clock-pin slew rose to 54.8 and 52.3 ps. Both pass. The worst paths
  and clock pins were read (a load-select buffer tree that dips into the
  south band in the base revision, small buffers with over 20 loads in the
  logging revision, a leaf buffer at one end of its 17 registers, and in
  the logging revision a third-level tree buffer driving 13 registers over
  53 um); nothing was changed (Izola-ACL runs, Release 1.1 outline).
* The ECO prints OpenSTA's incremental worst slack after its hold repair,
  which can be stale (-1,088.5 ps in run 40, a figure with no path behind
  it). No repair decides on it.
* The flow repeats exactly only at its pinned thread counts on this
  machine; other thread counts were not tried.

Release 1.0
-----------

Izola-ACL 1.0 is the security-group lookup engine of the DPU, one flat block
on ASAP7 at 941 ps with 14 SRAM macros. It is released in two revisions from
one RTL, the base revision (``izola_acl``) and the rule-logging revision
(``izola_acl_log``, built with ``IZOLA_RULE_LOG``), with the same outline,
macros and pins.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Part
     - Location
     - Content
   * - RTL
     - ``rtl/``
     - Both revisions from one source, the logging logic under
       ``IZOLA_RULE_LOG``.
   * - Testbench
     - ``tb/``, ``model/``, ``tests/cases/``
     - The self-checking bench with SRAM behaviour models, the Python
       reference model and the generated cases of both revisions.
   * - Constraints
     - ``constraints/``
     - The ``func`` and ``shift`` modes for sign-off, and the flow
       constraints with both clocks.
   * - Flow
     - ``flow/``, ``Makefile``
     - ORFS configuration of both revisions with the floorplan, power grid,
       scan and placement hooks.
   * - Sign-off configuration
     - ``signoff/``, ``designs/``
     - The configuration and locked limits of each revision, and the open
       items.
   * - Project checks
     - ``checks/``, ``tests/``, ``tools/``
     - Floorplan, utilization, SLVT share, shift timing, port-register
       clock, scan shift and four-state checks, the views check and the pin
       comparison, the tests of these checks on bad inputs, and the
       generators of the pin and port budget tables.
   * - Views
     - built by ``make views``
     - GDS, LEF, netlists, SPEF, Liberty and SDC by mode and corner, with
       the model check, for each routed revision.
   * - Documents
     - ``doc/``, ``runs/``
     - Izola-ACL specification, Izola-ACL interface, Izola-ACL integration
       notes, Izola-ACL pins, Izola-ACL design review and Izola-ACL runs.

``make signoff`` builds both revisions from synthesis to GDS, runs the whole
sign-off and the project checks on each, and then builds the views with
their port check, the pin comparison, the tests of both checks and the pin
and port budget tables. How the views are
used, and what they rest on, is given in Izola-ACL integration notes.

Runs
~~~~

Release 1.0 is the build of a22731f, runs 36 (base) and 37 (rule logging)
in Izola-ACL runs: one ``make signoff`` in a clean clone of that commit,
which ran the fill step with its ECO, the final stage, the whole sign-off,
the project's own checks and the hand-off views of both revisions. Its
stages up to detailed routing were reused by their input hashes from runs
32 and 33, one ``make signoff`` from an empty build folder at d7fad3b,
whose scripts for those stages are the same.

================================  ===========  ===========  ==============================================
Revision                          Commit       Run          Verdict of ``make signoff``
================================  ===========  ===========  ==============================================
base (``izola_acl``)              a22731f      36           SIGNOFF FAIL, 28 passed, failed: record
rule logging (``izola_acl_log``)  a22731f      37           SIGNOFF PASS, 29 passed
================================  ===========  ===========  ==============================================

The base revision failed only its record: setup at SS had risen to
+46.2 ps, beyond the 2% of the period that the record allows around the
+16.9 ps of runs 30 and 31. The record (``runs/signoff.csv``) was renewed
from run 36's databases with ``signoff run --record`` (28 passed), and
``signoff run --release`` then passed both configurations on the databases
of runs 36 and 37:

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The logging revision's rows of the record still hold run 31's figures,
which run 37 meets within 2%.

Both revisions miss their utilization target, and the logging revision's
chains lie outside the floorplan check's band, so the design is not signed
off at every target of the requirements. The model check's largest
differences are 3.2 ps (SS) and 1.6 ps (FF) for the base and 9.3 and 4.7 ps
for the logging revision (35.7, 20.1, 31.6 and 17.2 ps against the derated
block).

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Own check
     - Base, run 36
     - Logging, run 37
   * - Floorplan check
     - pass
     - fail: chains of 685 and 686 flops
   * - Utilization
     - 41.7% against 44%: fail
     - 44.1% against 48%: fail
   * - SLVT share (at most 32%)
     - 10.9%
     - 12.6%
   * - Shift timing on every scan flop, SS and FF
     - pass
     - pass
   * - Shift timing check on a shift SDC that holds ``scan_en`` at 1
     - fails as it should (19,257 of 20,578 pins unchecked)
     - fails as it should (20,377 of 21,924 pins unchecked)
   * - Port registers, skew SS / FF (at most 47.05 ps)
     - 26.1 / 25.4 ps
     - 31.6 / 22.5 ps
   * - Scan shift through 16 chains
     - 1,055 bits, 0 mismatches
     - 1,054 bits, 0 mismatches
   * - Four-state run, RTL and netlist
     - pass
     - pass
   * - Views check, pin comparison and their tests
     - pass (1,065 pins alike)
     - pass (1,065 pins alike)

Open items
~~~~~~~~~~

Each open item is a row of ``signoff/pending`` in the release commit.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Item
     - Figure
     - Cause
   * - ``utilization``
     - 41.7% against 44% (base, run 36) and 44.1% against 48% (logging, run
       37), each to be met within one point.
     - The outline was frozen from run 7's routed cell area (9,305 um2 at
       44%). Closure has since needed fewer hold and repair buffers, and
       cells are not padded to reach the target.
   * - ``floorplan-check``
     - Logging revision: 16 chains of 685 and 686 flops, outside the
       check's band of 540 to 660 (run 37).
     - The band is 600 flops within 10%, the plan's chain length for the
       base revision. The logging revision adds 673 scan flops behind the
       same 16 chain ports.

No further attempt was made on either item. The utilization can only be
reached by padding the netlist or by a new outline, and the chain band only
by more scan ports, and the outline and the pins are frozen.

Hold at FF is +9.8 ps in the base revision and +7.8 ps in the logging
revision. Both pass sign-off, but the logging revision keeps less than the
10 ps that the block means to leave for flat timing at the top (Izola-ACL
integration notes, Hand-off views).

What the checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's equivalence check compares the routed netlist with
the synthesized one only with ``scan_en`` at 0, and leaves the 16
``scan_out`` ports out (its notes in runs 36 and 37). The scan paths are
covered by the project's scan shift simulation through every chain, which
is a simulation of one random pattern and not a proof. The comparison with
the RTL proved every point but 15 (base) and 14 (logging) address inputs of
``u_pair_lookup.u_bucket1.u_macro``, which rest on 20,000 random cycles.
The sign-off DRC deck ran on 92 of the die's 459 windows, as the command
chooses them.
