Release 1.1 outline
===================

Release 1.0 passed sign-off in both revisions but read 41.7% (base, run 36)
and 44.1% (logging, run 37) against 44% and about 48%, because its outline
was sized on run 7's cell area. Release 1.1 keeps the RTL, the macros, the
wall and the band, and takes the width out of the strip east of the wall.
These runs fixed the width, the ECO's hold room, and the order in which the
placement step numbers its nets.

Hold room after the ECO's route (runs 38 and 39)
-------------------------------------------------

In runs 36 and 37 sign-off read hold at FF of +9.8 and +7.8 ps, at macro
address inputs, under the 10 ps that the block keeps for flat timing at the
top. The ECO's own view had left every endpoint at +10.0 ps (base) and
+10.7 ps (logging) before its full re-route, and read the same figures as
sign-off after it. Pins between the margin (10 ps) and the repair's target
(14 ps) were left alone, and the re-route moved some of them under the
margin.

Run 38 is the fill step of 23bc9cf, in which every cell pin under the
target gets a delay cell of its own, on a copy of run 37's routed database
(logging revision, release 1.0 outline, 7 threads)::

    [INFO FLW-0895] 135 hold endpoints mended with a delay cell of their own.
    After the hold repair: setup WNS 45.1 ps, TNS 0.0 ps, hold WNS 14.0 ps, TNS 0.0 ps
    After the ECO: setup WNS 49.5 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps

A one-corner FF session like sign-off's (``flow/scripts/mode_timing.tcl``)
read the same +8.9 ps, at ``u_dst_walk.u_root.u_macro/wd_in[71]``, which
had +14.0 ps or more before the route. Raising the target further was not
tried, because the flow's earlier repairs leave thousands of endpoints
between 14 and 18 ps, and each would take a delay cell.

Run 39 adds a hold round after the route (acbc2fc). The routed design is
written first and extracted in an OpenROAD session of its own, so that
extraction does not drop the router's patches in the session that goes on
editing. Each cell pin still under the margin gets a delay cell, every
other cell is locked during legalization, and only the nets of the new
cells lose their wires. The first trial stopped with EST-0104 (inconsistent
parasitics state) because locking every cell left the estimate stale, so
the parasitics are read again after the locking. On run 38's database,
with 4 threads::

    u_dst_walk.u_root.u_macro/wd_in[71]: HB1xp67_ASAP7_75t_R, hold 8.9 to 25.5 ps, setup 360.0 to 322.1 ps
    u_port_class.gen_entry[16].entry[21]$_DFF_P_/SI: HB1xp67_ASAP7_75t_R, hold 9.6 to 25.4 ps, setup 804.9 to 769.7 ps
    [INFO FLW-0896] 2 delay cells after the route, 2 nets to route again.
    [INFO DRT-0199]   Number of violations = 0.
    After the hold round: setup WNS 49.5 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
    [INFO FLW-0899] The hold round after the route replaces 6_1_fill.odb.

One-corner sessions on the result read hold +10.4 ps at FF and setup
+49.5 ps at SS. The next endpoint was already at +10.44 ps, so the round
left the rest of the routing as it was. The detailed route of the round
took 17 minutes on 4 threads, because the router passes over the whole die
in each iteration.

The setup reading of -1,100 ps after the hold repair
----------------------------------------------------

Runs 34 and 36 (and the base revision of run 40 below) printed ``After the
hold repair: setup WNS -1088.5 ps, TNS -1088.5 ps`` and read +46 ps after
the re-route. A session that repeats the ECO on run 40's routed base
database up to that point (run 40's figures came out the same to the
tenth) found no such path. In the same state ``find_timing_paths
-sort_by_slack`` gave +26.1 ps at
``u_vector_pipe.gen_stage[2].u_stage.gen_slice[0].slice_data[18]$_DFF_P_/D``,
``report_checks`` the same path, and ``report_check_types -violators`` no
setup violator, while ``sta::worst_slack_cmd max`` still returned
-1,088.5 ps. The figure is OpenSTA's incremental worst-slack record, left
stale by the cell swaps and insertions of the step-down and the mending,
and not a path. No repair reads it: the step-down and the mending decide on
each pin's own slack, and the hold round decides on figures taken after the
parasitics are read again, which agreed with the one-corner sessions to
the tenth in run 39.

