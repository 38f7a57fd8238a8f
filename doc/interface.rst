Izola-ACL interface
===================

Izola-ACL takes one 512-bit header vector a cycle on its west edge and
returns the same vector, with the verdict written into its top 64 bits,
exactly 12 cycles later on its east edge. There is no backpressure and no
gap. This page gives everything that is visible at the ports and in the
tables, with the outcome wherever two requests meet on one table, word or
resource. The pipeline behind it is described in the specification.

Ports
-----

=================  ===  =====  =====  ===========================================
Port               Dir  Width  Edge   Description
=================  ===  =====  =====  ===========================================
``clk_core``       in   1      south  Functional clock, 941 ps
``rst_n``          in   1      south  Synchronous reset, active low
``hdr_in_valid``   in   1      west   A header is presented this cycle
``hdr_in_data``    in   512    west   Header vector
``hdr_out_valid``  out  1      east   A header leaves this cycle
``hdr_out_data``   out  512    east   Header vector with the result
``scan_clk``       in   1      south  Scan shift clock, 10 ns
``test_mode``      in   1      south  Selects ``scan_clk`` as the only clock
``scan_en``        in   1      south  Scan shift enable
``scan_in``        in   16     south  Scan chain inputs
``scan_out``       out  16     south  Scan chain outputs
=================  ===  =====  =====  ===========================================

In functional use ``test_mode`` and ``scan_en`` are held low and
``scan_clk`` may be left still. ``rst_n``, ``hdr_in_valid`` and
``hdr_in_data`` are then sampled on the rising edge of ``clk_core``, and
every output changes only after it. With ``test_mode`` high, ``scan_clk``
clocks every flop in place of ``clk_core``. In shift, ``scan_en`` and
``scan_in`` are sampled on the rising edge of ``scan_clk``, and
``scan_out`` changes only after it.

Transfers
---------

A header is accepted at every rising edge at which ``hdr_in_valid`` and
``rst_n`` are both high. Call that edge A. The header leaves at edge A+12:
``hdr_out_valid`` is high, and ``hdr_out_data`` holds the result, from
edge A+12 until edge A+13. Headers leave in the order in which they were
accepted, one for each accepted header, unless a reset drops them (see
Reset). While ``hdr_out_valid`` is low, ``hdr_out_data`` keeps the value
of the last header that left, and is undefined after power-up, and after a
scan test, until the first header has left.

The latency is the same for every packet kind and every slot. Headers can
be presented back to back for ever, so the block completes one lookup in
every cycle (1,062.7 million lookups a second at 941 ps).

Byte and bit numbering
----------------------

Bit 0 is the least significant bit of ``hdr_in_data``. Byte k of the
vector is bits 8k+7 down to 8k. A field W bits wide at byte offset o is
bits 8o+W-1 down to 8o, read as an unsigned number with its most
significant bit at the higher bit number. Multi-bit words in the tables
below follow the same rule.

The engine field
----------------

Bits 511:448 belong to the engine. Bits 447:0 are the header proper. They
are never changed, except bits 255:0 of a configuration packet.

Input field
~~~~~~~~~~~

=========  ======  ==========================================================
Bits       Name    Meaning
=========  ======  ==========================================================
511:510    kind    0 lookup, 1 configuration, 2 bypass, 3 bypass (reserved)
509:508    opcode  Configuration only: 0 read, 1 write, 2 and 3 log tables
507:503    table   Configuration only: table ID (see Tables)
502:495    addr    Configuration only: word address
494:448            Ignored
=========  ======  ==========================================================

A configuration packet carries its write data in bits 255:0. A table
narrower than 256 bits takes its word from the low bits and ignores the
rest.

Output field of a lookup
~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===============  =================================================
Bits       Name             Meaning
=========  ===============  =================================================
511:510    kind             0, as on input
509        deny             The verdict: 1 deny, 0 permit
508        match            A rule matched
507        hit              The address-group pair was found
506:498    rule             Index of the first matching rule (0 to 511)
497:492    class            Port class
491:482    src_group        Source address group
481:472    dst_group        Destination address group
471        log              Rule-logging revision only, 0 in the base revision
470:462    log_rule         Rule-logging revision only, 0 in the base revision
461:448                     0
=========  ===============  =================================================

