Closure of the base revision in the frozen outline
==================================================

Run 7 missed setup by 94.1 ps at SS, clock slew at TT, port skew and the
electrical rules. Before changing anything we read the routed database of
run 7 against its sign-off extraction and against the global-route estimate
of the same design. The figures below come from those sessions, the flow's
logs and the sign-off reports.

What run 7 showed
-----------------

The 20 worst setup endpoints lost 80.0 ps on average between global route
and sign-off. Of that, 71.7 ps was data-path delay, 9.6 ps a later launch
clock and 0.9 ps the capture clock. Lengths and resistance of the long nets
agreed within 8%, but extraction gave the M4 to M7 routes 11 to 33% more
capacitance per micron than the estimate (0.19 to 0.22 against 0.15 to
0.17 fF/um), and their weak drivers turned that into delay::

    net8231   193 um (91 um on M6)   C 40.3 fF extracted, 32.8 fF estimated   +34.3 ps
    net8305   200 um (M7, M5)        C 43.7 fF extracted, 32.9 fF estimated

The worst write-data path (into ``u_src_walk.u_level2`` ``wd_in[115]``)
covered 553 um of wire for a 160 um straight line, because the gate that
zeroes the write data sat at x = 248 um, east of the wall, while its pin is
at x = 97.8 um. The SRAM clocks were not the cause of the correlation loss
(the capture clock moved by -4.9 to +6.6 ps), but every one of the 14 SRAM
clock pins was above 60 ps of slew at TT. Each was fed by one BUFx8 near
the band driving up to 204 um of wire (296 ps at TT). The other clock-slew
group was stage 6's first slice, whose leaf buffers stood in the 6 um trie
channel while most of its registers sat in the rule-map channel 55 um away.
The output register was clocked 39 ps before the input register on average.

Fixes
-----

=====================================  =====================================================
Class                                  Change
=====================================  =====================================================
Setup, write data                      ``write_gates.tcl`` moves every gate that drives one
                                       write-data pin beside that pin after global placement
                                       (2,176 gates).
Setup, correlation                     ``wire_rc.tcl`` raises the capacitance of M4 to M7 by
                                       25% and the placement wire by 10% in every estimate.
                                       Repair aims 30 ps above zero.
SRAM clocks                            A buffer every 40 um from the tap to each SRAM clock
                                       pin, then useful skew between the SRAM's in and out
                                       setup slack, later only while its input hold keeps
                                       20 ps.
Clock slew                             Sink clusters of at most 10 sinks within 30 um, and a
                                       buffer every 60 um on the tree's wires.
Port skew                              Port-register groups are delayed at their clock gates
                                       towards the latest group as built.
Hold                                   Hold repair after the tree may use the kit's delay
                                       cells (HB1xp67 to HB4xp67).
Electrical                             A buffer before each ``scan_out`` port that a tie cell
                                       drove. Repair keeps 20% slew and 10% capacitance margin.
Bucket channel                         Unrelated logic is moved out of the kept-out channels
                                       after legalization.
Last violations                        An ECO in the fill step repairs what extracted timing
                                       misses and routes the design again.
=====================================  =====================================================

Runs in the working checkout
----------------------------

Run 9 blocked the bucket channel for every placer with a hard blockage. The
legalizer then failed::

    [INFO DPL-0034] Detailed placement failed on the following 7 instances:
    [ERROR DPL-0036] Detailed placement failed.

Global placement leaves a few cells over the south macros, and with the
channel closed the nearest free site lay more than the legalizer's 100 rows
or 500 sites away. The channel went back to a soft blockage, and
``place_checks.tcl`` moves unrelated logic out after legalization, with
every other cell fixed and the channels blocked for that one pass. In run
10 it moved three cells out of the bucket channel, and the floorplan check
passed on the placed design (36.6% utilization at placement).

Run 11 stopped during the tree's repair. The port-register balance took its
aim afresh each round, so a group delayed by one buffer overtook it and the
aim rose from 442 to 510 ps in six rounds. The SDC had been read before the
balance, so the input registers' port delays still counted from the old
mean, and hold at their D pins read -145 ps. Trie SRAMs moved 100 to 164 ps
past the register mean at SS. Hold repair inserted 17,718 buffers. Run 12
kept the aim fixed, read the SDC again after the balance and let an SRAM
clock move later only while its input hold kept 20 ps. The port registers'
group means then lay between 431.6 and 462.2 ps at SS, but hold repair still
inserted 10,922 buffers, mostly on SRAM inputs, whose views ask for about
50 ps of hold. Run 13 allowed the kit's delay cells for that repair::

    run 12   [INFO RSZ-0032] Inserted 10922 hold buffers.
    run 13   [INFO RSZ-0032] Inserted 4202 hold buffers.
    run 7    [INFO RSZ-0032] Inserted 5447 hold buffers.

