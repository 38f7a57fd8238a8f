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

The release rests on one ``make signoff`` from a clean checkout of
91978f9 in an empty build folder, which built both revisions side by side
from synthesis to GDS, ran the whole sign-off and the project's own checks
on each, and built the hand-off views of both (runs 24 and 25 in
Izola-ACL runs). On 15 cores it took a little over four hours to the end
of sign-off, and about 25 minutes more with the views.

================================  ===========  ===========  ================================
Revision                          Commit       Run          Verdict
================================  ===========  ===========  ================================
base (``izola_acl``)              91978f9      24           SIGNOFF PASS (29 passed)
rule logging (``izola_acl_log``)  91978f9      25           SIGNOFF FAIL (28 passed, clocks failed)
================================  ===========  ===========  ================================

The logging revision failed on one clock pin, 60.5 ps of slew at TT against
60 ps, where run 23 had read 58.9 ps from stage inputs equal by hash.
``signoff run --release`` was then run on both configurations on the same
build:

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL izola_acl_log (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore not made. The base revision passes every sign-off
bar, and misses only its utilization target. The logging revision misses
the clock-pin slew limit at one pin, its utilization target and the
floorplan check's chain band. The hand-off views of both revisions are
built from runs 24 and 25.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Own check
     - Base, run 24
     - Logging, run 25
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
     - 25.3 / 23.9 ps
     - 37.7 / 20.0 ps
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
   * - Clock-pin slew at TT, logging revision
       (``izola_acl_log:clocks:slew/func/TT`` and ``slew/shift/TT``)
     - 60.5 ps against 60 ps at one of 10,962 clock pins (run 25). Run 23
       read 58.9 ps from the same stage inputs.
     - One register stands 61 um from its leaf buffer (``BUFx8``, a gated
       branch of stage 7), and the ECO's re-route does not repeat exactly.
       The fix belongs at the clock tree step and was not run.
   * - ``utilization``
     - 41.5% against 44% (base, run 24) and 43.9% against 48% (logging, run
       25), each to be met within one point.
     - The outline was frozen from run 7's routed cell area (9,305 um2 at
       44%). Closure has since needed fewer hold and repair buffers, and
       cells are not padded to reach the target.
   * - ``floorplan-check``
     - Logging revision: 16 chains of 685 and 686 flops, outside the
       check's band of 540 to 660 (run 25).
     - The band is 600 flops within 10%, the plan's chain length for the
       base revision. The logging revision adds 673 scan flops behind the
       same 16 chain ports.
