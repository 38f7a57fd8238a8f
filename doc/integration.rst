Izola-ACL integration notes
===========================

Izola-ACL sits between the parser and the next block of one port direction.
It takes a 512-bit header vector on its west edge in every cycle, with no
backpressure, and returns it on its east edge 12 cycles later with the
verdict in bits 511:448. The header pins line the west and east edges beside
the logic band along the south, so the parser abuts the west edge and the
next block the east edge. The clock, reset and scan pins form one group near
the middle of the south edge, and the north edge, lined by the SRAM macros,
has no pins. The behaviour at the ports is defined in Izola-ACL interface and
the internals in Izola-ACL specification.

Every measured figure names its run, as numbered in Izola-ACL runs. These
notes are written for release 1.2. Its figures come from runs 55 (base)
and 56 (rule logging), the release 1.2 ECOs, made by one ``make signoff``
of a40076f from a clean checkout in an empty build folder after it rebuilt
release 1.1 as runs 53 and 54, and signed off by ``make signoff`` of
60b91f2 over that build. Figures of earlier releases name
their runs where they are kept for comparison.

Revisions
---------

Both revisions are built from the same RTL, and both deliver a cell named
``izola_acl``. The rule-logging revision is built with ``IZOLA_RULE_LOG``
defined. It lets software mark rules for logging and reports, for a sample
of the lookups, the first marked rule that applies (Izola-ACL interface,
Rule-logging revision). The outline, the macro placement and the pins are
the same in both, so the chip can take either without changes at the
boundary.

=============  =================  ==================  =================  ==========  ======
Revision       Build name         Define              Cells (synthesis)  Scan flops  Run
=============  =================  ==================  =================  ==========  ======
base           ``izola_acl``      none                49,705             10,305      run 55
rule logging   ``izola_acl_log``  ``IZOLA_RULE_LOG``  52,595             10,978      run 56
=============  =================  ==================  =================  ==========  ======

The cell counts are the synthesized netlist's instances of the patched
release 1.2 RTL without the 14 SRAM macros; the 16 flops of table 19 and
its copies are among the scan flops. The first stepping takes the base revision, because the format
of the log record still awaits the cloud operator's approval. Choose the
logging revision only once the DPU uses rule logging. Software written for
the logging revision also runs on the base revision, where the log opcodes
leave the packet unchanged and the ``log`` and ``log_rule`` bits read 0.

Outlines and releases
---------------------

Each release freezes one outline and one set of pins for both revisions,
and its two revisions are pin-identical (``checks/pin_compare.py`` in the
hand-off of each release run). A chip takes the abstract (LEF) and views of
one release only. Revisions of different releases do not fit the same
place: a chip that carries the 1.0 base revision takes the 1.0 logging
revision, and release 1.0 stays buildable from its commit.

=======  =======  ====================================  ====================================
Release  Commit   Core                                  Die
=======  =======  ====================================  ====================================
1.0      a22731f  4,858 sites, 262.332 x 162.00 um      266.652 x 166.32 um (1.60:1)
1.1      f97a3a4  4,683 sites, 252.882 x 162.00 um      257.202 x 166.32 um (1.546:1)
1.2      60b91f2  1.1's                                 1.1's
=======  =======  ====================================  ====================================

Release 1.1 takes 9.45 um (175 sites) out of the strip east of the macro
wall. The west and south pins keep their positions, and the east pins keep
their y positions and order and move west with the edge.
``tools/pin_moves.py`` on the abstracts of the two releases (runs 36 and 37
against runs 43 and 44) gives the same moves in both revisions:

==========  ====  ===============  ===============
Edge        Pins  Moved in x (um)  Moved in y (um)
==========  ====  ===============  ===============
west        513   0                0
south       37    0                0
east        513   -9.45            0
==========  ====  ===============  ===============

The two 1.1 revisions are pin-identical, 1,065 pins alike by
``checks/pin_compare.py`` in the hand-off of runs 43 and 44 and again in
that of the release build, runs 45 and 46, whose views are the same files
as runs 43 and 44's (SPEF and GDS dates aside).

