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

The release figures come from runs 30 and 31 in Izola-ACL runs: the fill
step with its ECO, the final stage, the whole sign-off, the project's own
checks and the hand-off views of ``make signoff`` in a clean clone of
e955394. Synthesis to detailed routing was reused by their input hashes
from runs 28 and 29, one ``make signoff`` in a clean clone of f20d908 and
an empty build folder. No ``make signoff`` from an empty build folder has
run at e955394 yet.

================================  ===========  ===========  ================================
Revision                          Commit       Run          Verdict
================================  ===========  ===========  ================================
base (``izola_acl``)              e955394      30           SIGNOFF PASS (29 passed)
rule logging (``izola_acl_log``)  e955394      31           SIGNOFF PASS (29 passed)
================================  ===========  ===========  ================================

The sign-off record (``runs/signoff.csv``) was renewed from the same
databases with ``signoff run --record`` (28 passed in each), and then
``signoff run --release`` passed both configurations:

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is still not made, although the sign-off command passes both
revisions: both revisions miss their utilization target, and the logging
revision's chains lie outside the floorplan check's band. The model
check's largest differences are 3.2 ps (SS) and 1.6 ps (FF) for the base
and 10.3 and 5.2 ps for the logging revision (38.2, 21.6, 31.7 and 17.2 ps
against the derated block).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Own check
     - Base, run 30
     - Logging, run 31
   * - Floorplan check
     - pass
     - fail: chains of 685 and 686 flops
   * - Utilization
     - 41.6% against 44%: fail
     - 44.0% against 48%: fail
   * - SLVT share (at most 32%)
     - 10.9%
     - 12.7%
   * - Shift timing on every scan flop, SS and FF
     - pass
     - pass
   * - Port registers, skew SS / FF (at most 47.05 ps)
     - 26.8 / 26.4 ps
     - 34.6 / 24.6 ps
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
     - 41.6% against 44% (base, run 30) and 44.0% against 48% (logging, run
       31), each to be met within one point.
     - The outline was frozen from run 7's routed cell area (9,305 um2 at
       44%). Closure has since needed fewer hold and repair buffers, and
       cells are not padded to reach the target.
   * - ``floorplan-check``
     - Logging revision: 16 chains of 685 and 686 flops, outside the
       check's band of 540 to 660 (run 31).
     - The band is 600 flops within 10%, the plan's chain length for the
       base revision. The logging revision adds 673 scan flops behind the
       same 16 chain ports.

What the checks leave out
-------------------------

The sign-off command's equivalence check compares the routed netlist with
the synthesized one only with ``scan_en`` at 0, and leaves the 16
``scan_out`` ports out (its notes in runs 30 and 31). The scan paths are
covered by the project's scan shift simulation through every chain, which
is a simulation of one random pattern and not a proof. In the record and
release runs that followed on the same databases, the equivalence check
passed with 15 of 33,766 compare points (base) and 14 of 35,866 (logging)
resting on 20,000 random cycles rather than a proof, all of them address
inputs of ``u_pair_lookup.u_bucket1.u_macro``, where runs 30 and 31 had
proved every point.
