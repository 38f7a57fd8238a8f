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
commit.

================================  ===========  ===========  ===========
Revision                          Commit       Run          Verdict
================================  ===========  ===========  ===========
base (``izola_acl``)              not yet run  not yet run  not yet run
rule logging (``izola_acl_log``)  not yet run  not yet run  not yet run
================================  ===========  ===========  ===========

The latest whole sign-off run is run 7 of the base revision (commit
9e5cf8f), which did not sign off. It was routed before the outline was
frozen, so the release cannot rest on it.

Open items
----------

The open items of the release are the rows of ``signoff/pending`` in the
release commit. The file now holds the rows below, all from run 7 of the
base revision. The rule-logging revision has no routed run yet, so it has
no rows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Row
     - Figure
   * - ``izola_acl:slack:setup/func/SS``
     - -94.1 ps at 130 of 22,997 endpoints, all trie SRAM write-data pins.
       The write-data gates are undersized and far from their macros, and
       the SRAM clock is 107 ps ahead of the gated stage registers.
   * - ``izola_acl:slack:hold/func/FF``
     - -0.24 ps at one endpoint, ``scan_in[11]`` to an SI pin of the input
       register.
   * - ``izola_acl:clocks:port_skew/func/SS/clk_core``
     - 62.7 ps against 47.05 ps, with 36 of 1,053 port registers off the
       mean arrival.
   * - ``izola_acl:clocks:slew/*/TT``
     - 238 ps against 60 ps at 121 of 10,289 clock pins, behind one clock
       gate of stage 6.
   * - ``izola_acl:electrical:slew/*``
     - 445 pins over the 320 ps Liberty limit at SS, the worst at 445 ps.
   * - ``izola_acl:electrical:capacitance/*``
     - One pin at 23.9 fF against 23.04 fF.
   * - ``izola_acl:electrical:port_buffers``
     - 7 ``scan_out`` ports driven by the last flop of their chain with no
       buffer.
   * - ``utilization``
     - 47.5% against 44%, from 9,305 um2 of routed cells in 19,582 um2 of
       free core. The outline proposed for RTL freeze reads 44.0%.
   * - ``floorplan-check``
     - The bucket channel holds 2 NOR2 gates of logic that does not serve
       its macros, placed there by the legalizer.
