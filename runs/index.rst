Izola-ACL runs
==============

One row per flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with the ``func`` constraints, 5% derates and 28 ps of
setup uncertainty. Hold is at the fast corner where a clock tree exists.
Area is the standard-cell area without taps, fill or decap. The records
below the table give the tool lines, the diagnosis and the fix.

===  ==========  =======  ================  ========  ======  ======  ========  ======  ========  ================================
No.  Date        Commit   Stage reached     WNS ps    TNS ps  Hold    Overflow  DRC     Area um2  Record
===  ==========  =======  ================  ========  ======  ======  ========  ======  ========  ================================
1    2026-12-21  69dc107  synthesis         +293.6    0       n/a     n/a       n/a     ~6,000    `first synthesis`_
2    2026-12-21  0d8fab9  detailed place    n/a       n/a     n/a     n/a       n/a     n/a       `first placement`_ (failed)
3    2026-12-21  8db5b14  detailed place    +11.8     0       n/a     0 (GRT)   n/a     6,978     `first placement`_
4    2026-12-22  19e27b1  detailed place    -29.6     -659.7  n/a     n/a       n/a     8,042     `logging revision placed`_
5    2026-12-22  19e27b1  detailed place    +2.3      0       n/a     n/a       n/a     8,450     `logging revision placed`_
6    2026-12-22  9e5cf8f  global route      n/a       n/a     n/a     stopped   n/a     n/a       `first route`_ (stopped)
7    2026-12-22  9e5cf8f  GDS               -94.1     -3163   +0.4    0         0       9,305     `first route`_
8    2026-12-22  117493e  detailed place    -84.9     -5300   n/a     n/a       n/a     8,576     `logging revision placed`_
9    2026-12-22  ce1cb42  global place      n/a       n/a     n/a     n/a       n/a     n/a       `closure`_ (failed)
10   2026-12-22  ce1cb42  detailed place    n/a       n/a     n/a     n/a       n/a     7,738     `closure`_
11   2026-12-22  ce1cb42  clock tree        +36.6     0       +10.5   n/a       n/a     n/a       `closure`_ (stopped)
12   2026-12-22  ce1cb42  clock tree        +36.5     0       +12.8   n/a       n/a     n/a       `closure`_ (stopped)
13   2026-12-22  ac42854  global route      +5.6      0       +15.0   0         n/a     8,741     `closure`_
14   2026-12-22  373462d  GDS, sign-off     +37.0     0       +10.5   0         34,394  8,744     `closure`_ (base)
15   2026-12-22  373462d  GDS, sign-off     +47.0     0       +6.9    0         34,953  9,276     `closure`_ (logging)
16   2026-12-22  c7d2989  clock tree        n/a       n/a     n/a     n/a       n/a     n/a       `closure`_ (stopped)
17   2026-12-22  901639b  clock tree        n/a       n/a     n/a     n/a       n/a     n/a       `closure`_ (base)
18   2026-12-22  d81131c  GDS, sign-off     +22.4     0       +7.5    0         0       8,585     `closure`_ (base)
19   2026-12-22  d81131c  GDS, sign-off     +45.2     0       +6.0    0         0       9,105     `closure`_ (logging)
20   2026-12-22  5246c8c  clock tree        +38.9     0       +13.9   n/a       n/a     n/a       `closure`_ (base)
21   2026-12-22  67c220f  GDS, sign-off     +28.1     0       +9.4    0         0       8,597     `closure`_ (base)
22   2026-12-22  67c220f  GDS, sign-off     +20.1     0       +9.1    0         0       9,104     `closure`_ (logging)
23   2026-12-23  90e5afe  GDS, sign-off     +43.7     0       +8.4    0         0       9,104     `closure`_ (logging)
24   2026-12-23  91978f9  GDS, sign-off     +33.6     0       +8.4    0         0       8,597     `closure`_ (base)
25   2026-12-23  91978f9  GDS, sign-off     +37.8     0       +8.3    0         0       9,103     `closure`_ (logging)
26   2026-12-23  f20d908  GDS, sign-off     -74.4     -230    +7.4    0         0       8,607     `closure`_ (base, failed)
27   2026-12-23  f20d908  GDS               n/a       n/a     n/a     0         0       n/a       `closure`_ (logging, lost)
28   2026-12-23  a635643  GDS, sign-off     +20.8     0       +3.2    0         0       8,604     `closure`_ (base)
29   2026-12-23  a635643  GDS, sign-off     +48.4     0       +3.4    0         0       9,107     `closure`_ (logging)
30   2026-12-23  e955394  GDS, sign-off     +16.9     0       +9.8    0         0       8,614     `closure`_ (base)
31   2026-12-23  e955394  GDS, sign-off     +48.0     0       +9.8    0         0       9,118     `closure`_ (logging)
32   2026-12-24  d7fad3b  GDS, sign-off     +4.8      0       +12.3   0         0       8,617     `closure`_ (base)
33   2026-12-24  d7fad3b  GDS, sign-off     +42.7     0       +10.3   0         0       9,119     `closure`_ (logging, failed)
34   2026-12-24  019bb97  fill step         +6.8      0       -3.5    0         0       n/a       `closure`_ (base, stopped)
35   2026-12-24  019bb97  fill step         +49.3     0       -6.9    0         0       n/a       `closure`_ (logging, stopped)
36   2026-12-24  a22731f  GDS, sign-off     +46.2     0       +9.8    0         0       8,647     `closure`_ (base)
37   2026-12-24  a22731f  GDS, sign-off     +51.8     0       +7.8    0         0       9,148     `closure`_ (logging)
38   2026-12-24  23bc9cf  fill step         +49.5     0       +8.9    n/a       0       n/a       `outline 1.1`_ (trial)
39   2026-12-24  acbc2fc  fill step         +49.5     0       +10.4   n/a       0       n/a       `outline 1.1`_ (trial)
40   2026-12-24  acbc2fc  fill step         +17.7     0       +10.0   0         n/a     n/a       `outline 1.1`_ (base, killed)
41   2026-12-24  acbc2fc  GDS, sign-off     +55.5     0       +10.4   0         0       9,047     `outline 1.1`_ (logging)
42   2026-12-24  7c6b802  global route      n/a       n/a     n/a     n/a       n/a     n/a       `outline 1.1`_ (replay)
43   2026-12-24  fb7b59d  GDS, sign-off     +18.2     0       +11.5   0         0       8,578     `outline 1.1`_ (base)
44   2026-12-24  fb7b59d  GDS, sign-off     +22.3     0       +10.5   0         0       9,080     `outline 1.1`_ (logging)
45   2026-12-24  f97a3a4  GDS, sign-off     +18.2     0       +11.5   0         0       8,578     `outline 1.1`_ (base, release)
46   2026-12-24  f97a3a4  GDS, sign-off     +22.3     0       +10.5   0         0       9,080     `outline 1.1`_ (logging, release)
47   2026-12-25  ce2b22a  GDS               n/a       n/a     n/a     0         n/a     n/a       `eco 1.2`_ (base, 1.1 rebuilt)
48   2026-12-25  ce2b22a  GDS               n/a       n/a     n/a     0         n/a     n/a       `eco 1.2`_ (logging, 1.1 rebuilt)
49   2026-12-25  a3ad40f  ECO, sign-off     -21.2     -342.3  +10.8   n/a       0       8,593     `eco 1.2`_ (base ECO on run 47)
50   2026-12-25  a3ad40f  ECO, sign-off     -11.6     -13.1   +10.5   n/a       0       9,095     `eco 1.2`_ (logging ECO on run 48)
51   2026-12-25  98ddf86  ECO, sign-off     +18.0     0       +10.9   n/a       0       8,593     `eco 1.2`_ (base ECO on run 47)
52   2026-12-25  98ddf86  ECO, sign-off     +22.3     0       +10.5   n/a       0       9,095     `eco 1.2`_ (logging ECO on run 48)
53   2026-12-25  a40076f  GDS, sign-off     +18.2     0       +11.5   0         0       8,578     `eco 1.2`_ (base, 1.1 in the release build)
54   2026-12-25  a40076f  GDS, sign-off     +22.3     0       +10.5   0         0       9,080     `eco 1.2`_ (logging, 1.1 in the release build)
55   2026-12-25  a40076f  ECO, sign-off     +18.0     0       +10.9   n/a       0       8,593     `eco 1.2`_ (base ECO on run 53, release)
56   2026-12-25  a40076f  ECO, sign-off     +22.3     0       +10.5   n/a       0       9,095     `eco 1.2`_ (logging ECO on run 54, release)
===  ==========  =======  ================  ========  ======  ======  ========  ======  ========  ================================