Run 13 reached global route with no overflow (26.5% of the routing
resources used). Repair after global route left setup at +5.6 ps (33
endpoints short of the 30 ps aim) and hold at +15.0 ps, with 464 more hold
buffers. Standard-cell area was 8,741 um2 (41.3%), SLVT 11.0%.

ECO trials on run 7's routed database
-------------------------------------

The ECO's extraction of run 7 gave the sign-off figure exactly (setup WNS
-94.1 ps, TNS -3,163.3 ps). Its repair reached +10.5 ps estimated with 99
resized cells (74 of them by threshold voltage), two clones and 16 hold
buffers. Routing only the touched nets did not work. Given a design with
wires, the detailed router assigned tracks to every net again, reached four
million violations in its first pass and stopped on signal 11 after 25
minutes. The ECO therefore removes every signal wire and routes the design
again along its guides. That second trial was stopped halfway through its
first pass (25,029 violations) to free the cores for the clean run below.

Clean make signoff (runs 14 and 15)
-----------------------------------

``make signoff`` ran from a fresh clone of ac42854 with an empty build
folder, both revisions side by side. The first pass stopped in the ECO at
``filler_placement`` (the fill step's environment has no ``FILL_CELLS``);
after that fix (373462d) the same checkout resumed at the finish stage. The
base revision routed in 33.6 minutes with 0 router violations; its
extraction in the ECO read setup +16.6 ps and hold -3.5 ps, and the ECO
inserted 35 hold buffers and routed again. The logging revision read +48.7
and +1.0 ps and took 5 hold buffers.

Sign-off then gave setup +37.0 ps at SS and hold +10.5 ps at FF for the
base revision (+47.0 and +6.9 ps for logging), but failed most other checks
for one cause: each SRAM clock-path buffer and port-delay buffer was created
with a net of its own instance name, so the netlist declares
``sram_clock_path_42`` twice and no simulator or LVS reads it::

    6_final.v:210349: error: 'sram_clock_path_42' has already been declared in this scope.

The net names were changed in ``cts_post.tcl`` afterwards and have not been
rerun. The sign-off router check also reads 34,394 violations (corner
spacing on M2 to M6) on the ECO's re-routed layout while the router
reported none; that cause was not found. Utilization reads 41.3% (base)
and 43.8% (logging) in the frozen outline, both under their targets.

Causes of run 14's failures, and the fixes
------------------------------------------

The sign-off router check of run 14 read corner-spacing and end-of-line
markers on M2 to M7 where the router had reported none. The sign-off
command's routing notes say that ``extract_parasitics`` drops the router's
patches from the database, and the ECO extracted the re-routed design for
its last report before it wrote ``6_1_fill.odb``. The ECO now writes the
database first (c7d2989). Run 7, which had no ECO, passed the same check.

Sign-off counted 1,056 registers on port paths in run 14, against 1,025
header registers in the project's own check. In ``func`` the scan ports
keep their 470 ps budgets, so each chain's first and last flop is a port
register too, and with the serpentine cut those were 32 flops anywhere in
the band; three lay more than 47.05 ps from the mean at SS. Since 901639b
each chain starts at the header input register nearest its ``scan_in`` pin
and ends at the header output register nearest its ``scan_out`` pin, and
the registers that ``rst_n`` and ``hdr_in_valid`` reach through logic join
the clock tree step's port-register balance. The chain lengths stay 643 and
644 flops.

Run 14 passed 6 of its 14 electrical items; its report was not kept, so the
failing items are not known by name. The ECO now counts Liberty's slew,
capacitance and fanout violations with the routed parasitics and, when
there are any, runs ``repair_design`` with the flow's margins before the
timing repair (14e34bc).

Run 16 was the clean ``make signoff`` of c7d2989, stopped in the clock tree
step to take the chain-end change. Run 17 placed the base revision and
built its tree in the working checkout with that change, from run 16's
synthesis and floorplan (same input hashes). Its port registers, with
placement parasitics, read::

    port registers SS: 512 input, 513 output, skew 23.8 ps (limit 47.05 ps), insertion delay 477.6 ps, PASS
    port registers FF: 512 input, 513 output, skew 25.2 ps (limit 47.05 ps), insertion delay 270.0 ps, PASS

The eight header gates' groups ended between 476.5 and 489.9 ps at SS after
three rounds of delay buffers (14 buffers), and the three single registers
between 473.5 and 484.3 ps.