Repeatability (run 42)
----------------------

Run 36 reused run 32's stages up to detailed routing, and a clean build of
the same stage inputs read different figures (base setup +46.2 against
+50.0 ps, IR 1.13% against 0.91%). Run 42 repeated run 32's base revision
from synthesis to global routing at 7c6b802, one stage at a time with the
flow's thread counts, and compared each stage's results with run 32's.
Synthesis, floorplan and the first two placement steps were identical to
the byte. The first difference is in global placement's hook: the
databases after it differ in 45 bytes, while their DEF and logs are equal.
From the next step on, 202 nets created by ``repair_design`` carry
different ids; names, connections and placement are the same, and the DEF,
logs, SDC and route guides stay equal through global routing.

The cause is in ``flow/scripts/scan_stitch.tcl``. It deleted its loose tie
nets in the order of ``lsort -unique`` on their SWIG handles, which name
memory addresses, so the free id list, and with it the ids that
``repair_design`` handed out next, changed from run to run. Six runs of
that sort on run 32's database gave six orders. With the nets deleted in
id order, two runs of the placement steps from the same input gave
identical databases. ``flow/scripts/cts_post.tcl`` sorted instance handles
the same way when it gathered the port registers, which changed nothing in
these runs; it now sorts by name. Both pins are in fc77460.

Detailed routing and the ECO were not repeated in run 42, so it is not
shown whether the net ids alone account for the different setup, hold and
IR figures, or whether the router and the ECO also vary at 7 threads.

Routed areas at 4,696 sites (runs 40 and 41)
--------------------------------------------

Runs 40 (base) and 41 (logging) are one ``make signoff`` from an empty
build folder in a clean clone of 9d6a9a7, at the plan's trial width of
4,696 sites (253.584 um). The clone was brought forward before the fill
step to acbc2fc (the ECO of runs 38 and 39, the floorplan check's derived
chain band and its test, and the feed points of the new outline), which
changed no earlier stage's inputs. Utilization by the specification's
definition (``checks/utilization.py``) at each stage, against runs 36 and
37 in release 1.0's outline:

=============  =========  =========  =========  =========
Stage          Run 36     Run 40     Run 37     Run 41
=============  =========  =========  =========  =========
placement      7,751      7,728      8,230      8,213
clock tree     8,721      8,650      9,225      9,122
routing        8,781      8,708      9,287      9,180
utilization    41.5%      44.1%      43.9%      46.5%
=============  =========  =========  =========  =========

Areas are in um2, and the utilization row is after routing. The smaller
outline took 71 um2 (base) and 103 um2 (logging) fewer cells at the clock
tree step, where the hold repair runs. With the ECO's usual 50 um2 the
final areas come to about 8,760 and 9,230 um2, and at 4,696 sites the
logging revision would read about 46.8%, under its band. The width that
balances both bands is 4,675 sites, below the window, so the width was
fixed at the window's lower end, 4,683 sites (fc77460), where the logging
revision reads about 47.0% and the base revision about 44.6%.