Release 1.2 is release 1.1 with table 19 (slot disable) added by a
functional ECO to both revisions' final databases. Outline, pins and
macros are 1.1's, and so is the place of every cell of 1.1. The views of
1.2 are built from the ECO'd databases and replace 1.1's whole: a chip
takes the LEF, netlists, SPEF, Liberty and SDC of one release and one
revision together, and both revisions from one release. The pins do not
move: ``checks/pin_compare.py`` found the 1,065 pins of each 1.2 revision
(views of runs 55 and 56) alike with 1.1's (runs 53 and 54) and alike
between the two 1.2 revisions, so a chip laid out with the 1.1 revisions
takes the 1.2 revisions in the same place. The port budget table (Port
budgets) is now generated from the 1.2 views; the clock insertion at the
ports moved by at most 0.8 ps.

Slot disable (release 1.2)
--------------------------

Software can take one VPC slot out of service while it rewrites that
slot's root words and bucket pairs, and the other seven slots keep
carrying traffic (Izola-ACL interface, Slot disable). The sequence is:

#. write table 19 with bit s set (and the other slots' bits as they are);
#. rewrite slot s's root words (tables 4 and 8) and bucket pairs (tables
   12 and 13);
#. write table 19 with bit s clear.

Lookups of slot s accepted between the two writes get the default verdict
with match, hit, rule, class and groups 0, as with lookups disabled, and
are never logged. A lookup accepted before the first write sees none of
the rewrite, and one accepted after the last write sees all of it. Table
19 resets to 0, so software written for 1.1, which has no reason to write
it, sees no change. The word is separate from the control word, because a
1.1 driver may leave any value in the control word's unused bits 255:2.

Clocks and modes
----------------

============  ========  ==============================================
Clock         Period    Use
============  ========  ==============================================
``clk_core``  941 ps    every flop and macro while ``test_mode`` is 0
``scan_clk``  10 ns     every flop and macro while ``test_mode`` is 1
============  ========  ==============================================

``clk_core`` must also clock the parser and the next block, because the
header crosses both edges without synchronization. ``scan_clk`` comes from
the tester and can be left still in functional use.

==========  =============  ===========  ============  =======================
Mode        ``test_mode``  ``scan_en``  Clock         Timed in sign-off mode
==========  =============  ===========  ============  =======================
functional  0              0            ``clk_core``  ``func``
shift       1              1            ``scan_clk``  ``shift``
capture     1              0            ``scan_clk``  ``shift``
==========  =============  ===========  ============  =======================

Sign-off's ``shift`` mode holds only ``test_mode`` at 1 and leaves
``scan_en`` free, so the shift and the capture cycles are both timed at
100 MHz in it.

The two clocks meet in a plain AND-OR mux near the south pin group, and one
tree drives every flop and the 14 macro clock pins from there. The mux is not
glitch-free, so ``test_mode`` must change only while both clocks are held
low. ``test_mode`` is static and is tied or driven low in functional use, as
is ``scan_en``. ``scan_en`` is the shift enable of every scan flop and also
the test enable of every clock gate. Capture runs on ``scan_clk`` as well, so
scan tests run at 100 MHz and there is no at-speed test.

Port budgets
------------

The constraints of the project give each port the share of the cycle that
lies outside the block. The delays count from the mean arrival of the clock
at the port registers, not from the ``clk_core`` pin. The clock tree of the
chip should therefore balance the registers of the parser and the next block
against the port registers, which sit a whole insertion delay behind the
``clk_core`` pin.

====================================  ============  ========  ========  ======
Ports                                 Clock         Max (ps)  Min (ps)  Mode
====================================  ============  ========  ========  ======
``hdr_in_valid``, ``hdr_in_data``     ``clk_core``  380       0         func
``hdr_out_valid``, ``hdr_out_data``   ``clk_core``  420       0         func
``rst_n``                             ``clk_core``  470       0         func
``test_mode``, ``scan_en``            ``clk_core``  470       0         func
``scan_in``, ``scan_out``             ``clk_core``  470       0         func
every signal port                     ``scan_clk``  470       0         shift
====================================  ============  ========  ========  ======

