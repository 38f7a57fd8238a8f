Izola-ACL specification
=======================

Izola-ACL is the security-group lookup engine for one direction of one
400 Gb/s port. Every cycle it takes a 512-bit header vector from the parser
on its west edge, finds the first rule that applies to the header, and
hands the same vector to the east edge 12 cycles later with the verdict
written into its top 64 bits. It is one flat block, ``izola_acl``, in ASAP7
with 14 SRAM macros and about 50,000 cells, closed at 941 ps (1.0627 GHz).

What is visible at the ports and in the tables (field positions, table
layouts, ordering and reset behaviour) is defined in Izola-ACL interface.
This document explains how the block does it and gives the physical plan
and its budgets. Figures marked *estimate* rest on hand calculation or on
the typical-only SRAM views and are replaced by the first synthesis and the
first full pass.

Operation
---------

A lookup goes through four steps.

1. The extractor picks the IPv4 source and destination address, both
   ports, the protocol and a 3-bit VPC slot out of bits 447:0 at offsets
   that software has configured.
2. Two trie walkers map the source and the destination address to 10-bit
   address-group IDs. Each walker reads one root table and three node
   levels, one byte of the address per level. The port classifier compares
   the ports and protocol against ``RANGE_ENTRIES`` range entries held in
   flops and gives a 6-bit port class.
3. The key {slot, source group, destination group} is hashed into two
   bucket tables. A matching entry gives an 8-bit pointer to a 512-bit
   rule bitmap, which lists the rules that apply to this pair of groups.
4. The rule bitmap is ANDed with the class bitmap of the port class. The
   lowest set bit is the first matching rule, and its bit in the 512-bit
   deny mask is the verdict. With no match, or no pair hit, the verdict is
   the configured default.

For example, take source address 10.1.2.3 in slot 2. The source root is
read at word {2, 10 >> 3} = 65 and entry 10 & 7 = 2. If that entry is an
inner entry pointing at node 4, level 1 is read at word {4, 1 >> 3} = 128
and entry 1. If that entry is a leaf with group 37, the walk is done.
Levels 2 and 3 are still read at their edges, and their data is ignored.

Configuration packets travel in the same stream as lookups and take one
cycle each. A packet reads or writes one word of one table at the edge at
which lookups read that table, and it carries the previous content of the
word to the east edge. Since all packets reach a given table at the same
stage, a packet sees the writes of the packets ahead of it and none of
those behind it. Software can therefore update any table during traffic
and knows exactly which lookups see the change.

One lookup a cycle is 1,062.7 million lookups a second, against 595 million
minimum-size frames a second on a 400 Gb/s port (84 bytes on the wire per
frame). The difference leaves room for configuration packets.

Pipeline
--------

A table is accessed at edge En when its SRAM samples the address, or its
flops are written, at that edge. A packet accepted at edge A reaches edge En
at A+n.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Work
   * - E0
     - Input port register. The valid bit loads ``hdr_in_valid & rst_n``.
   * - E1
     - Fields registered at the configured offsets. Control bits (enable,
       default verdict) copied into the packet's own pipeline state.
       Control and offset writes land.
   * - E2
     - Both trie roots read at {slot, byte 0 [7:3]}. Range compares
       registered. Range entry writes land.
   * - E3
     - Trie level 1 read at {node, byte 1 [7:3]}. The lowest matching
       range entry gives the class (0 if none).
   * - E4, E5
     - Trie levels 2 and 3 read.
   * - E6
     - Source and destination group IDs registered.
   * - E7
     - Both bucket tables read, each at its own Toeplitz hash of the key.
       Seed writes land.
   * - E8
     - Four stored keys compared. Hit and 8-bit rule pointer registered.
   * - E9
     - Rule maps read at the pointer, class maps read at the class.
   * - E10
     - AND of the two 512-bit maps. In each of 16 groups of 32 rules, the
       first set bit and its deny bit registered. Deny mask writes land.
   * - E11
     - The first group with a match gives the rule index and verdict.
       Otherwise the default verdict applies.
   * - E12
     - Result inserted into bits 511:448, output port register.

An SRAM's read data is valid for one cycle only, so the previous content
of a word is captured into bits 255:0 of the packet's own stage register at
the edge after the read. Flop tables are captured at the access edge
itself.