Run 1's slack is of the synthesized netlist without wires. Run 3's overflow
is from a trial global route (``-allow_congestion``) on the placed
database. Runs 4 and 5 are the base and the rule-logging revision at
``RANGE_ENTRIES`` 48, in the same outline; their area counts taps. Run 8
places the logging revision in the outline proposed for RTL freeze. Runs 9
to 13 are the base revision in the frozen outline, in the working checkout,
with slack from the flow's own estimate after the stage's repair; runs 9 to
12 had uncommitted changes on top of ce1cb42 that landed in ac42854. Runs 
17 and 20 are the base revision's clock tree step in the working checkout, 
with the flow's own estimate; run 17 had the chain-end change of 901639b
uncommitted, run 20 the leaf-buffer change of 5246c8c. Runs 18 and 19 are one
``make signoff`` in a clean clone; their slack and hold are sign-off's (setup
at SS, hold at FF), their area is sign-off's cell area. Runs 21 and 22 are
one ``make signoff`` from an empty build folder, with the same readings.
Run 23 is the logging revision's fill step, final stage and sign-off again
at 90e5afe, on run 22's earlier stages (same input hashes), with the
sign-off configuration of 305d75d (feed points of the frozen outline) and
the record of 29d9045. Runs 24 and 25 are one ``make signoff`` from a
clean checkout of 91978f9 in an empty build folder, with the same readings
as runs 18 to 22 (their clone was brought forward to f940e7c during
detailed routing and to fbca95b after sign-off, which changed no stage's
inputs). Runs 26 and 27 are f20d908's clock tree step and every stage
after it, then ``make signoff``, on a copy of runs 24 and 25's build
(earlier stages reused by their input hashes), with the same readings; run
26's TNS was printed as -0.23 ns. Run 27's sign-off verdict was not read
before the machine holding its build folder was replaced, and its
databases and reports are lost; its overflow and DRC are the router's.
Runs 28 and 29 are one ``make signoff`` in a clean clone of f20d908 and
an empty build folder, with the same readings; the fill step and all after
it ran again on a635643 (the clone pulled, earlier stages reused by their
input hashes). Runs 30 and 31 are the fill step and every stage after it at
e955394, then ``make signoff``, in a clean clone on a copy of runs 28 and
29's build, with the same readings. Runs 32 and 33 are one ``make signoff``
from an empty build folder on a new machine, in a clean clone of bc4c265
brought forward to d7fad3b during placement (no stage's inputs changed),
with the same readings. Runs 34 and 35 are the fill step of 019bb97 on a
copy of their build, stopped before sign-off; their slack, hold and DRC
are the ECO's own view and the router's count after its re-route. Runs 36
and 37 are the fill step of a22731f and every stage after it, then ``make
signoff``, in the same clone brought forward, on that copy, with the same
readings as runs 32 and 33.
Runs 38 and 39 are trials of the fill step on copies of run 37's routed
database (release 1.0's outline) and of run 38's result; their slack and
hold are the ECO's own view, which one-corner sessions matched. Runs 40
and 41 are one ``make signoff`` from an empty build folder at 4,696 sites,
in a clean clone of 9d6a9a7 brought forward to acbc2fc before the fill
step (no earlier stage's inputs changed). Run 40's fill step was killed by
the kernel's out-of-memory killer in its hold round, and its figures are
the ECO's view after its re-route, with the area of the database written
then. Run 42 repeats run 32's base revision from synthesis to global
routing. Runs 43 and 44 are one ``make signoff`` from an empty build
folder at 4,683 sites, with sign-off's readings. Runs 45 and 46 are one
``make signoff`` from a clean checkout of f97a3a4 in an empty build
folder, release 1.1, with sign-off's readings, which equal runs 43 and
44's (``Release make signoff`` in the record gives the comparison).
Runs 47 and 48 rebuilt release 1.1 by ``make`` from a clean checkout of
ce2b22a in an empty build folder; they were not signed off, and their DEF,
SPEF, netlist and GDS equal runs 45 and 46's. Runs 49 and 50 are the
release 1.2 ECO on them, and runs 51 and 52 the ECOs of release 1.2, all
with sign-off's readings (the hold column is the fast corner's). Runs 53
to 56 are release 1.2's build: one ``make signoff`` of a40076f from a clean
checkout in an empty build folder made release 1.1 (runs 53 and 54) and
the ECOs on it (runs 55 and 56), and their sign-off readings come from
``make signoff`` of 60b91f2 over that build (Release make signoff in the
record). Trials that started from another run's database (the
release 1.2 ECO trials on runs 45 and 46, the
ECO trials and the margin trial on run 7, the IR estimate on run 3) have no
row of their own and are recorded with that run. n/a marks a figure that
the stage does not give.

.. _first synthesis: first_synthesis.rst
.. _first placement: first_placement.rst
.. _logging revision placed: logging_placement.rst
.. _first route: first_route.rst
.. _closure: closure.rst
.. _outline 1.1: outline_1_1.rst
.. _eco 1.2: eco_1_2.rst