Both fill steps ran the ECO with its hold round. In the base revision the
re-route left hold at the margin (``After the ECO: setup WNS 17.7 ps, TNS
0.0 ps, hold WNS 10.0 ps``, one pin just under 10 ps), and the hold round
started on one delay cell. Its detailed route was then killed by the
kernel's out-of-memory killer: the two fill steps (15 GB each) ran beside
the two detailed routes of runs 43 and 44 (12 to 13 GB each) on 47 GB. Run
40 therefore has no sign-off. Its area comes from the database that the
fill step wrote before the hold round, 8,761 um2 or 44.4%. The setup of
+17.7 ps is 29 ps under release 1.0's base revision. A one-corner SS
session on that database and its extraction read the same +17.7 ps, from
``u_vector_pipe.gen_stage[3].u_stage.valid`` through the stage's enable
tree (a NAND2x1 with 14 loads at 130 ps of slew, then BUFx24 buffers, the
last with 73 loads) to
``u_vector_pipe.gen_stage[4].u_stage.gen_slice[1].slice_data[53]``. Why
this tree is slower in the smaller outline was not looked into.

In the logging revision the re-route left +8.6 ps, and the hold round
brought it to +10.4 ps with one delay cell (``[INFO FLW-0899] The hold
round after the route replaces 6_1_fill.odb.``). Sign-off of run 41::

    FAIL  record       14 of 17 items passed, 0 s
    SIGNOFF FAIL izola_acl_log (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record failed on the core and die area, which the new outline moves by
3.6% and 3.3% against the record's 2%, and on the wire length (753,453 um
against 733,903 um). It was not renewed, because run 41 is a trial at a
width that was not kept.

==========================  =====================  =====================
Figure                      Logging, run 37        Logging, run 41
==========================  =====================  =====================
Width                       4,858 sites            4,696 sites
Setup at SS                 +51.8 ps               +55.5 ps
Hold at SS / FF             +30.0 / +7.8 ps        +20.7 / +10.4 ps
Clock-pin slew at TT        48.3 ps                41.0 ps
Port skew at SS (sign-off)  38.4 ps                44.4 ps
Worst slew at FF            224 ps                 248 ps
Cell area (sign-off)        9,148 um2              9,047 um2
Power at TT                 82.0 mW                81.8 mW
IR drop                     0.98%                  0.78%
Utilization                 44.1%                  46.8%
Port registers (own, SS)    31.6 ps                52.7 ps
==========================  =====================  =====================

The own checks of run 41: the floorplan check passes (16 chains of 685
and 686 flops in the derived band, die 1.551:1), and its new test failed
the copy with a flop moved between chains and the copy with a flop off its
chain and passed the original. SLVT share is 12.8%, shift timing passes and
its test fails as it should, the scan shift compares 1,054 bits with 0
mismatches, and the four-state runs pass. Utilization (46.8% against 48%)
fails, and so does the port-register check, with 52.7 ps at SS and 51.1 ps
at FF against 47.05 ps. Its latest registers are ten of the egress stage's
slice 2, which the placer put in the class-map channel near the south edge
(x = 195 to 211 um, y = 9 to 11 um), clocked at 485 ps against 432.5 ps
for registers of slice 1 at the east edge. In release 1.0 they sat at the east edge. The sign-off
command's own port skew reads the spread about the mean and passes at
44.4 ps. The hand-off stopped, because the base revision had no final
database.

IR drop fell to 0.78% with the same bump map, where the plan expected a
rise of about 3%. The worst cell is again ``sram_clock_path_20`` on VDD
(5.5 mV); this was not looked into.

Release run at 4,683 sites (runs 43 and 44)
-------------------------------------------

Runs 43 (base) and 44 (logging) are one ``make signoff`` from an empty
build folder in a clean clone of fc77460 at 4,683 sites, started at 15:39
beside the fill steps of runs 40 and 41 and brought forward to fb7b59d
after its floorplan stage (the feed points, the same as at 4,696 sites,
which no stage reads). It carries the ECO's hold round and the repeatable
placement.

Utilization by the specification's definition up to routing, with the
port-register check on the clock tree database (placement parasitics,
SS):

===============  =================  =================
Stage            Base, run 43       Logging, run 44
===============  =================  =================
placement        7,756 um2 (39.5%)  8,229 um2 (41.9%)
clock tree       8,633 um2 (44.0%)  9,157 um2 (46.7%)
routing          8,700 um2 (44.3%)  9,208 um2 (46.9%)
after the ECO    8,762 um2 (44.6%)  9,264 um2 (47.2%)
port registers   26.3 ps            33.5 ps
===============  =================  =================

