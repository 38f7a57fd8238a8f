Izola-ACL 1.0 release notes
===========================

Izola-ACL 1.0 is the security-group lookup engine of the DPU, one flat block
on ASAP7 at 941 ps with 14 SRAM macros. It is released in two revisions from
one RTL, the base revision (``izola_acl``) and the rule-logging revision
(``izola_acl_log``, built with ``IZOLA_RULE_LOG``), with the same outline,
macros and pins.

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
     - ``checks/``, ``tests/``, ``tools/``
     - Floorplan, utilization, SLVT share, shift timing, port-register
       clock, scan shift and four-state checks, the views check and the pin
       comparison with their tests, and the generators of the pin and port
       budget tables.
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
----

The release figures come from one ``make signoff`` in a clean clone of
f20d908 and an empty build folder, which built both revisions side by side
from synthesis to GDS, ran the whole sign-off and the project's own checks
on each, and built the hand-off views of both (runs 28 and 29 in
Izola-ACL runs). Its fill steps were stopped once and started again on
a635643 (the ECO's delay-cell step-down), with the earlier stages reused
by their input hashes.

================================  ===========  ===========  ================================
Revision                          Commit       Run          Verdict
================================  ===========  ===========  ================================
base (``izola_acl``)              a635643      28           SIGNOFF PASS (29 passed)
rule logging (``izola_acl_log``)  a635643      29           SIGNOFF FAIL (28 passed, clocks failed)
================================  ===========  ===========  ================================

The logging revision's clock check failed only because ``signoff/pending``
still held its two clock-slew rows from run 25, under which nothing failed
any more (worst clock pin 47.1 ps at TT against 60 ps). The rows were taken
out in 561b20a. ``signoff run --release`` was then run on both
configurations on the same build:

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is still not made, although the sign-off command passes both revisions under the release bars: both revisions miss their utilization target, and
the logging revision's chains lie outside the floorplan check's band. The hand-off views of both revisions are built from runs 28 and 29 by the same ``make signoff``; the model check's largest differences are 3.2 ps (SS) and 1.6 ps (FF) for the base and 9.3 and 4.7 ps for the logging revision (38.4, 21.4, 31.7 and 17.2 ps against the derated block).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Own check
     - Base, run 28
     - Logging, run 29
   * - Floorplan check
     - pass
     - fail: chains of 685 and 686 flops
   * - Utilization
     - 41.5% against 44%: fail
     - 43.9% against 48%: fail
   * - SLVT share (at most 32%)
     - 10.9%
     - 12.7%
   * - Shift timing on every scan flop, SS and FF
     - pass
     - pass
   * - Port registers, skew SS / FF (at most 47.05 ps)
     - 25.2 / 25.0 ps
     - 36.4 / 25.6 ps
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
----------

Each open item is a row of ``signoff/pending`` in the release commit.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Item
     - Figure
     - Cause
   * - ``utilization``
     - 41.5% against 44% (base, run 28) and 43.9% against 48% (logging, run
       29), each to be met within one point.
     - The outline was frozen from run 7's routed cell area (9,305 um2 at
       44%). Closure has since needed fewer hold and repair buffers, and
       cells are not padded to reach the target.
   * - ``floorplan-check``
     - Logging revision: 16 chains of 685 and 686 flops, outside the
       check's band of 540 to 660 (run 29).
     - The band is 600 flops within 10%, the plan's chain length for the
       base revision. The logging revision adds 673 scan flops behind the
       same 16 chain ports.