=====================  =======  ===========  ===============
Table                  Storage  Access edge  Read-back edge
=====================  =======  ===========  ===============
control, offsets       flops    E1           E1
port ranges            flops    E2           E2
trie roots             SRAM     E2           E3
trie level 1           SRAM     E3           E4
trie level 2           SRAM     E4           E5
trie level 3           SRAM     E5           E6
hash seeds             flops    E7           E7
bucket tables          SRAM     E7           E8
rule and class maps    SRAM     E9           E10
deny mask              flops    E10          E10
=====================  =======  ===========  ===============

The latency is 12 cycles for all packets, whatever their kind or slot,
because nothing in the pipeline depends on the data. A packet passes each
stage once. The walkers read all four levels even after a leaf has
been found, the slot only selects the root word, and configuration packets
take the same stages as lookups. The specification's limit is 14 cycles.
A register between trie levels would add three cycles and exceed it, so
each level's read data drives the next level's address directly, within one
cycle (see Budgets).

The output register's data loads only when E11 is valid and ``rst_q`` is
not asserted. This keeps ``hdr_out_data`` at the last header that left
when a reset drops the headers behind it (Izola-ACL interface, Transfers).

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``izola_ingress``
     - input port register, kind decode, control and offset registers
   * - Extractor
     - ``izola_extract``
     - offset muxes, field registers
   * - Trie walkers
     - ``izola_trie_walk`` (``u_src_walk``, ``u_dst_walk``)
     - four ``fakeram_256x128`` each, entry select, leaf tracking
   * - Port classifier
     - ``izola_port_class``
     - range table, compares, priority select
   * - Pair lookup
     - ``izola_pair_lookup``
     - seeds, hash, two ``fakeram_256x64``, key compare
   * - Rule match
     - ``izola_rule_match``
     - two ``fakeram7_256x256``, two ``fakeram7_64x256``, AND, two-stage
       first-match encoder, deny mask
   * - Vector pipeline and egress
     - ``izola_vector_pipe``, ``izola_egress``
     - 512-bit stage registers, read-back and result insertion, output
       register
   * - Wrappers
     - ``izola_sram_*``, ``izola_clock_gate``, ``izola_clock_mux``
     - one per macro type, ICG with test enable, scan clock mux

The 14 macros hold the trie levels (8 x 256 x 128), the buckets
(2 x 256 x 64), the rule maps (2 x 256 x 256) and the class maps
(2 x 64 x 256). The kit's views are abstract, so we write a behavioural
model for each macro type with read-before-write on a write cycle and plain
(not ORed) writes. Write data is held still when no write is pending, which
saves up to 15 mW (estimate) on the 2,176 write-data pins.

Each stage register of the vector sits under the macros its stage reads,
and configuration write data is taken from that local stage register rather
than from a shared bus.

Clocks, reset and modes
-----------------------

============  ========  ======  ==================================================
Clock         Period    Pin     Use
============  ========  ======  ==================================================
``clk_core``  941 ps    south   all flops and macros in ``func``
``scan_clk``  10 ns     south   all flops and macros when ``test_mode`` is 1
============  ========  ======  ==================================================

The two clocks are exclusive. They meet in ``izola_clock_mux``, which is
selected by ``test_mode`` and placed near the middle of the south edge, and
one tree drives all flops and all 14 macro clock pins from there. The
macros hang on the register tree, not on a tree of their own, so their clock
arrives with the flops' clock. The wall macros have their clock pins at
their north ends, up to about 160 um from the mux, and the tree balances
them against the band's flops within the 30 ps skew budget. Clock gates are
``ICGx*_ASAP7_75t_*`` cells with ``scan_en`` on their test enable, and the
vector's stage registers are gated by each stage's valid bit.

``rst_n`` is synchronous to ``clk_core`` and active low. A port register
samples it, and its output ``rst_q`` clears the valid bits of E1 to E12 and
resets the control word, the offsets and the seeds. Every table write
enable is qualified by ``rst_q``. The input register is never cleared, and
loads ``hdr_in_valid & rst_n``, so intake stops at the first edge with
``rst_n`` low and resumes at the first edge with it high. The SRAMs, the
range table and the deny mask are not reset. The outcome at the ports is
given in Izola-ACL interface, Reset.

``clk_core`` is the only domain with a reset. The scan clock has no
functional state of its own, because it clocks the same flops, and a shift
ignores ``rst_n`` since the scan flops take their scan input while
``scan_en`` is 1.

=======  =============  ===========  ============================================
Mode     ``test_mode``  ``scan_en``  Timed against
=======  =============  ===========  ============================================
func     0              0            ``clk_core`` (see Budgets, Timing)
shift    1              free         ``scan_clk``, 470 ps on every port
=======  =============  ===========  ============================================

