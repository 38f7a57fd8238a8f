Izola-ACL 1.0 release notes
===========================

Izola-ACL 1.0 is the security-group lookup engine of the DPU, one flat block
on ASAP7 at 941 ps with 14 SRAM macros. It is released in two revisions from
one RTL, the base revision (``izola_acl``) and the rule-logging revision
(``izola_acl_log``, built with ``IZOLA_RULE_LOG``). These notes stay a draft
until the runs below are recorded.

Contents
--------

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
     - ``checks/``
     - Floorplan, utilization, SLVT share, shift timing, port-register
       clock, scan shift and four-state checks.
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
their port check, the pin comparison and the pin table. How the views are
used, and what they rest on, is given in Izola-ACL integration notes.

Runs
----

The release rests on one whole sign-off run of each revision at the release
commit. The latest ``make signoff`` from an empty build folder is runs 21
and 22, whose stage inputs equal those of 67c220f by hash (the clone was
brought forward by ``git pull`` twice, recorded in Izola-ACL runs, Closure).

================================  ===========  ===========  ================================
Revision                          Commit       Run          Verdict
================================  ===========  ===========  ================================
base (``izola_acl``)              67c220f      21           SIGNOFF PASS (29 passed)
rule logging (``izola_acl_log``)  67c220f      22           SIGNOFF FAIL (26 passed)
rule logging (``izola_acl_log``)  90e5afe      23           SIGNOFF PASS (29 passed)
================================  ===========  ===========  ================================

The logging revision failed in run 22 on three pins over the slew limit,
left by the ECO's slew repair, and on pending rows that its own run showed
to be stale (clock-pin slew at TT passed at 57.2 ps) and figures missing
from ``runs/signoff.csv``. The ECO is fixed in 90e5afe; the logging
revision's fill step, final stage and sign-off ran again on it as run 23,
on run 22's earlier stages (same input hashes), and signed off with setup
+43.7 ps and hold +8.4 ps. The base revision's fill step has not been run
with 90e5afe's ECO, so a ``make signoff`` at the head redoes it; both
revisions' PASS therefore rest on two commits, not on one ``make signoff``.

Release 1.0 is not made: utilization is under its target in both
revisions, the logging revision misses the floorplan check's chain band,
and no single ``make signoff`` at one commit has signed off both revisions.
``signoff run --release`` has not been run.

Open items
----------

The open items of the release are the rows of ``signoff/pending`` in the
release commit, and the logging revision's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Base revision's fill step at the head
     - Run 21's ECO freed the kit's delay cells before ``repair_design``
       (fixed in 90e5afe); its routed design had no slew violation, but
       the base revision has not been rebuilt with the fixed ECO.
   * - ``utilization``
     - 41.5% against 44% (base, run 21) and 43.9% against 48% (logging,
       runs 22 and 23), each within one point, in the frozen outline. Cells are not
       padded.
   * - ``floorplan-check``
     - Logging revision: 16 chains of 685 and 686 flops, outside the
       check's band of 540 to 660, which was taken from the architecture's
       16 chains of about 600 counted for the base revision.
   * - IR drop feed points
     - Run 21 took the base revision's IR drop (0.99%) with feed points
       written in run 7's outline, and run 22 the logging revision's
       (0.73%) with ideal supplies over its M9 pins. Both configurations
       carry the frozen outline's feed points since 305d75d; with them the
       ``ir`` check alone on run 21's database read 0.90%, and run 23
       read 0.98%.