Every input is taken as driven by a ``BUFx4_ASAP7_75t_L`` and every output
as loaded with 4 fF. The parser thus has 380 ps from its clock edge to the
west pins, and the next block receives the header with 420 ps of the cycle
left. A minimum of 0 means an input may change right after the edge.

The generated SDC files of the views restate these budgets against the clock
at the pin, so each number includes the insertion delay of its corner. STA
takes the late arrival for maximum delays and the early one for minimum
delays, and so do these files. All figures below are in ps and come from
the views of runs 55 and 56 (the release 1.2 ECOs). The table is generated
from those SDC files by ``tools/port_budget_table.py`` (``make
hand-off-eco1``).

.. include:: port_budgets.rst

A header input maximum is thus the latest time after the edge at the
``clk_core`` pin at which a bit may reach the west pin, and the minimum is
the earliest time at which it may change. The Liberty models carry the same
insertion delay inside every arc (see Hand-off views).

Reset
-----

``rst_n`` is active low and synchronous to ``clk_core``. The block has no
reset synchronizer, so ``rst_n`` must come from a flop in the ``clk_core``
domain, such as the reset synchronizer of the chip. It is sampled at every
rising edge. While it is low no header is accepted, the headers in flight
are dropped, and ``hdr_out_valid`` goes low one edge later. A reset of one edge
has the same effect as a longer one. The outcome for every header in flight
is given in Izola-ACL interface, Reset.

======================================  ==============================
State                                   After a reset
======================================  ==============================
control word                            enable 0, ``default_deny`` 1
slot disable word, table 19 (1.2)       0, every slot enabled
extractor offsets                       0
hash seeds                              ``30'h2A5C3E71``, ``30'h1D3B96C5``
sampling word (rule logging)            0
sampling LFSR (rule logging)            ``16'hACE1``
SRAM tables, port ranges, deny mask     kept, unknown after power-up
log mask (rule logging)                 kept, unknown after power-up
======================================  ==============================

After power-up, ``rst_n`` must be low for at least one ``clk_core`` edge,
with the clock running, before the outputs are used. The first legal access
is the header presented at the first edge with ``rst_n`` high, which is
accepted and processed normally. Lookups start disabled, so every lookup
leaves with a deny verdict until software has loaded the tables and enabled
lookups. Configuration packets travel in the header stream and see the
writes of every packet accepted before them, so the load needs no waits. The
first load goes in this order.

1. Write the extractor offsets. The seeds may keep their reset values.
2. Write every word of the port ranges, both tries, both bucket tables, the
   rule maps, the class maps and the deny mask (and the log tables in the
   logging revision). Unused range and bucket entries are written with
   valid 0.
3. Write the control word with enable 1 and the required default verdict.

With ``RANGE_ENTRIES`` at 48, a full load is 3,252 packets in the base
revision and 3,255 in the logging revision, or about 3.1 us back to back.
After a later reset the SRAM tables, the ranges and the deny mask keep
their content, but the offsets, any changed seeds, the slot disable word,
the sampling word (rule logging) and, last, the control word must be
written again, and so must every word whose write packet had not left
when the reset came. Pair updates and rehashing are described in
Izola-ACL interface, Bucket tables and Ordering.

The SRAM write enables are not blocked in test mode, and the flop tables sit
in the scan chains. After a scan test, hold ``rst_n`` low and load every
table again.

Scan
----

Every flop is an ``SDFH`` scan flop, and chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched by location after placement, so
their lengths and order belong to the netlist of each run. Each chain starts
at a header input register and ends at a header output register. The SRAMs
are not in the chains.

==============  ============  =====  ==================================  ======
Revision        Chains        Flops  ``scan_out`` after a full load      Run
==============  ============  =====  ==================================  ======
base            1, 5, 8, 10   647    complement of what ``scan_in`` fed  run 55
base            15            644    what ``scan_in`` fed                run 55
base            others        643    complement of what ``scan_in`` fed  run 55
rule logging    1, 5, 8, 10   689    complement of what ``scan_in`` fed  run 56
rule logging    7, 15         686    what ``scan_in`` fed                run 56
rule logging    others        685    complement of what ``scan_in`` fed  run 56
==============  ============  =====  ==================================  ======