Sign-off times each mode by case analysis. The shift mode sets only
``test_mode`` and leaves ``scan_en`` free (see Design decisions). The
implementation flow reads one SDC with both clocks and with ``test_mode``
and ``scan_en`` both free, so that hold repair sees the shift paths. The
test pins get their 470 ps delays in both modes, because ``scan_out`` is
driven by a functional flop in ``func``.

Scan
----

All flops are ``SDFH`` scan flops, stitched by location into 16 chains to
keep the chain wiring short. ``scan_in[i]`` feeds chain i and
``scan_out[i]`` ends it, and all 32 scan ports are in the pin group on the
south edge. ``scan_en`` is also the test enable of the ICGs, which
therefore pass ``scan_clk`` to the gated registers during shift. With
``test_mode`` at 1 the capture clock is ``scan_clk`` as well, so scan tests
run at 100 MHz only. The SRAMs are not in the chains.

The plan set chains of about 600 flops for about 9,500 flops, near the
first synthesis at 32 range entries (9,491 flops, run 1). The project's
floorplan check derives its band from each revision's scan-flop count: the
16 chains within one flop of each other, or within five on a database
changed by an ECO (see Release 1.2 ECO). Release 1.2 has chains of 643 to
647 flops in the base revision and 685 to 689 in the logging revision
(runs 55 and 56), so a full load takes 647 and 689 cycles, or 6.47 and
6.89 us.

Floorplan
---------

The floorplan follows the data flow. The ten tall macros form one wall
along the north edge, and the logic lives in a band along the south edge and
in the channels between the macros. The header enters at the west end of the
band and leaves at its east end.

Macro sizes are taken from the kit's LEF views.

=====================  =====  ===============  ===========
Macro                  Count  Size (um)        Area (um2)
=====================  =====  ===============  ===========
``fakeram_256x128``    8      16.72 x 84       11,235.8
``fakeram_256x64``     2      16.72 x 42       1,404.5
``fakeram7_256x256``   2      33.25 x 84       5,586.0
``fakeram7_64x256``    2      33.25 x 46.8     3,112.2
Total                  14                      21,338.5
=====================  =====  ===============  ===========

**Core.** We expected about 8,700 um2 of standard cells after routing
(estimate): 6,700 to 7,500 um2 of scan netlist, 8% to 24% growth in repair
and buffering, and hold buffers on the 2,312 macro inputs. Utilization is
the standard-cell area (logic, clock tree, repair and hold buffers, taps,
without fill or decap) over the core area less the macro area. The sign-off
command's own utilization counts the macros as well, so it reads much
higher.

**Outline.** Release 1.0 froze the outline at RTL freeze from the first
routed base revision (run 7 in the runs table, commit 9e5cf8f), which had
9,305 um2 of standard cells, 5,447 hold buffers among them. For 44% that
gave a core of 262.332 x 162.00 um (4,858 sites by 600 rows, die
266.652 x 166.32 um). Closure later needed far fewer hold buffers, and
release 1.0 read 41.7% (base, 8,831 um2, run 36) and 44.1% (logging,
9,332 um2, run 37) in it.

Release 1.1 keeps the height, the wall, the channels, the macro rows and
the west and south pins, and takes the width out of the strip east of the
wall. The free core F is the core less the 21,338.5 um2 of macros. Both
revisions sit inside their bands (base at most 45%, logging at least 47%)
when A_base / 0.45 <= F <= A_log / 0.47, and each sits equally far inside
when F = (A_base + A_log) / 0.92. With release 1.0's areas that is
19,742 um2, or 4,696 sites::

    height          75 x 2.16 um (M4 track period)  = 162.00 um
    window          4,683 to 4,708 sites            = 252.882 to 254.232 um
    trial           4,696 sites x 0.054 um          = 253.584 um
    free core       162.00 x 253.584 - 21,338.5      = 19,742 um2

Both revisions were routed at 4,696 sites (runs 40 and 41). Cells were
fewer than in release 1.0 at every stage from the clock tree on, because
the smaller outline needs fewer repair and hold buffers:

