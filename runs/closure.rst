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

The net names were changed in ``cts_post.tcl`` afterwards, and run 18 was
the next full run with them. The sign-off router check also reads 34,394
violations (corner spacing on M2 to M6) on the ECO's re-routed layout while
the router reported none. Its cause was found after the run and is given in
the next section. Utilization reads 41.3% (base)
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

Clean make signoff (runs 18 and 19)
-----------------------------------

``make signoff`` ran in a fresh clone, both revisions side by side at 4
threads a stage and 7 for detailed routing. The clone was brought forward by
``git pull`` between stages, and every stage ran on inputs whose hashes
equal those of d81131c: synthesis and floorplan ran at c7d2989 (run 16),
placement to detailed route at 14e34bc, and the fill step again at e4902fa
after the ECO's fanout count stopped both revisions on signal 11 (the kit's
Liberty sets no fanout limit). Figures from the flow's logs::

    base, global route   0 overflow (26.70%), setup +30.7 ps, hold +15.0 ps, 449 hold buffers
    base, detailed route 64.5 min, 0 violations
    base, ECO            Routed design: setup WNS 25.9 ps, TNS 0.0 ps, hold WNS -7.5 ps, TNS -9.0 ps
                         Routed design: 0 slew and 0 capacitance violations
                         [INFO RSZ-0032] Inserted 57 hold buffers.
                         [INFO FLW-0891] 137 cells changed, 61189 nets to route again.
                         After the ECO: setup WNS 22.4 ps, TNS 0.0 ps, hold WNS 7.5 ps, TNS 0.0 ps
                         After the ECO: 22 slew and 0 capacitance violations
    logging, ECO         Routed design: setup WNS 40.1 ps, hold WNS 0.2 ps; 5 hold buffers
                         After the ECO: setup WNS 45.2 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps

Sign-off (the verdict lines, and the items that did not pass)::

    SIGNOFF FAIL izola_acl (not signed off): 26 passed; failed: electrical; open: clocks, record
      fail slew/func/FF: 22 pins over; worst _69322_/A 0.3225 ns (at most 0.32)
      fail slew/func/TT: 85.177 ps (at most 60), ...gen_stage[6].u_stage.gen_slice[0].slice_data[27]$_DFF_P_/CLK; 45 of 10289 pins over
    SIGNOFF OPEN izola_acl_log (not signed off): 27 passed; open: clocks, record
      fail slew/func/TT: 96.387 ps (at most 60), ...gen_stage[6].u_stage.gen_slice[0].slice_data[23]$_DFF_P_/CLK; 124 of 10962 pins over

==========================  =====================  =====================
Figure                      Base (run 18)          Logging (run 19)
==========================  =====================  =====================
Setup, SS                   +22.4 ps               +45.2 ps
Hold, FF                    +7.5 ps                +6.0 ps
Router check, DRC, LVS      0, pass, pass          0, pass, pass
Port skew (sign-off)        pass                   pass
Clock-pin slew, TT          85.2 ps, 45 pins       96.4 ps, 124 pins
Electrical                  22 pins 2.5 ps over    pass
Power, workload             81.1 mW                81.8 mW
IR drop                     0.90%                  0.61%
Cell area                   8,585.1 um2            9,104.6 um2
Port registers SS / FF      35.6 / 28.8 ps         19.4 / 11.6 ps
Utilization                 41.4%                  43.9%
SLVT share                  10.9%                  12.7%
==========================  =====================  =====================

Every failure of run 14 that came from the netlist (gate simulation,
equivalence, LVS, power, IR, parasitics) and from the router's patches
(routing, DRC) passed. The sign-off router check read 0 violations on both
re-routed layouts.

The 22 slew pins of the base revision are loads of two BUFx10 nets (99 and
43 loads). The ECO counted no slew violation before its re-route and 22
after it, so the re-routed wires put them 2.5 ps over the limit; the ECO
has no repair after its re-route. The clock-pin slew is the class seen on
the routed design before the ECO (next section).