Release 1.2 stitched the 16 new flops of table 19 and its copy into
chains 1, 5, 8 and 10, four to a chain, so those chains are four flops
longer than in release 1.1 (Izola-ACL specification, Release 1.2 ECO).

``SDFH`` has only a QN output, so every flop inverts the bit it passes on.
With no inverter between flops, a chain of odd length hands out the
complement of its input, and neighbouring flops hold opposite polarities.
The pattern generator must take each flop's polarity from the delivered
netlist. A full load takes as many ``scan_clk`` cycles as the longest chain
has flops (647 in the base revision, 689 in the logging revision). The
netlists of runs 55 and 56 shift a random pattern through all 16 chains
in simulation with no mismatch (1,087 and 1,086 bits).

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, with no power gating.
The mesh is on M8 (horizontal) and M9 (vertical), which carry no signals. The
M9 straps are 1.6 um wide on a 6.25 um pitch for each rail, VDD and VSS
alternating, and they are the supply pins of the block (see Pins). The chip
places its bumps straight over them.

The IR figure assumes the bumps of each rail on a 50 um pitch, each a 16 um
pad, with the VSS bumps offset from the VDD bumps by half a pitch in both
directions and one VDD bump at the die centre. Each VDD pad covers three
VDD straps and each VSS pad two VSS straps. The analysis is static and holds
the M9 straps under each pad at the supply. With another bump pitch or map
the figure changes. The feed points can then be rewritten from the routed
database with ``flow/scripts/bump_sources.py`` (``--pitch``,
``--vdd-origin``) and the IR check run again.

====================================  ========  ================  ======
Figure                                Limit     Measured          Run
====================================  ========  ================  ======
Power in the workload, TT, base                 81.4 mW           run 55
of which the 14 SRAM macros                     43.1 mW           run 55
Static IR drop, worse rail, base      2%        1.08%             run 55
Power in the workload, rule logging             81.5 mW           run 56
of which the 14 SRAM macros                     43.1 mW           run 56
Static IR drop, rule logging          2%        0.94%             run 56
====================================  ========  ================  ======

The drop counts from the pads to the cells. The requirements give 2% of the
supply on each rail to the whole path, and the block uses at most 1.08% of
it, so the chip must keep its own drop, from the supply through the package
and the bumps to the pads, within the remaining 0.92%. The macro power is
what the typical-only fakeram views state, raised to the 3.0 mW of the
requirements for each rule map, so the power and the IR drop are estimates.
The activity comes from a simulation without cell delays and leaves out
glitch power.

Hand-off views
--------------

``make views`` builds the views of every revision that has a routed
database into ``build/views/<revision>/``, and ``make hand-off`` adds the
port check, the pin comparison between the revisions, the tests of both
checks on damaged copies of the views, and the pin table. ``make
hand-off-eco1`` builds the release 1.2 views from the ECO'd databases into
``build/views/eco1/<revision>/`` with the same checks. The release 1.2
views were built from the databases of runs 55 and 56 by that run's
``make signoff``. Their ports agree in every view, and their 1,065 pins
are alike between the two revisions and with release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - View
     - Files
     - Corners
     - Rests on
   * - Layout
     - ``izola_acl.gds``
     -
     - The routed layout. The fakeram macros have no layout in the kit and
       appear as black boxes.
   * - Abstract
     - ``izola_acl.lef``
     -
     - Outline, signal pins, the M9 straps as supply pins, every occupied
       layer blocked.
   * - Netlists
     - ``izola_acl.v``, ``izola_acl_pg.v``
     -
     - Gates with the scan chains. The first has no supplies and no tap,
       fill or decap cells, and the second has every cell with ``VDD`` and
       ``VSS`` for LVS.
   * - Parasitics
     - ``izola_acl_ss_100c.spef``, ``izola_acl_ff_0c.spef``
     - SS, FF
     - One extraction with the single RC model of the kit, filed under both
       corner names without scaling.
   * - Timing models
     - ``izola_acl_ss_100c.lib``, ``izola_acl_ff_0c.lib``
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
     - The routed block with that SPEF, written in a session of its own for
       each corner from the clock definitions alone (no driving cell). Both
       clocks in one cell, the block's insertion delay in every arc, no OCV
       derates and no clock uncertainty. Setup and hold are scalar for an
       ideal input edge.
   * - Constraints
     - ``izola_acl_func_<corner>.sdc``, ``izola_acl_shift_<corner>.sdc``
     - SS, FF
     - The constraints of each mode, with the budgets restated against
       the clock at each pin (see Port budgets).
   * - Model check
     - ``model_check.txt``
     - SS, FF
     - Model arcs against the timing of the routed block.

