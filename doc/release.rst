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
commit. The latest are runs 18 and 19, one ``make signoff`` in a clean
clone; neither signed off, so these notes stay a draft and release 1.0 is
not made.

================================  ===========  ===========  ===========================
Revision                          Commit       Run          Verdict
================================  ===========  ===========  ===========================
base (``izola_acl``)              d81131c      18           SIGNOFF FAIL (26 passed)
rule logging (``izola_acl_log``)  d81131c      19           SIGNOFF OPEN (27 passed)
================================  ===========  ===========  ===========================

``signoff run --release`` has not been run: with open items it cannot pass.

Open items
----------

The open items of the release are the rows of ``signoff/pending`` in the
release commit. After runs 18 and 19 they are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Row
     - Figure
   * - ``izola_acl:clocks:slew/*/TT``
     - 85.2 ps against 60 ps at 45 of 10,289 clock pins, on leaf buffers
       of gated subtrees that the tree builder left up to 68 um from their
       registers. The clock tree step moves them since 5246c8c; not yet
       routed.
   * - ``izola_acl_log:clocks:slew/*/TT``
     - 96.4 ps against 60 ps at 124 of 10,962 clock pins, same cause.
   * - ``izola_acl:electrical:slew/*/FF``
     - 322.5 ps against 320 ps at 22 pins on two BUFx10 nets, after the
       ECO's re-route; the ECO has no repair after its re-route.
   * - ``utilization``
     - 41.4% against 44% (base) and 43.9% against 48% (logging) in the
       frozen outline.
   * - ``floorplan-check``
     - Logging revision: 16 chains of 685 and 686 flops, outside the
       check's band of 540 to 660.
