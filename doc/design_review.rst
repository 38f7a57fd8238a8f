Izola-ACL design review
=======================

The plan was reviewed against the requirements alone, in three passes over
the design: ordinary operation, limits and mode changes, and budgets. The
cases it found were worked through the plan, and the plan was fixed as the
first table shows. In both tables the last column names the test or run
that covers the case and gives its outcome where a run record holds it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - A configuration read of source level 1 at E3 has its word on the
       macro output only until E4, but read-back was inserted at E12, so
       the word was lost.
     - serious
     - The previous content is captured into bits 255:0 of the packet's
       stage register at the edge after an SRAM read, and at the access
       edge for flop tables.
     - Bench run ``readback``, which writes and reads back a known word in
       every table and checks the previous content. It passed at sign-off
       on RTL and on both netlists in run 21 (base) and run 23 (logging,
       with ``readback_base``).
   * - 2
     - With all logic in the planned 76 um band, the band runs near 57%
       and the east end 56 to 68% locally, rising to 69 to 83% with the
       logging revision in an outline frozen from the base revision.
     - serious
     - Each floorplan region gets a density budget, the late vector stages
       are spread along the band, and the logging revision is placed in the
       proposed outline before it is frozen.
     - Region densities at placement. Every region was under its budget in
       both revisions (runs 4 and 5), and with the logging revision in the
       proposed outline (run 8). The floorplan check holds the budgets. It
       passed for the base revision in run 21 and failed for the logging
       revision on chain length in runs 22 and 23, against release 1.0's
       band of 540 to 660 flops. It passes both revisions from release 1.1
       on.
   * - 3
     - The plan puts about 100 mW in the block, about 3 W/mm2 over the trie
       pairs, but one feed point per 50 um bump read 2.7% at 1.6 W/mm2 on
       this kit. The limits also counted the specification's macro power
       on top of the views' own 2.9 mW.
     - serious
     - Each bump is modelled as points on the M9 straps under its 16 um
       pad. The drop is estimated on the floorplan. Each macro counts at
       least the specification's power, adding only the shortfall. Write
       data is held still when no write is pending. The limits no longer
       add macro power.
     - Early IR estimate on the placed base revision: 0.96% VDD and 0.81%
       VSS (run 3). Sign-off IR: 0.90% for the base revision (run 21, with
       the frozen outline's feed points) and 0.98% for the logging
       revision (run 23). Sign-off's workload power was 80.9 mW (run 21)
       and 81.9 mW (run 23).
   * - 4
     - The two tables hold 1,024 entries, but random pair sets fail to
       place at 894 to 951 pairs (mean 921 over 40 trials), so a full
       table cannot be loaded.
     - serious
     - The specification states the capacity that software can rely on
       (768 pairs), and each table's hash has a writable seed for
       rehashing.
     - ``test_random_pair_sets_place_up_to_capacity`` in
       ``model/test_model.py`` places 40 random sets of 768 pairs without a
       rehash, with the first failing fill at 890 to 958 pairs (mean 920).
       Bench run ``capacity`` with the pair table at that fill passed at
       sign-off in run 21.
   * - 5
     - With ``rst_n`` low at edge T only, ``rst_q`` cleared E0 at T+1
       together with the later stages, so the header accepted at T+1 was
       lost. A configuration packet in flight still wrote its table at
       T+1.
     - serious
     - E0 loads ``hdr_in_valid & rst_n`` and is never cleared. ``rst_q``
       clears E1 to E12 and the control registers and qualifies every
       table write enable.
     - Bench runs ``reset_short`` and ``reset_long`` in mid-traffic with
       writes in flight and a header in the first cycle after each release.
       Both passed at sign-off in run 21, and the logging bench's
       ``reset`` and ``reset_short`` in run 23.
   * - 6
     - The logging revision's sampling LFSR was not reset, so gate
       simulation from random flop states, or a lock-up state, gives a
       sampling sequence other than the model's.
     - serious
     - The LFSR resets to a fixed non-zero seed with the control registers.
     - The logging bench's ``reset`` run checks the first twelve lookups
       after each of six resets against the sequence from ``16'hACE1``.
       With ``sampling`` and ``reset_short`` it passes on RTL from all
       ones and from three random starts (Verilator
       ``+verilator+rand+reset``, rerun on 05a4bf7). Sign-off's gate
       simulation ran every logging run on the synthesized and the final
       netlist from all ones and from three random starts, and passed in
       run 23.
   * - 7
     - In ``func`` the ``scan_out`` pins are driven by functional flops and
       ``test_mode`` had no budget, while the limits hold every port in
       every mode. The base revision's log fields are constant outputs.
     - moderate
     - The test pins get 470 ps delays in both modes beside the case
       analysis. The constant output bits are listed with their reason.
     - ``signoff run --early`` in both modes in CI. Sign-off times both
       modes and passed in run 21 (base) and run 23 (logging).
   * - 8
     - With the shift SDC read by the flow, an ICG whose test enable is held
       at 1 passes no edge in OpenSTA, so about 6,700 gated flops go
       untimed and the chains get no hold repair until sign-off.
     - serious
     - The flow reads one SDC with both clocks and with ``scan_en`` and
       ``test_mode`` free. Sign-off times each mode by case analysis.
     - Shift-mode hold in run 7: +7.2 ps at FF and +16.4 ps at SS after
       the clock tree, and +1.6 ps at FF and +3.4 ps at SS on the routed
       design. Sign-off's slack check, which times both modes at both
       corners, passed in runs 21 and 23, and the project's shift check
       kept setup and hold checks on every scan flop at SS and FF in both
       runs.
   * - 9
     - The class maps put ``rd_out`` and ``wd_in`` on every M4 track. A
       6 um channel leaves about 766 escape tracks for a 12.24 um pin block
       that needs 512 for ``rd_out`` and at least 642 for ``wd_in``, before
       power, vias and hold buffers.
     - serious
     - The rule channel is about 20 um wide, and the class maps are flipped
       so that ``rd_out`` is at the top, next to the encoder.
     - Global route with no overflow and detailed route with no markers.
       Run 7 routed globally with no overflow once M6 and M7 kept more
       tracks, and detailed routing ended with 0 violations. Runs 21 and
       22 had no overflow either, and sign-off's router check read 0 in
       runs 21 to 23.
   * - 10
     - The limits allow 100,000 and 108,000 cells, twice the estimates of
       50,000 and 54,000, so the size check passes far above them.
     - moderate
     - No change. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. ``RANGE_ENTRIES``
       brings the count nearest 50,000, and utilization binds the area.
     - Cell count at the first synthesis (run 1): 45,922 at 32 range
       entries and 49,388 at 48, so ``RANGE_ENTRIES`` is 48.
   * - 11
     - The outline was sized from 7,500 um2 of scan netlist. Routing growth
       of 8% to 24% and hold buffers on the 2,312 macro inputs give about
       8,700 um2, which reads 51% in 248 x 155 um.
     - moderate
     - The plan expects 8,700 um2 (core about 256 x 160 um, band 76 um),
       and the outline is fixed from the routed area of the first full
       pass.
     - Routed cell area of the first full pass. Run 7 routed 9,305 um2,
       47.5% of the 19,582 um2 of free core in its outline, and the core
       was frozen at 262.33 x 162.00 um from it. In that core run 21 reads
       41.5% and run 23 43.9%.

Further cases
-------------

Four more cases were found while the specification was written. Their fixes
are described in Izola-ACL specification, Design decisions.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - The shift sign-off mode held ``scan_en`` at 1. The ICGs then pass no
       edge in OpenSTA, so the gated flops (9,573 of the 10,289 scan flops,
       the 6,656 vector flops among them) got no ``scan_clk`` and their
       shift hold was never checked.
     - serious
     - The shift mode sets only ``test_mode`` and leaves ``scan_en`` free.
     - ``checks/shift_checked.tcl``: every one of the 10,289 scan flops
       kept setup and hold checks on ``scan_clk`` in shift at SS and FF in
       run 7, and every scan flop did again in runs 21 and 23. With a
       copy of the SDC that also holds ``scan_en`` at 1, the same check
       fails on run 32's placed database with 19,257 of the 20,578 data
       and scan pins unchecked (``tests/test_shift_checked.sh``, part of
       ``make own-checks``).
   * - 2
     - Seeds written one edge after acceptance, with the control registers,
       would change the buckets read by the five lookups accepted just
       before the seed write.
     - serious
     - Seeds are written at E7 from the packet's own stage.
     - Bench runs ``seeds`` and ``collide``. Both passed at sign-off in
       run 21.
   * - 3
     - With a seeded XOR or CRC fold, keys that share a bucket under one
       seed share it under every seed, so rehashing cannot cure a failed
       insert. With one fold for both tables, the tables act as 256 groups
       of four entries.
     - serious
     - Each table has its own Toeplitz hash of the key with its own 30-bit
       seed.
     - Three tests in ``model/test_model.py`` pass.
       ``test_seeds_partition_keys_differently`` requires that under 2% of
       the key pairs sharing a bucket under one seed share one under
       another (3,000 random keys).
       ``test_random_pair_sets_place_up_to_capacity`` finds the first
       failing fill at 890 to 958 pairs.
       ``test_rehash_places_a_set_the_reset_seeds_cannot`` places five
       keys after a rehash. Bench run ``capacity`` passed at sign-off in
       run 21.
   * - 4
     - The mesh was sized for 3 W/mm2 over the trie pairs, but the planned
       band draws about 71 mW over 256 x 76 um with the logging revision,
       or 3.6 W/mm2.
     - serious
     - The grid is sized for the densest logic, the logging revision's
       east end, at about 5.5 W/mm2.
     - Early IR estimate at placement: 0.96% VDD and 0.81% VSS for the
       base revision (run 3). Sign-off IR: 0.90% for the base revision
       (run 21) and 0.98% for the logging revision (run 23).

Review of the release 1.1 outline
---------------------------------

The plan's section on release 1.1 was reviewed against the requirements
alone, looking for faults at the budgets and at the limits. The fixes are
in the plan and in Izola-ACL specification, Outline.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 12
     - The die shrinks by about 9 um and the 513 east pins move west,
       while the requirements fix the outline and pins at RTL freeze. A
       chip that carries the 1.0 base revision cannot take a 1.1 logging
       revision in the same place.
     - serious
     - Release 1.1 is a new freeze of the outline for both revisions
       together, and both are signed off and handed over again. Release
       1.0 stays buildable from a22731f, and the integration notes say
       which outline and abstract go with which release.
     - The hand-off of runs 43 and 44 found the two 1.1 revisions' 1,065
       pins alike. ``tools/pin_moves.py`` on the 1.0 and 1.1 abstracts found
       the 513 east pins of both revisions moved 9.45 um west and no other
       pin moved (Izola-ACL integration notes, Outlines and releases).
   * - 13
     - At 4,696 sites the base revision may grow only 0.6% before it
       passes 45%, and the logging revision may shrink only 0.6% before
       it falls under 47%, while 1.0's routed area moved by about 0.5%
       from run to run. A width fixed before routing can leave one
       revision outside its band.
     - serious
     - Both revisions are routed at 4,696 sites first, and the width is
       then fixed from their routed areas. Cells are never added and
       logic never cut to move the figure.
     - Utilization after the ECO at 4,696 sites: 44.4% base (run 40) and
       46.8% logging (run 41), so the logging revision fell under its
       band there. The width was fixed at 4,683 sites, the window's lower
       end, and the release run read 44.6% (run 43) and 47.2% (run 44).
   * - 14
     - The 1.1 die is 1.546 to 1.555:1 across the window, under the
       requirements' "about 1.6:1" at its lower end.
     - minor
     - The die ratio is quoted, and widths of 4,695 sites or more are
       preferred where the areas allow.
     - The floorplan check reads the die ratio (1.546:1 at 4,683 sites,
       runs 43 and 44) against 1.54 to 1.65. The areas leave no width of 4,695 sites or
       more where the logging revision reaches 47%.
   * - 15
     - The first die-area goal (42,770 to 43,015 um2) also passed 4,709
       sites, where the logging revision would read under 47%.
     - minor
     - The goal is the whole-site window, 4,683 to 4,708 sites or
       42,777 to 43,003 um2.
     - The die-area goal of the locked limits (42,777 to 43,003 um2)
       passed in runs 43 and 44 with 42,778 um2.

Review of the release 1.2 ECO
-----------------------------

The plan's section on release 1.2 was reviewed against the requirements,
the plan and the released interface, looking for faults in ordinary
operation, at resets and mode changes, and against the budgets. The fixes
are in the plan, in Izola-ACL interface, Slot disable, and in Izola-ACL
specification, Release 1.2 ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 16
     - The first draft put the disable bits in control word bits 9:2. A
       1.1 driver that writes enable 1 and leaves bits 255:2 as its packet
       buffer holds them (all ones, say) writes a clean control word in
       1.1, since a narrow table ignores the unused bits, while in 1.2 the
       same packet would disable all eight slots.
     - serious
     - The bits live in a new one-word table 19, a no-op in 1.1, reset to
       0 with the control word. Tables 20 to 31 stay no-ops.
     - Bench run ``slot_off`` of both ECO configurations: control writes
       with all of bits 255:2 set leave every slot enabled, reads and
       writes of table 19 with junk in bits 255:8 follow the
       previous-word rule, and tables 20 to 31 (and opcodes 2 and 3 to
       table 19) touch nothing. The run fails on the 1.1 RTL (244 failed
       checks in the base revision, 388 in the logging revision).
   * - 17
     - The ECO repaired hold on placement estimates and went straight from
       route to fill. A path between two neighbouring new flops repaired to
       10 ps can end near 2 ps once routed, and existing sinks on a clock
       net that gained pins get new arrivals that nobody repairs.
     - moderate
     - The ECO repairs with 1.1's closure margins (14 ps hold target, 30%
       slew margin, changed nets estimated), its repair set takes every
       pin of a cell on a clock net that gained sinks, and after routing
       it extracts, checks hold at FF and runs one buffer-only round if an
       endpoint is under 10 ps.
     - The ECO's log: in run 49 the repair set read +14.4 ps before the
       route and -1.5 ps after it (a new flop's scan input), the round's
       two delay cells took it to +18.4 ps, and sign-off read hold at FF
       +10.8 ps (run 50: +15.8, -0.1, +18.3 and +10.5 ps). In the release
       ECOs, runs 51 and 52, hold after the route was +8.3 and 0.0 ps, the
       rounds added one and three delay cells, and sign-off read +10.9 and
       +10.5 ps at FF, passing hold in every mode and corner; runs 55 and
       56 of the release build repeat them with the same SPEF.
   * - 18
     - Fill was removed only where the new cells go, and repair ran after
       the only legalisation. Its buffers land on sites still covered by
       fill, and a sizing repair widens a locked start cell into its
       neighbour.
     - moderate
     - Fill is removed in a window around each new cell, repair buffers
       and sizes new cells only, and the legaliser then moves only the new
       cells, with every start cell locked. The ECO fails if any start
       cell's master or place changed.
     - Sign-off's ``frozen`` check on runs 49 and 50: placement, clock
       tree, pins, pin order, ports and outline unchanged (the clock tree
       with the 17 listed new sinks), ``cells_moved`` and ``cells_resized``
       0; ``placement`` (legal, taps) passed. The check failed only on its
       exception list, which named fill; without it ``frozen`` passed on
       runs 51 and 52, and on runs 55 and 56 of the release build.
   * - 19
     - One new flop in each of the 16 location-stitched chains would add
       two nets of 150 to 240 um across the band to each chain that serves
       the east end, about 2.5 to 3 mm of scan wire.
     - moderate
     - The new flops join the four chains that pass nearest to them, four
       to a chain. The chains may then be five flops apart, and the
       floorplan check takes that band on the ECO'd databases.
     - Floorplan check on the ECO'd databases (runs 49 to 52): chains of
       643 to 647 and 685 to 689 flops, within five of each other, and its
       test fails copies with a chain six flops over (649, 691). Scan shift
       simulation through all 16 chains of runs 49 to 52: 0 mismatches.