The result is formed from the state of the tables as described under
Lookup. Bits 447:0 are returned unchanged.

Output of other packets
~~~~~~~~~~~~~~~~~~~~~~~

A bypass packet leaves unchanged. A configuration packet with opcode 0 or
1 and a table ID from 0 to 19 leaves with bits 511:256 unchanged and bits
255:0 replaced by the previous content of the addressed word, zero
extended. Any other configuration packet (a table ID from 20 to 31, or
opcode 2 or 3 in the base revision) leaves unchanged and touches no
table. Table 19 is new in release 1.2. In releases 1.0 and 1.1 it is a
no-op like tables 20 to 31, and a packet to it leaves unchanged. Opcodes 2 and 3 are described under Rule-logging revision.

Tables
------

Every table is written by a configuration packet with opcode 1 and read
by one with opcode 0. A write returns the word's content from before the
write. Address bits above those a table uses are ignored, so a 64-word
table repeats every 64 addresses. The range table is the exception: it
decodes all eight address bits and has ``RANGE_ENTRIES`` words (48 in
this release). An address at or above that reads as zero, and a write to
it is ignored and returns zero.

==  ===================  =====  =====  =======  =============================
ID  Table                Words  Bits   Storage  Access edge (see Ordering)
==  ===================  =====  =====  =======  =============================
0   control              1      2      flops    E1
1   extractor offsets    1      49     flops    E1
2   hash seeds           1      62     flops    E7
3   port ranges          R      48     flops    E2
4   source root          256    128    SRAM     E2
5   source level 1       256    128    SRAM     E3
6   source level 2       256    128    SRAM     E4
7   source level 3       256    128    SRAM     E5
8   destination root     256    128    SRAM     E2
9   destination level 1  256    128    SRAM     E3
10  destination level 2  256    128    SRAM     E4
11  destination level 3  256    128    SRAM     E5
12  bucket table 0       256    64     SRAM     E7
13  bucket table 1       256    64     SRAM     E7
14  rule map, low        256    256    SRAM     E9
15  rule map, high       256    256    SRAM     E9
16  class map, low       64     256    SRAM     E9
17  class map, high      64     256    SRAM     E9
18  deny mask            2      256    flops    E10
19  slot disable         1      8      flops    E1 (new in release 1.2)
==  ===================  =====  =====  =======  =============================

R is ``RANGE_ENTRIES``. The SRAM tables, the port ranges and the deny
mask are not reset and hold any value until written. A word that has not
been written since power-up reads as an unknown value, so software must
write every word that a lookup or a read can reach before relying on it. The control word,
the offsets, the seeds and the slot disable word are reset (see Reset).

Control (table 0)
~~~~~~~~~~~~~~~~~

=====  ===============  =====  ==============================================
Bits   Name             Reset  Meaning
=====  ===============  =====  ==============================================
0      enable           0      Lookups are carried out
1      default_deny     1      Verdict when no rule decides: 1 deny, 0 permit
=====  ===============  =====  ==============================================