=============  =================  =================  =================  =================
Stage          Base, run 36       Base, run 40       Logging, run 37    Logging, run 41
=============  =================  =================  =================  =================
placement      7,751 um2          7,728 um2          8,230 um2          8,213 um2
clock tree     8,721 um2          8,650 um2          9,225 um2          9,122 um2
routing        8,781 um2          8,708 um2          9,287 um2          9,180 um2
final          8,831 um2 (41.7%)  8,761 um2 (44.4%)  9,332 um2 (44.1%)  9,231 um2 (46.8%)
=============  =================  =================  =================  =================

The final areas are after the ECO on the routed design (run 40's from the
database its fill step wrote before it was stopped). The balanced free
core is then (8,761 + 9,231) / 0.92 = 19,557 um2, or 4,675 sites, below
the window. The width is therefore the window's lower end, where the logging
revision reads nearest its band::

    core            4,683 sites x 0.054 um          = 252.882 x 162.00 um = 40,967 um2
    die             core + 2 x 2.16 um margin        = 257.202 x 166.32 um = 42,778 um2 (1.546:1)
    free core       40,967 - 21,338.5                = 19,628 um2
    expected        8,761 / 19,628 = 44.6% base, 9,231 / 19,628 = 47.0% logging

The logging revision is expected to sit on the edge of its band at this
width, and the base revision 0.4 point inside its own. The die is 1.546:1,
a little under the 1.55:1 that the plan prefers. The wall (244.4 um) fits
with 8.4 um to spare, and the band is 162.00 - 84.00 = 78.0 um high.

**Wall.** Two 84 um macros cannot share a column in a 162 um core, so the
ten tall macros stand side by side. They form five facing pairs, west to
east: (src L0, dst L0), (src L1, dst L1), (src L2, dst L2), (src L3,
dst L3) and (rule map low, rule map high). Every macro has all its signal
pins in one column on its west edge, so the west macro of each pair is
mirrored and both pin columns face a channel between them. The pairs abut
back to back::

    trie pairs      4 x (2 x 16.72 + 6)           = 157.8 um
    rule pair       2 x 33.25 + 20                =  86.5 um
    wall, nominal                                 = 244.3 um

The floorplan script puts every macro on the 0.054 um site grid, which adds
a little at each step. The wall as built runs from x = 2.160 to 246.604 um
(see the table below), so it is 244.444 um wide and leaves 8.438 um of the
252.882 um core width (17.888 um of 262.332 um in release 1.0). The trie channels are 6 um wide. The rule channel is
20 um wide because the class maps put a pin on every M4 track, and the
encoder and the hold buffers of the bitmap macros' inputs (about 1,060 of
them) sit at its foot.

**Band.** The band is 162 - 84 = 78 um high. The bucket tables sit under
the fourth pair and the class maps under the rule pair, flush with the
south edge and facing the same channels, so all four bitmap macros face the
encoder below the rule channel. The class maps are flipped so their read
data pins are at the top, next to the encoder.

=====================  ===========  ======  ===================
Macro                  Orientation  Row     x, west edge (um)
=====================  ===========  ======  ===================
src L0, dst L0         MY, R0       wall    2.160, 24.894
src L1, dst L1         MY, R0       wall    41.634, 64.368
src L2, dst L2         MY, R0       wall    81.108, 103.842
src L3, dst L3         MY, R0       wall    120.582, 143.316
rule map low, high     MY, R0       wall    160.056, 213.354
bucket 0, 1            MY, R0       south   120.582, 143.316
class map low, high    R180, MX     south   160.056, 213.354
=====================  ===========  ======  ===================

The x positions are in die coordinates (core from
2.16 um). The wall stands flush with the west core edge and leaves an
8.4 um pocket at the east end. The floorplan script derives the positions
from the outline, with every pin column on an M4 track.