The views have no typical corner. The SRAM timing in every view rests on
the typical-only fakeram views, and the constraints derate the SRAM delays
by 10% in place of the 5% used elsewhere, so every figure through an SRAM
is an estimate. The clock pins of the models also carry
``min_clock_tree_path`` and ``max_clock_tree_path``. OpenSTA takes those
off the arcs while the clock of the chip is ideal and leaves the arcs alone
once it is propagated.

The model check compares every port arc of the models with the routed block
in the conditions of the model, and again with the OCV derates of the
functional constraints applied to the block. The table gives the largest
difference of each, in ps, with its arc.

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 22 14 22

   * - Revision
     - Corner
     - Against the block
     - Arc
     - Against the derated block
     - Arc
   * - base
     - SS
     - 10.3
     - ``clk_core`` to ``hdr_out_data[255]``, rise
     - 33.3
     - hold of ``hdr_in_data[511]``, fall
   * - base
     - FF
     - 4.7
     - ``clk_core`` to ``hdr_out_data[255]``, rise
     - 17.9
     - hold of ``hdr_in_data[511]``, fall
   * - rule logging
     - SS
     - 10.4
     - ``clk_core`` to ``hdr_out_data[255]``, rise
     - 34.1
     - hold of ``hdr_in_data[255]``, fall
   * - rule logging
     - FF
     - 4.8
     - ``clk_core`` to ``hdr_out_data[255]``, rise
     - 18.7
     - hold of ``hdr_in_valid``, fall

The figures are from the views of runs 55 and 56.

Against the block, setup and hold agree exactly and the clock-to-output
arcs of the model are later. Against the derated block the model asks for
less setup and hold and gives its outputs earlier. The chip must cover that
difference with its own derates or with margin at the boundary.

Inside the block, hold at FF is +10.9 ps in the base revision (run 55)
and +10.5 ps in the logging revision (run 56). The block keeps at least
10 ps on purpose, because flat timing of the chip with the block's netlist
and SPEF can read hold inside the block a few ps worse than the block
alone. Release 1.0 ended under it (+9.8 and +7.8 ps, runs 36 and 37);
release 1.1 reads +11.5 and +10.5 ps (runs 45 and 46), and the release 1.2
ECO checks hold at FF after its route and mends any pin under 10 ps with
one buffer-only round.

Pins
----

The table below is generated from the LEF abstract of the base revision's
release 1.2 views by ``tools/pin_table.py`` (``make hand-off-eco1``). The
logging revision's pins and both revisions' release 1.1 pins are the same
by ``checks/pin_compare.py``.

.. include:: pins.rst
   :start-line: 4

Known limits
------------

The full list of open items, with their causes, is in Izola-ACL release
notes.

* Release 1.0 was not signed off at every target (utilization 41.7% and
  44.1%, and the logging revision's chains outside the floorplan check's
  band). Releases 1.1 and 1.2 meet every target; their sign-off results
  are in Izola-ACL release notes.
* The SRAM views are typical only, and the macros have no layout. Timing
  through the SRAMs at SS and FF, the macro power and the IR drop are
  estimates.
* The views have one RC model for both corners, and timing models without
  OCV derates or clock uncertainty (see Hand-off views).
* The IR drop rests on an assumed bump map (see Power). Dynamic drop is not
  measured.
* The clock mux is not glitch-free, so ``test_mode`` may change only while
  both clocks are held low.
* The bucket tables were shown to place 40 random sets of 768 pairs without
  a rehash in the reference model's test. Structured sets can need a rehash
  (Izola-ACL interface, Bucket tables).
* Scan tests run at 100 MHz only, and the SRAMs have no test of their own.