The project's scan shift check failed on both netlists in this run: its
tracer followed buffers and inverters but not the kit's delay cells, which
hold repair now puts on scan paths (10,184 of 10,289 flops in no chain).
The tracer follows ``HB`` cells since the run; on run 18's and 19's netlists
it then traced 10,289 and 10,962 flops in 16 chains (and failed on a copy of the base netlist with one SI pin tied low: 261 flops in no chain), and the simulation
compared 1,055 and 1,054 bits with 0 mismatches. The floorplan check's chain
band fails the logging revision as in run 15, and utilization is under its
target in both.

Clock-pin slew at TT (run 20)
-----------------------------

A sign-off run of only ``electrical`` and ``clocks`` on run 18's routed
design before the ECO read the clock-pin slew at TT as 84.2 ps at 56 pins.
The worst pin's leaf buffer stood at (198.1, 76.3) um and drove 15 registers
at x 133.8 to 142.0 um, y 67.1 to 70.3 um: the tree builder left the leaf
buffers of gated subtrees near their branch points, up to 67.9 um from the
centre of their registers (stage 6 and 7 slices, mask words). Since 5246c8c
the clock tree step moves each buffer that drives only register clock pins
(with the tree builder's dummy loads) to its registers' centre when it lies
more than 20 um away. In run 20 (the base revision's clock tree step) 83
buffers moved, and the farthest leaf buffer stood 18.3 um from its
registers' centre; setup read +38.9 ps and hold +13.9 ps after repair,
with 3,459 hold buffers against 3,367 in run 18, and the port registers
23.8 ps (SS) and 25.2 ps (FF) of skew. It has not been routed, so the
clock-pin slew it gives at sign-off is not known.

``runs/signoff.csv`` was renewed from the databases of runs 18 and 19 by
``signoff run signoff/NAME.toml --only placement,size,bench,routing,power,slack,goals --record``,
whose figures equal those of the whole runs. The logging revision's
``timed_endpoints``, ``exceptions`` and ``excepted_endpoints`` are not in it,
since their checks were not in that run.

Release make signoff (runs 21 to 23)
------------------------------------

Run 21 (base) and run 22 (logging) are one ``make signoff`` in a fresh clone
of 679869a with an empty build folder, both revisions side by side, 7
threads for detailed routing. The clone was brought forward by ``git pull``
twice: to 3adbc03 during placement (the ECO's slew repair, used from the
fill step on) and to 67c220f before sign-off (pending rows, documents and
the hand-off's port budget table). Every stage ran on inputs whose hashes
equal those of 67c220f. Figures from the flow's logs::

    base, clock tree       setup +38.9 ps, hold +13.9 ps (as run 20)
    base, global route     0 overflow (26.59%), 411 hold buffers
    base, detailed route   0 violations, 1:03:25 (peak 14.0 GB)
    base, ECO              Routed design: setup WNS 23.0 ps, TNS 0.0 ps, hold WNS -6.2 ps, TNS -18.6 ps
                           Routed design: 0 slew and 0 capacitance violations
                           [INFO RSZ-0034] Found 19 slew violations.
                           [INFO RSZ-0038] Inserted 19 buffers in 17 nets.
                           [INFO RSZ-0032] Inserted 50 hold buffers.
                           [INFO FLW-0891] 165 cells changed, 61334 nets to route again.
                           After the ECO: setup WNS 28.1 ps, TNS 0.0 ps, hold WNS 9.4 ps, TNS 0.0 ps
                           After the ECO: 0 slew and 0 capacitance violations
    logging, clock tree    setup +37.0 ps, hold +14.6 ps
    logging, global route  0 overflow (27.16%), 550 hold buffers
    logging, ECO           Routed design: setup WNS 44.2 ps, TNS 0.0 ps, hold WNS 0.9 ps, TNS 0.0 ps
                           [INFO RSZ-0038] Inserted 22 buffers in 16 nets.
                           [INFO RSZ-0032] Inserted 22 hold buffers.
                           After the ECO: setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps
                           After the ECO: 3 slew and 0 capacitance violations

The ECO's slew repair (``repair_design`` with the flow's margins of 20% on
slew and 10% on capacitance, now run in every ECO round) found 19 nets in
the base revision within the margin that the routed design did not break,
and the re-routed base design has no slew violation, where run 18 had 22
pins at 322.5 ps.

Before the ECO, ``signoff run`` of only ``electrical`` and ``clocks`` on
each routed design (a copy of the configuration pointing at
``5_route.odb``) passed every item but the pending rows of runs 18 and 19,
which it asked to remove: clock-pin slew at TT read 44.5 ps (base) and
57.1 ps (logging) against 60 ps, where runs 18 and 19 read 85.2 and
96.4 ps. The leaf buffers that the clock tree step now moves to their
registers (run 20) removed the long leaf wires. A scratch OpenSTA session
with the TT libraries and the ECO's own extraction gave the same 57.136 ps
on the logging design, and after the ECO 43.8 ps (base) and 57.2 ps
(logging). The pending rows of the base revision's slew and clock-pin slew
were taken out before its sign-off (67c220f). Those of the logging
revision were taken out after its sign-off had started (16a96f5).

Sign-off of the base revision::

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks all passed but utilization: floorplan check, SLVT share
10.9%, shift timing on every scan flop at SS and FF, port registers 27.0 ps
of skew at SS (insertion 475.0 ps) and 24.2 ps at FF (267.2 ps), scan shift
through 16 chains of 643 and 644 flops (1,055 bits, 0 mismatches), and the
four-state run of the RTL and the netlist. Utilization read 41.5% (8,781
um2 of cells) against 44% within one point.

Sign-off of the logging revision::

    SIGNOFF FAIL izola_acl_log (not signed off): 26 passed; failed: clocks, electrical, record; ...
      fail slew/func/SS: 3 pins over; worst _43927_/A 0.3616 ns (at most 0.32), wire17620/A 0.3604 ns (at most 0.32)
      fail pending/slew/func/TT: nothing fails under the pending row izola_acl_log:clocks:slew/func/TT: remove the row
      fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, timed_endpoints
      fail setup_slack_ns: 0.020133, recorded as 0.045181 (within 0.0188)

The clock rows had been taken out (16a96f5) after its sign-off had started.
The three slew pins sit on one net of the ECO: ``wire17621``, an
``HB1xp67_ASAP7_75t_L`` at (203.9, 68.0) um that did not exist in the
routed design before the ECO. The ECO freed the kit's delay cells for its
hold repair before it ran ``repair_design``, which then took a delay cell as
a wire repeater. Since 90e5afe the delay cells are freed only after
``repair_design`` and the setup repair, as in the clock tree step. The
setup slack fell from +44.2 ps before the ECO to +20.1 ps after it, which
the record check judged against run 19's +45.2 ps.

Its own checks: SLVT share 12.7%, shift timing, port registers 39.4 ps of
skew at SS (insertion 425.5 ps) and 21.6 ps at FF (245.6 ps), scan shift
through 16 chains of 685 and 686 flops and the four-state runs passed;
utilization read 43.9% (9,288 um2) against 48%, and the floorplan check
failed on the chain band as in runs 15 and 19.

Both configurations took their IR drop from feed points that no longer
matched the design: the base revision's were written by
``bump_sources.py`` on run 7's database (the outline before the freeze),
and the logging revision's configuration had none, so its 0.73% is with
ideal supplies over its 42 M9 pins. The script gives the same points on
runs 21 and 22 (three straps under each pad); both configurations carry
them since 305d75d, with the 256x256 maps' ``macro_mw`` that the logging
configuration also lacked.

With those points, ``signoff run signoff/izola_acl.toml --only ir`` on run
21's final database read 0.90% (VSS, 6.33 mV; VDD 0.88%), against 0.99%
with run 7's points.

Logging revision again (run 23)
-------------------------------

Run 23 is the logging revision's fill step (the ECO), final stage and
sign-off on 90e5afe and later, in a fresh clone with a copy of runs 21 and
22's build folder: the stages up to detailed routing were reused by hash,
and the fill step ran again since ``eco.tcl`` had changed. It ran beside
sign-off runs and CI, so its times are long. The ECO's lines::

    Routed design: setup WNS 44.2 ps, TNS 0.0 ps, hold WNS 0.9 ps, TNS 0.0 ps
    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 22 buffers in 16 nets.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    [INFO FLW-0891] 92 cells changed, 64548 nets to route again.
    After the ECO: setup WNS 43.7 ps, TNS 0.0 ps, hold WNS 9.8 ps, TNS 0.0 ps
    After the ECO: 0 slew and 0 capacitance violations

With the delay cells kept out of ``repair_design``, the ECO left no slew
violation and kept the setup slack of the routed design (+43.7 ps against
+20.1 ps in run 22), so the delay-cell repeaters had also cost run 22 about
24 ps of setup. The logging revision's record in ``runs/signoff.csv`` was
renewed from run 23's final database (``--record`` with the same checks as
for run 22) while its sign-off ran.

Sign-off of run 23::

    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  =====================  =====================  =====================
Figure                      Base (run 21)          Logging (run 22)       Logging (run 23)
==========================  =====================  =====================  =====================
Verdict                     PASS, 29               FAIL, 26               PASS, 29
Setup, SS                   +28.1 ps               +20.1 ps               +43.7 ps
Hold, FF                    +9.4 ps                +9.1 ps                +8.4 ps
Clock-pin slew, TT          43.8 ps                57.2 ps                58.9 ps
Electrical                  pass                   3 pins at 361.6 ps     pass
Router check, DRC, LVS      0, pass, pass          0, pass, pass          0, pass, pass
Power, workload             80.9 mW                81.6 mW                81.9 mW
IR drop                     0.99%                  0.73% (ideal supply)   0.98%
Cell area                   8,596.9 um2            9,103.9 um2            9,104.0 um2
Port registers SS / FF      27.0 / 24.2 ps         39.4 / 21.6 ps         39.8 / 21.8 ps
Utilization                 41.5%                  43.9%                  43.9%
SLVT share                  10.9%                  12.7%                  12.7%
==========================  =====================  =====================  =====================

Run 23's clock-pin slew (58.9 ps) rose from 57.2 ps in run 22 with the
ECO's re-route of the clock nets and has 1.1 ps left. Its worst pin is run
22's: a register of stage 7, slice 1, on a leaf buffer (BUFx8, six loads) whose farthest register stands 62 um
from it at the clock tree step. A leaf that clustering left that long is the next margin to take at
the clock tree step; nothing was changed for it. Run 23's own checks: scan
shift through 16 chains (1,054 bits, 0 mismatches), shift timing, port
registers (39.8 / 21.8 ps), SLVT 12.7% and the four-state runs of the RTL
and the netlist passed;
utilization (43.9%) and the floorplan check's chain band failed, as in run
22.

Release make signoff (runs 24 and 25)
-------------------------------------

Runs 24 (base) and 25 (logging) are one ``make signoff`` from a clean clone
of 91978f9 in an empty build folder, started at 02:17 on 15 cores. The clone
was pulled to f940e7c during detailed routing (tests of the views check and
the pin comparison in ``make hand-off``, documents) and to fbca95b after
sign-off (``signoff/pending``). Neither changed a stage's inputs. Sign-off
of both revisions ended at about 06:34, a little over four hours in. Up to
global routing the logs of both revisions equal those of runs 21 and 22
line for line, apart from run times. The base revision's fill step ran for
the first time with 90e5afe's ECO.

Sign-off::

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL izola_acl_log (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
      fail slew/func/TT 60.471 ps (at most 60), u_vector_pipe.gen_stage[7].u_stage.gen_slice[1].slice_data[44]$_SDFF_PP0_/CLK; 1 of 10962 pins over
      fail slew/shift/TT (the same pin)

The logging revision failed by 0.5 ps at one clock pin, where run 23 had
passed with 58.9 ps on the same stage inputs. The ECO re-routes every
signal net, and its result did not repeat exactly (its slew repair found
15 violations here and 17 in run 23). The pin is on the leaf net
``clknet_4_9__leaf_...gen_slice[1].slice_clk``, a ``BUFx8_ASAP7_75t_L`` at
(138.5, 10.0) um with five registers near x = 117 um and this one at
(199.3, 8.9) um, 61 um away. Run 23 had flagged the same leaf. The fix
belongs at the clock tree step (a register that far from its leaf gets a
buffer of its own or the nearer leaf of its gated branch), and changing it
reruns both revisions from the clock tree, about three hours. It was not
started in this session.

==========================  =====================  =====================
Figure                      Base (run 24)          Logging (run 25)
==========================  =====================  =====================
Verdict                     PASS, 29               FAIL, 28 (clocks)
Setup, SS                   +33.6 ps               +37.8 ps
Hold, SS / FF               +23.2 / +8.4 ps        +28.3 / +8.3 ps
Clock-pin slew, TT          44.7 ps                60.5 ps
Electrical                  pass (worst 276 ps)    pass (worst 271 ps)
Router check, DRC, LVS      0, pass, pass          0, pass, pass
Power, workload             80.9 mW                81.9 mW
IR drop                     0.90%                  0.99%
Cell area                   8,597.0 um2            9,103.2 um2
Port registers SS / FF      25.3 / 23.9 ps         37.7 / 20.0 ps
Utilization                 41.5%                  43.9%
SLVT share                  10.9%                  12.7%
Scan shift                  1,055 bits, 0 wrong    1,054 bits, 0 wrong
Floorplan check             pass                   fail (chains 685/686)
==========================  =====================  =====================

Both revisions' four-state runs of the RTL and the netlist, and their shift
timing checks, passed. Utilization failed in both, as in runs 21 to 23.

``signoff run --release`` on both configurations, on runs 24 and 25's
build, after the hand-off::

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL izola_acl_log (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Leaf split and the ECO's hold cells (runs 26 to 29)
---------------------------------------------------

Run 25's one clock pin over the limit (60.5 ps at TT) was on a leaf buffer
whose sixth register stood 61 um from the other five. f20d908 adds a step to
the clock tree script after the leaf-buffer move: every register more than
40 um from its leaf buffer goes to a new buffer of the same cell
(``leaf_split_N``), driven from the leaf's input net and placed at the
centre of the far registers that lie within 25 um of each other; the leaf
buffer then moves to the centre of the registers it keeps when it lies more
than 20 um from it.

Runs 26 (base) and 27 (logging) ran f20d908 from the clock tree step, on a
copy of runs 24 and 25's build (synthesis, floorplan and placement reused by
their input hashes), then ``make signoff``. At the clock tree step the new
step moved 8 registers onto 5 new buffers (base) and 22 onto 16 (logging),
and the flow's estimate was unchanged: +38.9 / +13.9 ps setup / hold for
the base (as in run 24) and +37.1 / +14.5 ps for the logging revision
(run 25: +37.0 / +14.6). Both routed with 0 overflow and 0 router
violations.

Base, run 26::

    SIGNOFF FAIL izola_acl: 27 passed; failed: slack, record

Clock-pin slew at TT was 43.2 ps with no pin over; hold +25.0 ps SS and
+7.4 ps FF, port skew 38.6 ps SS, power 81.0 mW, IR 0.90%, DRC 0. Setup at
SS failed at -74.4 ps on six endpoints (TNS -0.23 ns), all through rst_n:
rst_n, an HB4xp67 delay cell, the input buffer, an AND gate and a second
HB4xp67 to ``u_ingress.u_stage.valid``. The record check failed on the same
figure. The two delay cells, about 335 ps at SS, were put in by the fill
step's ECO: on the clock tree database of run 28 (the same stage inputs),
the path has no delay cell and 202.2 ps of setup slack at SS (single-corner
session with the ``func`` constraints), 46.2 ps of hold at SS and 19.2 ps at
FF; after global routing it still has none. The logging revision's
sign-off verdict (run 27) was not read before the machine that held the
build folder was replaced, and its databases and reports are lost.

The first fix (6b4b938) let the ECO step its new delay cells down only where
setup at their output was under the ECO's setup margin. Run 28's fill step
(below) showed that this does not reach the fault: the ECO's two-corner
view read +41.7 ps of setup after its hold repair, with no delay cell under
the margin, and stepped none down. On run 28's routed database, before the
ECO, the input valid register's hold slack was -20.2 ps in the ECO's view
and -32.9 / -33.1 ps at SS / FF in one-corner sessions like sign-off's, with
296.5 ps of setup at SS: routing and the global-route repair (which made the
AND gate an SLVT cell) had taken about 75 ps off the data path since the
clock tree step. A replica of the ECO's hold repair on that database (both
corners, the routed parasitics, the same cells and margins, without the
slew repair) put one HB4xp67 after the AND gate: 155 ps at SS and 72 ps at
FF for a need of 30 ps at FF, which left hold at +70.2 ps and setup at
+83.1 ps in the two-corner view. The repair takes the largest delay cell,
and its view of this port path is kinder than sign-off's.

The second fix (a635643) steps every delay cell that the ECO adds down the
kit's delay cells (HB4, HB3, HB2, HB1 of the same Vt) while hold at its
output stays at or above the hold margin (10 ps), or half of it where setup
there is under the setup margin; a step that breaks its floor is undone.
In the same replica it stepped 57 new delay cells down (153 steps), and the
input valid register read +204.1 ps of setup and +11.0 ps of hold. On run
28's clock tree database, with an existing HB4xp67 on the reset path
(hold14124) taken as new, a floor of 10 ps took it to HB1xp67 (hold at SS
82.3 to 11.7 ps, setup 155.1 to 256.6 ps), and a floor of 50 ps undid the
first step and left it as it was.

Runs 28 (base) and 29 (logging) are one ``make signoff`` in a clean clone
of f20d908 and an empty build folder, started at 11:54 on 15 cores.
Synthesis to detailed routing took about 2 h 35 min; the clock tree step's
log equals run 26's (8 registers onto 5 new leaf buffers in the base).
Both routed with 0 violations. The fill steps, which had started with
6b4b938's ECO, were stopped at 14:49 once the replica above was read; the
clone was pulled to a635643 and ``make signoff`` started again at 14:50,
which reran the fill step and everything after it for both revisions
(earlier stages reused by their input hashes).

In the fill step the base revision's ECO found 25 slew violations and a hold
WNS of -20.2 ps (input valid register) on the routed design, repaired 23
slew violations with 27 buffers and put in 58 hold buffers, and the new step
took all 58 delay cells down (164 steps). Its two-corner view read +41.7 ps
of setup and +10.2 ps of hold after the repair, and +21.9 / +3.2 ps after
the re-route (0 router violations). The logging revision's ECO put in 33
hold buffers and stepped 33 delay cells down (98 steps); its hold repair
itself stopped at +4.3 ps, under the 10 ps margin.

Base, run 28::

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +20.8 ps at SS, hold +24.8 ps at SS and +3.2 ps at FF, clock-pin
slew 45.4 ps at TT, electrical and port skew pass, router 0, DRC and LVS
pass, power 81.0 mW in the workload (macros 43.2 mW), IR 0.91%, cell area
8,604.0 um2 over 59,769 placed cells. A one-corner session on the ECO's
database with its own extraction (``flow/scripts/mode_timing.tcl``) had
read +42.9 ps setup at SS and -3.4 ps hold at FF (``scan_in[14]`` to the
first register of chain 14, in ``func``) before sign-off, which passed hold
at +3.2 ps with its own extraction. The input valid register's setup at SS
was +47.9 ps in that session. Own checks: SLVT 10.9%, shift timing at SS
and FF, port registers 25.2 / 25.0 ps (SS / FF); utilization 41.5% against
44% fails as before.

Logging revision, run 29::

    SIGNOFF FAIL izola_acl_log (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
      fail pending/slew/func/TT: nothing fails under the pending row izola_acl_log:clocks:slew/func/TT: remove the row
      fail pending/slew/shift/TT: nothing fails under the pending row izola_acl_log:clocks:slew/shift/TT: remove the row

The clock-pin slew at TT is 47.1 ps at the worst pin (60.5 ps in run 25),
and the check failed only on the two pending rows written for run 25; they
were taken out in 561b20a. Setup +48.4 ps at SS, hold +31.3 ps at SS and
+3.4 ps at FF, electrical and port skew pass (37.1 ps at SS), router 0, DRC
and LVS pass, power 81.9 mW (macros 43.2 mW), IR 0.97%, cell area
9,107.0 um2 over 62,957 placed cells. Own checks: SLVT 12.7%, shift timing,
port registers 36.4 / 25.6 ps (SS / FF), scan shift (1,054 bits, 0
mismatches), four-state runs of the RTL and the netlist pass; utilization
43.9% against 48% and the floorplan check's chain band (685/686) fail as
before. The base revision's own checks in the same run: floorplan check,
scan shift (1,055 bits, 0 mismatches) and the four-state runs pass.

Hold at FF is now +3.2 ps (base) and +3.4 ps (logging) at sign-off,
against +8.4 / +8.3 ps in runs 24 and 25: the delay cells sit at the ECO's
10 ps hold margin in its own view, and the re-route takes some of it.

``signoff run --release`` on both configurations, on runs 28 and 29's
build after 561b20a (each with its own ``--out``)::

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off of the same ``make signoff`` built the views of both
revisions: ports alike in every view, 1,065 pins alike between the
revisions, both checks seen failing on their damaged copies; model check
3.2 / 1.6 ps (base, SS / FF; 38.4 / 21.4 ps against the derated block) and
9.3 / 4.7 ps (logging; 31.7 / 17.2 ps). ``make signoff`` itself exited with
an error, from the own checks that fail (utilization in both revisions, the
floorplan check's chain band in the logging revision) and from run 29's
verdict before the pending rows were taken out.

Hold room after the ECO's re-route (runs 30 and 31)
---------------------------------------------------

Runs 28 and 29 signed off with +3.2 and +3.4 ps of hold at FF. The sign-off
command's closing notes find hold 4 to 6 ps worse in flat timing at the top
than in the block alone, so that was too little for the integrator. Two
causes were found in the fill step's ECO:

* The ECO repairs hold to its 10 ps margin and then routes every net again.
  In run 28 the worst hold went from +10.2 ps after the repair to +3.2 ps
  after the new route. One-corner sessions at FF (``func``) on run 28's
  routed database before the ECO and on its final database show how the
  route moves hold: over the 10,168 endpoints that were at +10 ps or more
  before it, the change has a mean of -0.04 ps and a standard deviation of
  0.8 ps, and the largest loss is 7.7 ps (``u_src_walk.u_level1.u_macro``
  ``wd_in[68]``, +10.95 to +3.23 ps). The same sessions counted 79
  endpoints under +10 ps before the ECO, 284 under +14 ps and 3,687 under
  +18 ps: the flow's earlier repairs leave thousands between +14 and +18.
* In the logging revision ``repair_timing -hold`` gave up on the input valid
  register (RSZ-0064) at +4.3 ps in the ECO's view, with almost 200 ps of
  setup there, and sign-off read +3.4 ps at FF (``hdr_in_valid`` to
  ``u_ingress.u_stage.valid``).

The ECO now repairs to the margin plus a 4 ps allowance for the new route
(14 ps), and each cell pin that the repair leaves under the 10 ps margin
gets a delay cell of its own, from HB1xp67 up while setup keeps its margin.
An 8 ps allowance was tried first (d479be5) on a copy of runs 28 and 29's
build: it put 3,601 base endpoints under the target, inserted 3,303 hold
buffers and stopped on the buffer limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3303 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The first trial at 4 ps (6b527e3) gave every pin a second delay cell,
because a pin under the target came once for each clock that captures
there; it was stopped before routing and fixed in e955394, which also
limits the own delay cells to pins under the margin.

Runs 30 (base) and 31 (logging) are the fill step and everything after it
at e955394, with ``make signoff`` in a clean clone and a copy of runs 28 and
29's build (earlier stages reused by their input hashes). The ECO put in
227 and 221 hold buffers and stepped them all down (660 and 656 steps); in
the logging revision the input valid register got an HB1xp67 of its own,
+4.3 to +15.9 ps of hold and 199.5 to 167.2 ps of setup. Its view read
+13.2 / +13.5 ps of hold after the repair and +9.8 / +9.8 ps after the
route, with 0 router violations. The fill step took 1 h 40 min and 1 h
47 min, longer than before because a clean ``make signoff`` of d479be5 ran
beside it until it was stopped at detailed routing (below).

.. code-block:: text

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  =====================  =====================  =====================  =====================
Figure                      Base (run 28)          Base (run 30)          Logging (run 29)       Logging (run 31)
==========================  =====================  =====================  =====================  =====================
Setup at SS                 +20.8 ps               +16.9 ps               +48.4 ps               +48.0 ps
Hold at SS                  +24.8 ps               +29.5 ps               +31.3 ps               +31.0 ps
Hold at FF                  +3.2 ps                +9.8 ps                +3.4 ps                +9.8 ps
Port skew at SS (sign-off)  37.7 ps                40.8 ps                37.1 ps                36.6 ps
Clock-pin slew at TT        45.4 ps                42.4 ps                47.1 ps                47.7 ps
Cell area (sign-off)        8,604 um2              8,614 um2              9,107 um2              9,118 um2
Placed cells                59,769                 59,938                 62,957                 63,146
Power at TT                 81.0 mW                81.0 mW                81.9 mW                81.9 mW
IR drop                     0.91%                  0.91%                  0.97%                  0.98%
Utilization                 41.5%                  41.6%                  43.9%                  44.0%
Port registers (own, SS)    25.2 ps                26.8 ps                36.4 ps                34.6 ps
==========================  =====================  =====================  =====================  =====================

The base revision's worst setup is now the ``rst_n`` path to the clock gate
of ``u_ingress.u_stage.gen_slice[1]`` (+16.9 ps at SS), and its worst hold
at FF is a macro input (``u_dst_walk.u_level3.u_macro``). The own checks
read as in runs 28 and 29: floorplan check, SLVT share (10.9% and 12.7%),
shift timing, port registers (FF 26.4 and 24.6 ps), scan shift (1,055 and
1,054 bits, 0 mismatches) and the four-state runs pass; utilization (41.6%
against 44%, 44.0% against 48%) and the logging revision's chain band
(685/686) fail.

A clean ``make signoff`` of d479be5 in an empty build folder was started at
the same time, to give both verdicts from one checkout. Its clone was
brought forward to e955394 before its fill step (which only that commit
changed), and it was once stopped by mistake at the clock tree step and
restarted there. It was stopped for good at detailed routing, at 19:59,
because the two fill steps and its two detailed routes did not fit in
memory together (15 GB and 14 GB each at their peaks on a 47 GB machine)
and it could not have finished within the session. It has no row.

``signoff run --record`` on runs 30 and 31's databases (28 passed each)
renewed ``runs/signoff.csv``, and ``signoff run --release`` then passed
both configurations with 29 checks each. In those two later runs the
equivalence check passed with 15 (base) and 14 (logging) compare points at
``u_pair_lookup.u_bucket1.u_macro`` resting on 20,000 random cycles, where
runs 30 and 31 had proved every point. The later runs ran side by side on
7 cores each.