Each trie hop runs from one channel to the next, 39.4 um east and up to
80 um along the pin columns, with both walkers in parallel. Both chains end
over the group-pair hash at the fourth channel, above the bucket tables.
With the logic confined to the band and the channels, the band runs near
55% in the base revision and above 60% in the logging revision
(estimate). The east end (encoder, deny mask, output register and the
logging revision's mask and encoder) has the highest cell density. Each
floorplan region has a density budget, the late vector stages are spread
along the band rather than piled at the east end, and the logging
revision's logic is placed in the proposed outline before it is frozen.

**Pins.** ``hdr_in_valid`` and ``hdr_in_data`` take the band's height on
the west edge, and ``hdr_out_valid`` and ``hdr_out_data`` on the east
edge. That is 513 pins in 78 um, one pin per 0.15 um or about three M4
tracks. The 37 clock, reset and scan pins are grouped near the middle of
the south edge, west of the bucket tables. The north edge has no pins.

**Layers.** Signal routing uses M1 to M7. The vector crosses the band on M2,
M4 and M6, and signals reach the wall's pins on M5 and M7 over the
macros, which block M1 to M4 only.

Power grid
----------

The grid is the same in both revisions. Each rail has one strap per pitch
on every layer.

=========  =====================  ==========  ==========
Layer      Direction              Width (um)  Pitch (um)
=========  =====================  ==========  ==========
M1, M2     along the rows         0.018       0.54
M5         vertical               0.216       5.4
M6         horizontal             0.288       5.4
M7         vertical               0.544       10.8
M8         horizontal             1.6         6.25
M9         vertical               1.6         6.25
=========  =====================  ==========  ==========

M1 and M2 are the cell rails, and M8 and M9 carry no signals. Over the
macros, M5 straps 0.12 um wide at a 10.8 um pitch join the macros' M4
supply pins. They are kept sparse so that M5 stays free for the signals
that reach the pin columns. The chip feeds each rail from bumps on a 50 um
pitch, each a 16 um pad, and the IR analysis holds the M9 straps at the
supply under each pad's footprint. At a 6.25 um pitch every pad has at
least two straps of its rail under it. The limit is a static drop of 2% of
the supply on each rail.

Each macro is counted at no less than the read power of the specification
(3.0 mW for 256 x 256, 2.0 mW for 256 x 128, 1.0 mW for the others, read
every cycle). The kit's views already give each macro 2 x 1.345 pJ a cycle,
or 2.86 mW at 1.0627 GHz, which covers all but the two rule maps. The power
run therefore adds only 0.14 mW to each rule map (``power.macro_mw``) and
reports the per-macro figures.

The grid is sized for the densest logic, the logging revision's east end,
at about 5.5 W/mm2 (estimate). That is well above the region averages in
Power by region. At that density one 50 x 50 um bump cell draws 13.8 mW,
or 19.6 mA per rail at 0.7 V, against a limit of 2% of the SS supply
(0.63 V), or 12.6 mV. The early estimate found the drop worst at the top
of the band, where the band's M5 straps end under the wall. M5 is
therefore 0.216 um wide, which gives each M5-M6 via four cuts, and M5 and
M6 run at a 5.4 um pitch. The drop is estimated on the placed design by
``flow/scripts/ir_estimate.tcl`` from a power map by region and checked
at sign-off. Sign-off reads 1.13% for the base revision (run 36) and 0.98%
for the logging revision (run 37), both on VSS; in release 1.1's outline
it reads 1.08% and 0.94%, before and after the release 1.2 ECO (runs 53
to 56). Its worst cell is not at the
top of the band but at a clock buffer in its middle, ``sram_clock_path_20``
at (158.7, 46.4) um in the base revision, where the drop rose from 6.3 mV
in run 32 to 7.9 mV in run 36.

Budgets
-------

Cells and flops
~~~~~~~~~~~~~~~

The block is sized for about 50,000 cells (estimate). ``RANGE_ENTRIES`` was
planned at 32 and may be set from 16 to 48. The first synthesis gave 45,922
cells at 32 entries and 49,388 at 48, so an entry costs about 217 cells
(48 flops, two 16-bit compares and a protocol compare). 48 comes nearest
50,000 and is the value in this release. With the registered write flags
added afterwards (19e27b1, the RTL as frozen), ORFS synthesis gives
49,550 instances, 14 of them SRAM macros (``synth_stat`` of run 21). The
sign-off command's ``synth_cells`` leaves the macros out and reads 49,536.
Throughput does not depend on the entry count.

================================================  ===============
Flops                                             Count
================================================  ===============
vector stage registers E0 to E12, 13 x 512        6,656
stage valid bits and ``rst_q``                    14
range table, 48 x 48                              2,304
deny mask                                         512
control, offsets, seeds (2 + 39 + 60)             101
SRAM write-pending flags, one a macro              14
walker, classifier, pair and encoder registers    about 700
Total                                             about 10,300
================================================  ===============

The walker and encoder registers are an estimate. The base revision's
netlist has 10,289 scan flops (run 21), or 643 and 644 a chain (see Scan).

Power by region
~~~~~~~~~~~~~~~

The block draws about 100 mW (estimate). The macros take 40.3 mW
(12 x 2.86 + 2 x 3.0), the clock tree and the vector registers 25 to
40 mW, and the rest is logic. The logging revision adds 8% to the
60 mW outside the macros, about 4.8 mW, all of it at the east end. The
split between regions follows where each unit is placed.

=========================  ==========  =====  =======  ========  =======
Region                     Area (um)   Base   Base     Logging   Logging
                                       (mW)   (W/mm2)  (mW)      (W/mm2)
=========================  ==========  =====  =======  ========  =======
wall, macros and channels  256 x 84    34     1.6      34        1.6
band, with four macros     256 x 76    66     3.4      71        3.6
east end of the band       92 x 76     15     2.1      20        2.8
block                      256 x 160   100    2.4      105       2.6
=========================  ==========  =====  =======  ========  =======

All figures in this table are the plan's estimates, made for a core of
256 x 160 um with a band 76 um high. The release 1.1 core (252.88 x 162.00 um,
band 78 um) is about as large in each region, so its densities are about
the same. The wall carries the ten tall macros (28.9 mW) and about
5 mW of logic in the channels. One trie pair with its channel is about
6.3 mW over 39.4 x 84 um, or 1.9 W/mm2. The band carries the four short
macros (11.4 mW), the vector registers, the clock tree and most of the
logic. It is therefore the densest region, at about 3.6 W/mm2, and not the
trie pairs (Izola-ACL design review, Further
cases). Sign-off's workload power is 80.9 mW for the base revision (run 21)
and 81.9 mW for the logging revision (run 23).

Timing
~~~~~~

Setup is checked at SS (0.63 V, 100 C) with a 5% OCV derate. The macro
views are typical only, so their clock-to-data (218 ps) and setup (50 ps)
are derated by a further 10%, to 240 ps and 55 ps. Setup uncertainty is
28 ps and the skew budget 30 ps.

==========================  =================================  ========  ==========
Path                        Budget (ps)                        Estimate  Margin
                                                               (ps)      (ps)
==========================  =================================  ========  ==========
trie hop, SRAM to SRAM      941 - 240 - 55 - 28 - 30 = 588     315       about 270
input pin to register       941 - 380 - 28 - 30 = 503          105       about 400
register to output pin      941 - 420 - 28 - 30 = 463          160       about 300
bitmaps to group encoder    588, as for the trie hop           370       about 220
==========================  =================================  ========  ==========

The estimates include the 5% derate. The trie hop is
150 ps of entry select and address logic and 120 to 160 um of wire
(150 ps). The bitmap path is 60 um of wire, the AND and a 32-bit first-one.
The input and output paths are short because the port registers sit next
to the west and east edges.

Hold is checked at SS and FF with 8 ps uncertainty. Every macro input needs
about 55 ps (the view's 50 ps, derated by 10%), so most of the 2,312 macro
inputs get hold buffers. The same repair covers the short scan paths of the
shift mode. The block keeps 10 ps of hold at FF for the chip, because flat
timing at the top reads hold a few ps worse than the block alone. The ECO
on the routed design repairs hold to 14 ps, since its full re-route moves
hold by up to 8 ps (run 28). Its slew repair keeps 30% below Liberty's
limit, since the same re-route raised the slew of a 91-load net by 29%
(run 33), and it estimates each net that it changes rather than keep the
net's old extracted parasitics (run 35). SLVT cells are limited to 32% of
instances.

Design decisions
----------------

These decisions were taken while this specification was written. The
cases that led to them are listed in Izola-ACL design review.

**Bucket hash.** Each bucket table has its own Toeplitz hash with its own
writable 30-bit seed (Izola-ACL interface, Bucket tables). The usual
seeded hash h = f(key) XOR g(seed), or a CRC of the key folded with the
seed, cannot cure a failed insert. Two keys with f(k1) = f(k2) share a
bucket under every seed, so rehashing never separates them. In the Toeplitz
hash each output bit depends on products of key and seed bits, and for any
two distinct keys a random seed makes them collide in one table with a
probability of only 1/256. Using one f for both tables would be worse
still. Keys with the same f would share both buckets, so the two tables
would act as 256 groups of four entries. That alternative was not
measured. For the hash as built, ``test_seeds_partition_keys_differently``
in ``model/test_model.py`` takes 3,000 random keys and requires that fewer
than 2% of the key pairs sharing a bucket under one seed share one under
another seed.

**Seed writes.** The seeds are written at E7 from the packet's own stage,
the edge at which the buckets are read. A seed write therefore never
changes a lookup accepted before it. Had the seeds been written at E1 with
the control registers, the five lookups accepted just before a seed write
would have read their buckets with the new seeds.

**Seed reset.** The seeds reset to two different non-zero values
(``30'h2A5C3E71`` and ``30'h1D3B96C5``). A zero seed sends all keys to
bucket 0, and equal seeds give each key the same bucket in both tables,
which is the 256 groups of four above.

**Pair capacity.** The two tables hold 1,024 entries, but with two hash
choices of two entries each, random pair sets cannot fill them.
``test_random_pair_sets_place_up_to_capacity`` in ``model/test_model.py``
places 40 random sets of 768 pairs under the reset seeds without a rehash,
and their first failing fill is 890 to 958 pairs (mean 920). The stated
capacity is therefore 768 pairs (75%), with moves between the two buckets
of a pair and a rehash when an insert fails. A structured set can need the
rehash below that (Izola-ACL interface, Bucket tables).

**Shift sign-off.** The shift mode sets only ``test_mode`` to 1 and leaves
``scan_en`` free. An ICG whose test enable is held at 1 passes no clock
edge in OpenSTA, so with ``scan_en`` held at 1 every flop behind a clock
gate would get no ``scan_clk`` and its shift hold would never be checked.
That is 9,573 of the base revision's 10,289 scan flops, the 6,656 vector
flops among them. On run 32's placed database the shift check then finds
19,257 of the 20,578 data and scan pins without a check.

**Power grid.** The grid is sized for the densest logic, the logging
revision's east end (see Power grid), and not from an average over the trie
pairs.

Rule-logging revision
---------------------

The rule-logging revision is the same source built with ``IZOLA_RULE_LOG``
defined. Its behaviour at the ports is in Izola-ACL interface, Rule-logging
revision. All its logic sits in ``izola_rule_log``, instantiated under the
one define, with a few connections in the top, the vector pipeline and
egress under the same define.

The module holds the 512-bit log mask as four gated 128-bit slices beside
the deny mask, the 32-bit sampling word behind its own clock gate, and the
16-bit LFSR. A second first-match encoder of the verdict encoder's shape
(16 groups of 32 at E10, a group select at E11) works on rule map AND class
map AND log mask. The sampling decision is made in E9 from the slot's
exponent and the LFSR, and registered at E10, so it meets the encoder only
at E11 and adds no depth to the E10 path. The LFSR steps at the E10 edge of
every lookup and is loaded with ``16'hACE1`` by ``rst_q``, so the sampling
sequence after any reset is the same, whatever the LFSR held before.

The module's own file is also wrapped in an ``ifdef`` on
``IZOLA_RULE_LOG``, so with the define off ``izola_rule_log.sv`` adds
nothing to the base revision. This was checked at 05a4bf7 (RTL unchanged
since 19e27b1) with Yosys 0.69 and its built-in ``read_slang``, with the
kit cells and macros as black boxes. The base revision was read once with every file in
``rtl/``, as ORFS reads it, and once with ``izola_rule_log.sv`` left out.
Each was taken through generic ``synth -flatten`` and written with
``write_verilog -noattr``. The two netlists (48,862 generic cells each) are
byte-identical.

==================================  ================  ====================
Figure                              Base              Logging
==================================  ================  ====================
Instances at synthesis              49,550 (run 21)   52,549 (run 22)
Scan flops                          10,289 (run 21)   10,962 (runs 22, 23)
Routed utilization, release 1.0     41.7% (run 36)    44.1% (run 37)
Routed utilization, release 1.1     44.6% (run 53)    47.2% (run 54)
Scan flops, release 1.2             10,305 (run 55)   10,978 (run 56)
Routed utilization, release 1.2     44.7% (run 55)    47.3% (run 56)
==================================  ================  ====================

The instances are ORFS's ``synth_stat`` count and include the 14 SRAM
macros. Without them the sign-off command reads 49,536 and 52,535 (release
1.2's patched RTL: 49,705 and 52,595, runs 55 and 56). Utilization follows
the definition in Floorplan, with 8,831 um2 of cells in run 36 and 9,332
um2 in run 37 in release 1.0's outline, and 8,762 and 9,264 um2 (runs 53
and 54) and 8,777 and 9,279 um2 (runs 55 and 56) in release 1.1's.

Latency, macros, outline and pins are the same in both revisions. The
placement of both in one outline, with each region's density, is recorded
in the runs table.

Release 1.2 ECO
---------------

Release 1.2 adds table 19, one disable bit per slot (Izola-ACL interface,
Slot disable). It is made as a functional ECO on each revision's release
1.1 final database, since the outline, pins, macros and placement of 1.1
are frozen and the change is small. The frozen RTL, bench, constraints and
flow stay as they are, so ``make`` rebuilds 1.1's databases, and the RTL
and bench change is a patch (``eco/rtl.patch``, ``eco/tb.patch``) that make
applies to a copy under ``build/eco1/src``.

**RTL.** ``izola_ingress`` holds table 19 (``slot_off``, 8 flops behind a
clock gate of its own, opened by a write or by ``rst_q``) and its copy in
the lookup's state at E1 (``slot_off_e1``, 8 flops on the free-running
clock, like ``control_e1``). The top ANDs ``control_e1.enable`` with the
inverse of ``slot_off_e1[slot_e1]``, and both ``izola_rule_match`` and
``izola_rule_log`` take that enable, so a disabled lookup gives the first
row of the result table and is never logged, while the LFSR still steps.
``izola_vector_pipe`` captures the word into stage 1 for a read or write
of table 19, as for the control word.

**Cells.** The ECO adds the cells in the table below, by name, to the 1.1
database. The registers keep the names that synthesis gives them in the
patched RTL, so that the equivalence check pairs them. The rest are named
``slot_off_*``.

===============================================  =====  ==================================
Function                                         Cells  Kind
===============================================  =====  ==================================
table 19 and its copy at E1                      16     SDFHx1 scan flops
table 19 clock gate                              1      ICGx2, test enable ``scan_en``
scan enable of the 17 new flop and gate pins     1      BUFx4 on ``control_e1[0]``'s net
table 19 select and write enable                 9      decode of bits 511:503, ``rst_q``
write data, cleared by ``rst_q``                 9      eight NOR2, an inverter of ``rst_q``
word for read-back and for the E1 copy           8      INV
enable of the lookup                             8      seven AO22 for the 8-to-1 select
                                                        on ``slot_e1``, one AND2
stage 1 capture and read-back                    42     AND2 and AO22 on stage 1's D pins
===============================================  =====  ==================================

The stage 1 change needs more cells than the RTL suggests. Synthesis
folded the capture of the control word and the offsets into each bit of
stage 1 in one of two ways. The 217 bits that read back zero for both
tables load AND(bit, no capture), with one "no capture" net for all of
them, and that net gets an AND with "not table 19" (one cell, fed by a
NAND3 of its own from the decode). The decode and these two cells are
SLVT at the stronger sizes (NAND3x2, AND2x6), since the table field's low
bit reaches stage 1 through them on a path that 1.1 did not have. The 39
bits that read back the offsets use "table 0 or 1" simplified to bit 503,
which table 19 also sets, so their D pins are gated instead: an AND2 for
each of the 33 such bits between 8 and 48, and an AO22 for each of bits 7
to 0, which take the word.

**Placement.** Each new cell starts at the mean place of the cells it
connects, and the legaliser moves only the new cells, with every start
cell locked. Fill is removed in a window 8 um around each new cell's
planned place and put back after routing. The new logic sits in the west
end of the band next to the control word, the E0 register and stage 1,
except the enable's AND, which sits between the select and the first
register of the enable's pipeline in the rule-match unit.

**Scan.** The 16 new flops join the four chains whose flops lie nearest to
them, four to a chain, each group after the chain's flop nearest to it,
so that no chain wire crosses the band. The chains are then up to five
flops apart, and the floorplan check takes that band on the ECO'd
database.

**Reset.** The new cells take ``rst_q`` from the leaf of its buffer tree
nearest to them, and not from the flop's own output net, which spans the
die and would go whole to the router.

**Clock.** The table 19 clock gate and the eight E1 copies hang on the
leaf clock net of ``control_e1[0]`` (``clknet_leaf_1_clk_regs`` in both
revisions' 1.1 databases), and the gate drives the eight table 19 flops.

**Repair and routing.** The ECO repairs with 1.1's closure margins: 30%
slew margin on the new nets, a 14 ps hold target, and the nets whose pins
change estimated from placement instead of their old extraction. Hold
buffers may go on the nets into the repair set: the pins of the new cells,
the start pins moved onto new nets, and every data pin of a cell on a
clock net that gained sinks. Only the nets whose pins changed lose their
wires and are routed again. After routing, the ECO extracts, checks hold
at FF and runs one buffer-only round if an endpoint is under 10 ps.