Extractor offsets (table 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  =====  ====================================
Bits     Field located        Reset  Width of the field
=======  ===================  =====  ====================================
5:0      source address       0      32 bits, byte offset
13:8     destination address  0      32 bits, byte offset
21:16    source port          0      16 bits, byte offset
29:24    destination port     0      16 bits, byte offset
37:32    protocol             0      8 bits, byte offset
48:40    slot                 0      3 bits, bit offset (0 to 511)
=======  ===================  =====  ====================================

Bits between the fields read as zero. A field may lie anywhere in bits
447:0. Bits of a field that would lie above bit 447 read as zero, so an
offset past the end gives a field of zeros. For example a source address
at byte offset 52 is bits 447:416, and at byte offset 53 its top 8 bits
are zero.

Hash seeds (table 2)
~~~~~~~~~~~~~~~~~~~~

=======  ======  =============
Bits     Name    Reset
=======  ======  =============
29:0     seed0   30'h2A5C3E71
61:32    seed1   30'h1D3B96C5
=======  ======  =============

Bits 31:30 read as zero.

Slot disable (table 19, new in release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ========  =====  ========================================================
Bits   Name      Reset  Meaning
=====  ========  =====  ========================================================
7:0    slot_off  0      Bit s set: lookups of slot s are handled as with enable 0
=====  ========  =====  ========================================================

The word has one address, and the address bits are ignored, as for the
control word. A write takes bits 7:0 of the packet's write data and
ignores bits 255:8, and returns the previous word in bits 7:0 with bits
255:8 zero. A lookup of slot s whose ``slot_off`` bit s is set gets the
result of the first row under Lookup (verdict ``default_deny``, match,
hit, rule, class and groups 0), and in the rule-logging revision it is
never logged. The other slots are not affected.

The word lets software take one slot out of service while it rewrites
that slot's root words and bucket pairs, with the other seven slots
carrying traffic: write table 19 with bit s set, rewrite the slot's
words, then write table 19 with bit s clear. By the ordering rules, a
lookup of slot s accepted before the first write sees none of the
rewrite's writes, and one accepted after the last write sees all of
them. The table is a word of its own, and not unused bits of the control
word, because a driver of release 1.1 may leave any value in the control
word's bits 255:2, which a narrow table ignores. Table 19 is a no-op in
releases 1.0 and 1.1, so a driver of those releases has no reason to
write it, and its reset value 0 leaves every slot enabled.

Port ranges (table 3)
~~~~~~~~~~~~~~~~~~~~~

=======  ========  ==========================================================
Bits     Name      Meaning
=======  ========  ==========================================================
0        valid     The entry takes part
1        dport     0 compares the source port, 1 the destination port
9:2      protocol  Must equal the header's protocol
25:10    low       Lowest port of the range
41:26    high      Highest port of the range
47:42    class     Class given on a match
=======  ========  ==========================================================

An entry matches when it is valid, its protocol equals the protocol
field, and low <= port <= high for the port it names. The class of a
lookup is that of the matching entry with the lowest index, or 0 when no
entry matches.

Trie tables (tables 4 to 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The source and destination addresses each walk a leaf-pushed trie of
four levels, one for each byte of the address, in separate tables. A
128-bit word holds eight 16-bit entries. Entry i is bits 16i+15:16i.

=======  =========================  =====================================================
Bits     Leaf entry (bit 15 = 1)    Inner entry (bit 15 = 0)
=======  =========================  =====================================================
15       1                          0
14:10    ignored                    ignored
9:0      address group              bits 2:0: node in the next level, bits 9:3 ignored
=======  =========================  =====================================================

Write the address as bytes b0 (bits 31:24) to b3 (bits 7:0). The root is
read at word {slot, b0[7:3]} and entry b0[2:0]. Level k (1 to 3) is read
at word {node, bk[7:3]} and entry bk[2:0], where node comes from the
inner entry found at the level before. The group is that of the first
leaf met. An inner entry at level 3 ends the walk with group 0. Each
level holds eight nodes, which all slots share.

Bucket tables (tables 12 and 13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 64-bit word holds two entries, entry 0 in bits 31:0 and entry 1 in bits
63:32.

=======  ========  ======================================================
Bits     Name      Meaning
=======  ========  ======================================================
31       valid     The entry holds a pair
30:8     key       {slot, source group, destination group}
7:0      pointer   Rule map word of the pair
=======  ========  ======================================================

The key of a lookup is key[22:20] = slot, key[19:10] = source group and
key[9:0] = destination group. Table t is read at word h_t(key), a
Toeplitz hash of the key under seed t::

    h_t[i] = XOR over j = 0..22 of (key[j] AND seed_t[i + j]),  i = 0..7

The lookup hits on the first valid entry whose key equals its own, in the
order table 0 entry 0, table 0 entry 1, table 1 entry 0, table 1 entry 1,
and takes that entry's pointer. A lookup that finds no such entry misses.

The two tables hold 1,024 entries, but pairs are placed by software with
two hash choices and so cannot fill them. The specification's capacity is
768 distinct pairs (75% of the entries), placed by moving entries between
their two buckets as needed and rehashing with new seeds if an insert
fails. The reference model places 40 random sets of 768 pairs under the
reset seeds without a rehash, and each set's first failed insert comes at
890 to 958 pairs (``test_random_pair_sets_place_up_to_capacity`` in
``model/test_model.py``). Random sets are all that test measures. A
structured set (one source group against many destination groups, say)
can need a rehash at far fewer pairs. In
``test_rehash_places_a_set_the_reset_seeds_cannot``, five keys that share
both buckets under the reset seeds cannot be placed until new seeds are
written. Since the hash is a product of key and seed bits, new seeds give
an unrelated partition of the keys. A set of more than 768 pairs may fail
to place.

Rule and class maps (tables 14 to 17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule r (0 to 511) is bit r of the low table for r < 256, and bit r-256
of the high table otherwise. The rule maps are read at the pair's
pointer, the class maps at the lookup's class. Rule r is a candidate when
its bit is set in both maps.

Deny mask (table 18)
~~~~~~~~~~~~~~~~~~~~

Word 0 holds rules 0 to 255 and word 1 rules 256 to 511, in the same bit
order. Bit r set means that rule r denies, clear that it permits. Address
bits 7:1 are ignored.

Lookup
------

A lookup extracts its fields with the offsets, walks both tries with the
slot, finds its class, looks up its group pair and, on a hit, takes the
lowest candidate rule. Its result is:

=========================  ====  =====  =====  ======  ====================
Case                       deny  match  hit    rule    class, groups
=========================  ====  =====  =====  ======  ====================
enable = 0, or slot off    dflt  0      0      0       0
pair missed                dflt  0      0      0       as found
hit, no candidate rule     dflt  0      1      0       as found
hit, lowest candidate r    m[r]  1      1      r       as found
=========================  ====  =====  =====  ======  ====================

dflt is ``default_deny`` and m is the deny mask. enable and dflt are the
values the control word held when the lookup passed edge E1. "slot off"
(new in release 1.2) means that bit s of the slot disable word (table 19)
was set when the lookup of slot s passed edge E1. The slot is the 3-bit
field that the offsets locate, taken at the same edge.

Ordering
--------

Call the edge at which a packet accepted at edge A reaches stage n its
edge En, which is A+n. Every packet reads and writes its one table word at
the access edge given in the table list, and every lookup reads each
table at the same edge. Because only one packet enters a cycle, no two
packets ever access one table at one edge.

The outcome is simple. A packet sees the writes of every packet accepted
before it and none of the packets accepted after it. This holds for every
table and for every mix of kinds, in the same and adjacent cycles:

* A lookup accepted one cycle after a write sees the new word, and one
  accepted one cycle before it sees the old word, whatever the table.
* A configuration packet right behind a write to the same word reads the
  written value. Two writes back to back to one word leave the second
  value, and the second returns the first value.
* A control write decides enable and ``default_deny`` for lookups accepted
  after it only. A lookup already in the pipeline keeps the values it
  picked up at E1.
* A write to the slot disable word (table 19, new in release 1.2) decides
  for lookups accepted after it only, in the same way: a lookup of slot s
  accepted one cycle before a write that sets bit s is carried out, and
  one accepted one cycle after it gets the first row of the result table.
* An offset write applies to lookups accepted after it. A seed write
  applies to lookups accepted after it, and a lookup accepted before it
  reads its buckets with the old seeds, even if it reaches E7 after the
  write was accepted.

Software that rehashes must rewrite the buckets to match the new seeds.
Lookups accepted between the seed write and the last bucket write may
miss. Lookups can be disabled by a control write for that time, or, from
release 1.2, the slots being rewritten by a write to table 19.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk_core``. Say it is low
at edge T and was high at edge T-1.

* No header is accepted at an edge at which ``rst_n`` is low.
* Headers accepted at edges T-11 to T-1 are dropped and never leave.
  A header accepted at T-12 leaves normally at T.
* Table writes by those headers land if their access edge is T or
  earlier, and are lost otherwise. No table is written at T+1 or later
  until the reset ends.
* The control word, the offsets and the seeds take their reset values at
  T+1, after any write that landed at T. So does the slot disable word
  (table 19, new in release 1.2), to 0.
* ``hdr_out_valid`` is low from T+1 until the first accepted header
  leaves.

When ``rst_n`` is high again at edge U, the header presented at U is
accepted and processed normally. A reset of one cycle (low at T, high at
T+1) has the same effect as a longer one, and the header at T+1 is
processed normally. The SRAM tables, the port ranges and the deny mask
keep their content through a reset.

After power-up ``rst_n`` must be held low for at least one edge before
the outputs are used. ``hdr_out_valid`` is then low, and every verdict is
defined (deny, because lookups start disabled), even though the tables
still hold unknown values.

Rule-logging revision
---------------------

The second revision is built from the same source with ``IZOLA_RULE_LOG``
defined. It marks some rules for logging and reports, for a sample of the
lookups, the first matching rule so marked. Everything above holds in it
unchanged, with the additions below. In the base revision opcodes 2 and 3
are no-ops and the ``log`` and ``log_rule`` bits of a lookup are 0.

Log tables
~~~~~~~~~~

Opcode 2 reads and opcode 3 writes a word of the log tables, with the
same read-back rule as opcodes 0 and 1. The table field selects the log
table. Both are accessed at edge E10, and both are flops.

==  ================  =====  =====  ==========================================
ID  Table             Words  Bits   Reset
==  ================  =====  =====  ==========================================
0   log mask          2      256    not reset
1   sampling rates    1      32     0
==  ================  =====  =====  ==========================================

A log packet with a table ID from 2 to 31 leaves unchanged and touches no
table. The log mask has the layout of the deny mask (word 0 holds rules 0
to 255, address bits 7:1 are ignored), and a set bit marks the rule for
logging. The sampling word holds a 4-bit exponent n for each slot s in
bits 4s+3:4s, and address bits of the sampling word are ignored.

Sampling
~~~~~~~~

One 16-bit Galois LFSR serves all slots. It steps once at the E10 edge
of every lookup (kind 0), whether lookups are enabled or not and whether
its slot is disabled or not (release 1.2), from value
x to ``(x >> 1) ^ (x[0] ? 16'hB400 : 16'h0000)``. A lookup of slot s is
sampled when the low n bits of the value that the LFSR held just before
its E10 edge are all zero. With n = 0 every lookup is sampled. The LFSR
never holds zero and has a period of 65,535, so a rate n samples
2^(16-n) - 1 of every 65,535 lookups, slightly fewer than one in 2^n (one
in 65,535 for n = 15). These counts are over all lookups. A slot gets one
in 2^n on average when its lookups fall at random places in the stream,
but a slot whose lookups recur at a fixed spacing that shares a factor
with 65,535 (3, 5, 17 or 257) can get a quite different share, and at
large n none. The LFSR takes the value ``16'hACE1``, and the
sampling word its reset value, with the control word (at T+1 in the terms
of Reset).

Log result
~~~~~~~~~~

A lookup is logged when lookups are enabled, its slot is not disabled
(table 19, release 1.2), its pair hit, some candidate
rule (see Lookup) is marked in the log mask, and it is sampled. ``log``
is then 1 and ``log_rule`` is the index of the lowest candidate rule
that is marked. Otherwise both are 0. The verdict does not depend on the
log tables.