In run 44 the egress stage's registers sit at the east edge after the
clock tree (x = 248 to 253 um), unlike run 41's slice 2. The routed designs
read setup +13.7 ps (base) and +22.1 ps (logging) in the ECO's view before
its repairs. The re-route left hold at FF at +1.9 ps (base) and +7.0 ps
(logging), and the hold round mended 3 and 7 pins and brought both to
+10.4 and +10.5 ps, with setup +18.2 and +22.3 ps (the ECO's view)::

    After the hold round: setup WNS 18.2 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
    After the hold round: setup WNS 22.3 ps, TNS 0.0 ps, hold WNS 10.5 ps, TNS 0.0 ps

After the ECO both revisions are inside their utilization bands, 44.6% and
47.2%. Sign-off::

    FAIL  record       14 of 17 items passed, 0 s
    SIGNOFF FAIL izola_acl (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL izola_acl_log (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Each record failed on the core area (40,967 against 42,498 um2), the die
area (42,778 against 44,350 um2) and setup slack (+18.2 against +46.2 ps
and +22.3 against +48.0 ps, beyond 2% of the period). Every other check
passed.

==========================  =====================  =====================
Figure                      Base, run 43           Logging, run 44
==========================  =====================  =====================
Setup at SS                 +18.2 ps               +22.3 ps
Hold at SS / FF             +25.3 / +11.5 ps       +28.8 / +10.5 ps
Clock-pin slew at TT        54.8 ps                52.3 ps
Port skew at SS (sign-off)  15.9 ps                39.8 ps
Worst slew at SS / FF       259 / 250 ps           261 / 248 ps
Cell area (sign-off)        8,578 um2              9,080 um2
Power at TT                 81.4 mW                81.5 mW
IR drop                     1.08%                  0.94%
Utilization                 44.6%                  47.2%
Port registers SS / FF      30.0 / 21.1 ps         39.3 / 29.3 ps
==========================  =====================  =====================

Every own check passed in both revisions: the floorplan check (chains of
643/644 and 685/686 flops in the derived band, die 1.546:1) and its test
(the copies with an unbalanced chain and with a flop off its chain fail),
utilization, SLVT share (11.0% and 12.8%), shift timing and its test, the
port registers, the scan shift (1,055 and 1,054 bits, 0 mismatches) and
the four-state runs. The hand-off built the views of both revisions: ports
alike in every view, 1,065 pins alike between the two revisions, and both
checks failed their damaged copies. The model check's largest differences
are 10.3 ps (SS) and 4.7 ps (FF) for the base revision and 10.4 and 4.8 ps
for the logging revision (33.3, 17.9, 34.1 and 18.7 ps against the derated
block). ``tools/pin_moves.py`` on release 1.0's abstracts (runs 36 and 37)
and these gives, for both revisions::

    outline 266.652 x 166.32 um to 257.202 x 166.32 um
    | east to east | 513 | -9.45 | 0 |
    | inside to inside | 2 | 0 | 0 |
    | south to south | 37 | 0 | 0 |
    | west to west | 513 | 0 | 0 |

Setup fell by about 28 ps against release 1.0 in both revisions, and the
clock-pin slew rose by 4 to 12 ps. Neither was looked into. The
equivalence check again left 15 (base) and 14 (logging) compare points at
``u_pair_lookup.u_bucket1.u_macro`` on 20,000 random cycles.

``signoff run --record`` on the databases of runs 43 and 44, each in its own
worktree and ``--out``, gave ``SIGNOFF PASS ...: 28 passed`` for both (the
record not applicable) and renewed ``runs/signoff.csv``; the two files'
rows were merged. ``signoff run --release`` then gave::

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release make signoff (runs 45 and 46)
-------------------------------------

Runs 45 (base) and 46 (logging) are one ``make signoff`` from a clean
checkout of f97a3a4 in an empty build folder, with nothing else running on
the machine: 20:07 to 22:52, 2 h 45 min (synthesis to the start of the
fill step 74 minutes, the fill step with the ECO and its hold round 63,
sign-off and own checks 24, hand-off 3). The record now holds runs 43 and
44's figures. Sign-off::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed in both revisions, with the same readings as runs 43
and 44: utilization 44.6% (8,762 um2) and 47.2% (9,264 um2), SLVT share
11.0% and 12.8%, port registers 30.0 / 21.1 ps and 39.3 / 29.3 ps (SS /
FF), scan shift 1,055 and 1,054 bits with 0 mismatches, the floorplan
check, shift timing and their tests, and the four-state runs. The hand-off
found the ports alike in every view, 1,065 pins alike between the
revisions, and both checks failed their damaged copies; the model check
read 10.3 / 4.7 ps (base) and 10.4 / 4.8 ps (logging).

Repeatability. ``tools/stage_compare.py`` compared every file of the flow's
results folders of runs 45 and 46 with runs 43 and 44's (43 and 44 ran the
same stage inputs: fc77460's floorplan and f97a3a4's differ only in a
comment of the sign-off configuration)::

    differs    5_1_grt.odb
    first difference: 5_1_grt.odb

Every other file is the same, from synthesis through placement, the clock
tree, detailed routing, the ECO's SPEF before and after its re-route, its
hold round, the final database, netlist, DEF, SPEF and GDS (SPEF and GDS
without their dates), in both revisions. The global route databases differ
in size by 12 bytes (base) and 48 bytes (logging) and in their binary
content from bytes 33,106,494 and 15,055,222 on, while a text dump of their
instances (master, location, orientation, status) and nets (id, name, type,
rule, connections) is equal in both, the route guide file is the same, the
stage logs are equal apart from run times and the checkout's path, and the
next stage's database is the same; what differs was not found. The
hand-off views (``tools/stage_compare.py`` on ``build/views``) are the same,
and the sign-off reports give the same figures, all 88 of them but the RTL
simulation's run time. So at the flow's thread counts (4, and 7 for
routing and the fill step) the whole flow repeats on this machine, and runs
43 and 44's pictures, pin and port budget tables stand for runs 45 and 46.

The worst setup path of the base revision (+18.2 ps at SS, against +46.2
ps in run 36) runs from the stage-3 valid register to a slice-data register
of stage 4 through the slice's load-select net. Its buffer tree goes from
the select logic near (105, 68) um down to a BUFx10 at (101.6, 8.1) um in
the south band and back up through two BUFx16f to a NOR2x1 at (90.9, 53.7)
um, which drives 8.7 fF to the register's D with 180 ps of delay and 139 ps
of slew. In run 36 the same start ended on an AO21x1 with 110 ps. The
logging revision's worst path (+22.3 ps) runs from a stage-9 slice-data
register to a stage-10 one through an AND5x2 with 23 loads and a BUFx2 and
a BUFx3 with 24 and 21 loads (about 25 fF each, 93 to 104 ps a stage).

The clock-pin slew at TT (sign-off's limit 60 ps) is worst at
``u_port_class.gen_entry[36].entry[10]`` in the base revision (54.8 ps):
its leaf BUFx8 at (69.1, 32.1) um drives 17 registers spread over 22 x 12
um, from the east end of the group. In run 36 the worst pin (42.6 ps) was
on a like leaf, 16 registers over 20 x 8 um. In the logging revision
(52.3 ps, ``u_src_walk.group_e6[7]``) a third-level buffer of the register
tree, ``clkbuf_3_3__f_clk_regs`` at (102.2, 68.3) um, drives 13 registers
itself, spread over 53 um in x. These were read from the sign-off reports
and the final databases, and nothing was changed.
