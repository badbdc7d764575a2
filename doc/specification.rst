.. ----------------------------------------------------------------------------
.. specification.rst : function, pipeline and implementation plan
.. ----------------------------------------------------------------------------

===========================================
Ullmannite-IBC specification (``ibc_rate``)
===========================================

1 Design
========

Ullmannite-IBC estimates the rate of intra block-copy (IBC) candidates for a
screen-content VVC encoder. It sits between the hash-match unit and the block-vector
refinement stage of each encoder core. For every coding block it removes the
hash-matched vectors that point outside the valid reference region, removes repeated
vectors, costs each survivor against the VVC predictors and sends the eight cheapest to
refinement. Mode decision returns one feedback word for every coded CU, which updates
the coded-status map and the history of chosen vectors.

The block is hardened flat in ASAP7 as ``ibc_rate``, at 1.0604 GHz (0.943 ns) at the SS
corner (0.63 V, 100 C). It holds about 50,000 placed cells and six SRAM macros. Data
flows from west to east: ingress and the candidate buffer at the west edge, the
front end and pruning list in the middle, and the rate lanes with their map copies, the
ranker and the output at the east. The ports and beat formats are defined in the
interface document (Ullmannite-IBC interface), which this specification does not repeat.

The units are listed in the following table, in the order that a candidate passes them.

==================  =====================  ================================================
Unit                Module                 Function
==================  =====================  ================================================
Ingress             ``ibc_ingress``        skid buffer, beat classification, decode
Configuration       ``ibc_cfg``            registers, status, responses
Candidate buffer    ``ibc_cand_buf``       two banks as one 128-word ring
Scheduler           ``ibc_sched``          header queue, eligibility, issue, ordering
Feedback            ``ibc_fb``             feedback queue, history, bypass, map writes
Predictor builder   ``ibc_pred``           merge list and AMVP predictors
Rate lane (x4)      ``ibc_lane``           map copy, validity (``ibc_valid``), cost
                                           (``ibc_cost``)
Pruning             ``ibc_prune``          32-entry list of unique valid vectors
Ranker              ``ibc_rank``           eight lowest costs of a block
Egress              ``ibc_egress``         result FIFO of 20 beats, output register
==================  =====================  ================================================

The SRAMs, clock gates and the reset synchronizer sit behind the wrappers
``ibc_sram_sp_64x256``, ``ibc_sram_tp_128x64``, ``ibc_clock_gate`` and
``ibc_reset_sync``.

The first synthesis gave 49,847 cells with four lanes, against about 46,300 with three
(a lane holds about 3,500 cells), so ``LANES`` is 4, the value nearest the planned
50,000 cells.

2 Normal operation
==================

The hash-match unit sends a header, then the block's candidate beats. The candidate
beats are written to the candidate ring and wait there. Mode decision sends feedback
words in coding order, at the pace of interface 4.3, and marks the last CU before each
block with a release. When a block's candidates are all in the ring, its release has
arrived, the egress FIFO has room for its results and no bypass entry is fifteen or
more epochs older than the block (4.3), the scheduler issues it: it reads one ring word (four
candidates) a cycle, and the predictor builder forms the block's predictors from the
history table and the neighbour vectors in the header. The scheduler's queue keeps a
header's position, size and count, and the neighbour vectors and lambda travel with the
candidates in the ring.

Each of the four candidates of a group is checked in its own lane against the region
rules and its lane's copy of the coded-status map. Valid vectors then enter the pruning
list, which drops repeats. Each survivor is costed in its lane against every coding
option, and the ranker keeps the eight lowest costs. When the block's last group is
ranked, its results move to the egress FIFO and leave on the output stream.

3 Function
==========

This section defines the results bit-exactly. The reference model (``model/ibc_model.py``)
implements it, and the testbench compares every output beat with it. The rules follow
ITU-T H.266 (Versatile video coding), section 8.6 for the IBC block vector and its
predictors, and section 9.3.3 for the binarization of the vector difference. All
arithmetic is on signed integers wide enough not to overflow. ``>>`` is an arithmetic
shift.

3.1 Coded-status map
--------------------

The map holds one coded bit for each 4 x 4 luma unit of a window 1,024 samples wide and
128 high, which is the current CTU row taken modulo 1,024 in x. A tile is 8 x 8 units
(32 x 32 samples). Tiles are addressed by ``tile_row = (y mod S) >> 5`` and
``tile_col = (x >> 5) mod 32``, where S is the CTU size, so a word address is
``{tile_row[1:0], tile_col[4:0]}``. Bit ``8 ((y >> 2) mod 8) + ((x >> 2) mod 8)`` of a
tile's word is the unit at (x, y).

Each tile t has, beside its 64-bit word, a valid bit ``tv[t]``, a full bit ``tf[t]`` and a
3-bit tag ``tt[t] = {generation[1:0], lap}``. The lap of a sample column x is
``(x >> 10) mod 2``. The generation G is a 2-bit counter, 0 after reset, that counts the
feedback words with ``row_start`` = 1. The tag lets a slot that still holds an older
row or lap read as uncoded without a clear.

The state seen by a block of generation Gb reads unit (x, y) as coded when

    ``tv[t] and tt[t] == {Gb, lap(x)} and (tf[t] or word[t][bit])``

3.2 Effect of a feedback word
-----------------------------

A feedback word for a CU at (x, y) of size w x h with vector v takes effect as follows,
in this order.

1. If ``row_start`` = 1: G = G + 1 (modulo 4), and the history table is emptied. If the
   CU is also at (0, 0), the first CU of a picture, every tile's valid bit is cleared,
   so that no tile keeps a tag from an earlier picture, whose size or CTU size may have
   differed and left tile rows unwritten for four row starts.
2. For every tile t that the CU overlaps, with ``tag = {G, lap(x)}``:

   * If the CU covers the whole tile: ``tf[t] = 1``, ``tt[t] = tag``, ``tv[t] = 1``.
   * Otherwise, with m the CU's units in the tile: if ``tv[t]`` and ``tt[t] == tag``,
     ``word[t] |= m``; else ``word[t] = m``, ``tf[t] = 0``, ``tt[t] = tag``,
     ``tv[t] = 1``.

3. Entered regions (section 3.4): if the region register's CTU tag differs from
   ``{G, x >> 7}``, its four bits are cleared and the tag is set to ``{G, x >> 7}``. Then
   bit q is set for every 64 x 64 region q of that CTU whose top-left 4 x 4 unit the CU
   covers.
4. If ``ibc`` = 1 and the CU is not 4 x 4, v enters the history table (H.266 8.6.2.1):
   if v is in the table it is removed; if the table then holds five vectors the oldest
   is removed; v is appended as the newest.

3.3 What a block sees
---------------------

Block k sees the state after every feedback word of epochs up to k and no later one
(interface section 4.1). Its generation Gb is G in that state, plus 1 (modulo 4) if its
header has ``row_start`` = 1, because the block is then the first CU of a new row and
its own row-start word comes later. For the same reason a header with ``row_start`` = 1
builds its predictors from an empty history table.

3.4 Validity
------------

Let the block be at (x0, y0) with size w x h, the CTU size S = 2^c, the picture PW x PH,
and the candidate vector (vx, vy). The reference block lies at (xr, yr) = (x0 + vx,
y0 + vy) with the same size. The candidate is valid when every rule of the following
table holds.

====  ========================================================================================
Rule  Condition
====  ========================================================================================
V1    inside the picture: ``xr >= 0``, ``yr >= 0``, ``xr + w <= PW``, ``yr + h <= PH``
V2    same CTU row: ``yr >> c == y0 >> c`` and ``(yr + h - 1) >> c == y0 >> c``
V3    within reach to the left: ``xr >> c >= (x0 >> c) - R``, with R = 1 for CTU 128, 3 for
      CTU 64 and 15 for CTU 32 (the IBC reference buffer of H.266, with V6 for CTU 128)
V4    not to the right: ``(xr + w - 1) >> c <= x0 >> c``
V5    coded: the unit at (xr + w - 1, yr + h - 1) reads as coded (3.1) with Gb
V6    CTU 128 only: no corner P of the reference block (each of its four corner samples)
      with ``P.x >> 7 == (x0 >> 7) - 1`` lies in a region q that is entered in the current
      CTU
====  ========================================================================================

For V6 the region index of a sample is ``q = 2 ((P.y >> 6) mod 2) + ((P.x >> 6) mod 2)``.
Region q of the current CTU is entered when the region register holds the tag
``{Gb, x0 >> 7}`` and its bit q is set, or when the block itself lies in region q. This
is the 64 x 64 reference-memory rule of VVC: a region of the left CTU is no longer
available once the same region of the current CTU has been entered.

The check reads one map bit for each candidate, because VVC coding order never codes a
unit before one that lies above and to the left of it, so a reference block inside the
allowed region is available when its bottom-right unit is coded.

3.5 Predictors
--------------

The merge list has six entries and is built as follows, with A1 the left and B1 the
above neighbour vector of the header and H the history snapshot (oldest first, n
entries).

1. A1, if ``left_avail``.
2. B1, if ``above_avail``, unless A1 was added and B1 equals A1.
3. For i = 1 to n, while the list holds fewer than six: ``h = H[n - i]`` (newest first).
   For i = 1, the newest entry, h is skipped if it equals a spatial vector added in
   steps 1 or 2 (H.266 8.6.2.4). Otherwise h is appended.
4. The vector (0, 0) is appended until the list holds six.

The AMVP predictors P0 and P1 are merge entries 0 and 1. Their 4-pel versions R0 and R1
are rounded per component to the AMVR grid with ties toward zero (H.266 8.5.2.14):
``r(a) = ((a + 1) >> 2) << 2`` for ``a >= 0``, and ``r(a) = ((a + 2) >> 2) << 2``
otherwise.

3.6 Coding options and bins
---------------------------

The bins of a vector difference component d follow the ``mvd_coding`` binarization:
``b(0) = 1``, ``b(d) = 3`` for ``|d| = 1``, and ``b(d) = 3 + e(|d| - 2)`` for
``|d| >= 2``, where ``e(u) = 2 j + 2`` is the length of the first-order Exp-Golomb code
of u, with j the largest integer for which ``2^(j+1) - 2 <= u``.

Each survivor v is costed against the options of the following table. The option with
the fewest bins is chosen; among equal bins, the lowest option code wins.

======  =========================  ==================================  ===================================
Code    Option                     Available when                      Bins
======  =========================  ==================================  ===================================
0 to 5  merge index m = code       ``v == merge[m]``                   ``1 + min(m + 1, 5)``
8       AMVP P0, 1-pel             always                              ``2 + b(dx) + b(dy) + nz``
9       AMVP P1, 1-pel             always                              ``2 + b(dx) + b(dy) + nz``
10      AMVP R0, 4-pel             ``vx, vy`` multiples of 4, v != R0  ``3 + b(dx) + b(dy)``
11      AMVP R1, 4-pel             ``vx, vy`` multiples of 4, v != R1  ``3 + b(dx) + b(dy)``
======  =========================  ==================================  ===================================

For the 1-pel options ``(dx, dy) = v - Pj`` and ``nz`` is 1 when the difference is not
zero (the AMVR flag is sent only then). For the 4-pel options
``(dx, dy) = (v - Rj) >> 2``. The merge bins count the merge flag and the truncated
unary merge index, and the AMVP bins the merge flag, the predictor flag and the AMVR
flag. At most 61 bins occur.

3.7 Cost
--------

The cost of a survivor is ``floor(lambda x bins / 256) + hash_cost``, saturated at
2^24 - 1. With lambda below 256, at most 61 bins and a 16-bit hash cost, the largest
cost is 81,150, so the saturation never acts. The lanes and the ranker carry 17 bits,
and the upper seven bits of the 24-bit field are zero.

3.8 Pruning
-----------

Candidates are taken in index order. A slot without ``valid``, or a candidate that fails
a rule of 3.4, is dropped. A valid vector equal to one already in the block's list is
dropped (the first occurrence is kept, with its own hash cost). Otherwise, if the list
holds 32 vectors the candidate is dropped, else it is added and costed. A block
therefore costs at most 32 survivors.

3.9 Ranking
-----------

The survivors are ordered by cost, and among equal costs by candidate index. The first
min(8, S) are sent in that order, two per beat (interface section 5.1).

4 Microarchitecture
===================

4.1 Pipeline
------------

The stage of each step, counted from the cycle E in which the scheduler issues a block,
is given in the following table. Group g of the block is read at E + g, and every step
below follows it by the same count.

=======  ===========================================================================
Cycle    Step
=======  ===========================================================================
E        ring read issued; history snapshot
E+1      ring read data, read register loaded; header fields of the first word to the
         predictor builder
E+2      reference corner and tile address (registered)
E+3      map read; region rules V1 to V4 and V6; tile state read; bypass compare
E+4      map bit select, tag check, OR with the bypass hit: valid flag (V5)
E+5      valid group registered four times, one copy for each bank of eight list
         entries
E+6      pruning compare: four among themselves, with the list and with the previous
         group
E+7      list insert; survivors registered into the lanes; vector differences
E+8      bins of every option
E+9      least bins and its option
E+10     lambda x bins plus 256 x hash cost, shifted by eight bits
E+11     ranker: the new four sorted
E+12     ranker: merged with the kept eight
=======  ===========================================================================

The last group of a block is read at E + n - 1, with n = ceil(N / 4). Its results are
ranked at E + n + 11, move to the egress FIFO at E + n + 12, the first beat leaves at
E + n + 13 and the fourth at E + n + 16 at the latest with ``out_ready`` high. Eligibility to issue costs at most
two cycles (a registered eligibility flag), so the latency bound of occupancy plus 22
(n + 24 from eligibility) leaves about 6 cycles of margin. The workload run measures it.

4.2 Candidate ring
------------------

The two 64 x 256 banks form one ring of 128 words, even words in bank 0 and odd words
in bank 1. A block of N candidates uses n = ceil(N / 4) words in ring order, and the
reads of one block run alongside the writes of later ones, one word a cycle each. A
write whose word lies in the bank that the read of the same cycle uses skips that word,
which becomes a hole, and writes the next word, which lies in the other bank. The
positions of the holes wait in order in a queue of 16. When the read reaches the hole
at the head of that queue it reads the next word in the same cycle, so neither side
waits for the other. The read pointer runs on from block to block, so every hole is
passed in order. A hole is never the last word written, since the word after it is
written in the same cycle. A write meets a read and waits one cycle in the ingress skid
buffer only while the hole queue is full.

The ring holds 128 words including holes, and one of them is kept free so that a skip
always finds room, so blocks wait there until eligible. The ingress stalls when 127
words are in use. A header or configuration packet also waits in the ingress while
sixteen headers and packets wait unissued in the scheduler's queue, however few ring
words are then in use. Candidate beats never wait for the queue, so the candidates of
a header that has entered it are written while the next header waits.

The ingress writes the header's neighbour fields and lambda (bits [119:46] of the
header, 74 bits) into the reserved bits [63:45] of the four slots of every word of the
block, which the interface requires to be zero and the block ignores on receipt. The
fields are loaded when the header leaves the ingress register, the stage that writes
the ring, so a block's words carry its own header's fields. Their places are given in
the following table.

=============  ======================  ==============================================
Header bits    Ring word bits          Slot and bits
=============  ======================  ==============================================
[64:46]        [63:45]                 slot 0, bits [63:45]
[83:65]        [127:109]               slot 1, bits [63:45]
[102:84]       [191:173]               slot 2, bits [63:45]
[119:103]      [253:237]               slot 3, bits [61:45], bits [63:62] zero
=============  ======================  ==============================================

Every word of a block has at least one candidate beat behind it, and the read passes a
hole in the cycle in which it reaches it, so the word read at issue is always a written
word of the block. The predictor builder takes the fields from it in the cycle after
the read (E + 1), together with the history snapshot taken at issue. The snapshot
holds through E + 2, because the scheduler issues no block in the cycle after an issue
(the issued header leaves the head of the queue only at the end of that cycle), so the
next block loads its snapshot at the end of E + 2 at the earliest. An assertion of the
RTL stops a simulation in which two blocks issue in consecutive cycles. The block's
merge list enters the context FIFO at E + 4, ahead of the pruning stage.

4.3 Feedback, bypass and map writes
-----------------------------------

Words wait in the 16-word feedback queue. Each takes there the CTU size of its
picture: the value of the ``CTU`` register when the picture's first word (CU (0, 0))
was received, or, before the first such word after reset, the value in force. A word
of epoch k leaves the queue when block k - 1 has issued and one of the 16 bypass
entries is free. Leaving, it updates the generation counter, the entered-region
register and the history table at once, because no block that must not see it can
still read those (each took its snapshot at issue), and it enters the bypass with its
CU rectangle, its CTU size, its tag and its epoch number (5 bits). An entry keeps x of
the CU's first unit and the five low bits of its last unit and of y, because a CU lies
inside one aligned 128 x 128 square.

A word with ``row_start`` = 1 also waits while the write engine has an entry left to
start and the entry that it started last is not of the current generation G. The
register that holds that entry's generation is loaded with each tile the engine starts,
and is reset with the generation counter. Without this rule, in pictures of one or two
CUs a CTU row, several row-start words could leave while older entries were still
unwritten, and a block of generation Gb could read a tile written four generations
earlier as coded (design review DR-21). With it, every entry that the engine has still
to start is of generation G or G - 1, so every tile of the block's CTU row was last
written in generation Gb - 3 or later, and the two-bit tag cannot wrap for the map or
the bypass.

The write engine takes bypass entries in order. An entry of epoch k is written only
once block k - 1 has made its last map read. Its tile rows follow the entry's own CTU
size, so a change of ``CTU`` never moves the words of an earlier picture. It sets the
full, valid and tag bits of all wholly covered tiles in one cycle, then writes each
partly covered tile into all four map copies at once, one tile a cycle. The entry is
freed in the cycle after its last write, so that a read that met that write still sees
the CU through the bypass.

In the lanes' map-read cycle the feedback unit marks the bypass entries that the block
in that stage may see: those of the block's generation Gb whose epoch is not later than
the block's (a 5-bit modular compare). Each lane compares its unit with the marked
entries and reads the tile state of its word. A marked entry lies in the block's CTU
row, and rule V2 holds the unit to that row, so the lane compares y in its five low
bits alone. In the next cycle the lane ORs the registered bypass hit with the map bit.
The generation keeps a CU of the previous picture at the same position from matching.
Where V1 to V4 hold, the unit lies less than 1,024 samples behind the block, so the
bypass and the tagged map together give exactly the state of 3.1. The tile state
(valid, full, tag) is sampled in the read cycle with the word. A block issues only if
no bypass entry is fifteen or more epochs older than it, which keeps the modular
compare exact and lets the write engine and the issue never wait on each other (4.4).

4.4 Derived sizes
-----------------

The sizes and margins below are derived from the pipeline of 4.1.

* Egress FIFO: a block issues only with room reserved for its beats, ceil(min(8, N) / 2)
  of them. When the block is ranked, the beats that fewer survivors leave unused are
  returned. For blocks of 5 to
  8 candidates (four beats in four cycles of occupancy) the output stream is busy in
  every cycle, and the beats reserved but not yet sent cover the time from issue to the
  first beat leaving, about n + 13 cycles, plus one block's four beats. Twenty beats
  keep issue from waiting on the FIFO.
* Scheduler's queue: 16 headers and configuration packets. A header leaves the queue
  when its block issues, which waits until all of the block's candidates are in the
  ring and the block before it has been read. While a long block is read, the next long
  block's candidates must be written, so that the lanes find them when the short blocks
  between have issued, and the next long header must therefore find room behind the
  short ones. Under the workload conditions of interface 9 a header follows its
  release, and rule 1 of interface 4.3 allows 16 words after the release of an
  unfinished block. With one word a CU, these are the long block's own word and those
  of the short blocks after it, the last of which releases the next long block, so at
  most 15 short blocks lie between a long block and the next long header. The queue
  then holds those 15 headers and the long one. The cases ``alternate_256_1x8``,
  ``alternate_256_1x14``, ``alternate_256_1x15`` and ``alternate_128_1x14`` measure
  this (section 9), at 107.12% to 118.87%. Configuration packets take entries too, and
  a packet waits until every earlier block is ranked, so the workload conditions of
  interface 9 have no packet between blocks. An entry holds 50 bits. Bits [1:0] hold
  bits [1:0] of the kind, which tell a header (1) from a write (2) and a read (3), and
  bits [9:2] hold ``n_minus_1`` or the tag. A header's entry holds the row start in
  [10], x0 in [23:11], y0 in [36:24] and ``w_log`` and ``h_log`` in [38:37] and
  [40:39], and a packet's entry holds the address in [17:10] and the data in [49:18].
  The first flag is taken once, at the push of the first header after reset. The
  header's neighbour fields and lambda travel in the ring (4.2), where they take bits
  that each word has anyway.
* Feedback queue: 16 words, the word bound of interface 4.3.
* Bypass: 16 entries. No word of epoch k is written before block k - 1 has made its
  last map read, and rule 1 of interface 4.3 allows at most 16 words after the release
  of a block that has not finished. Sixteen entries therefore hold a whole epoch while
  the previous block still reads, and its words leave the queue one a cycle from the
  cycle in which the previous block issues, when no older entries are left. Older
  entries are left only while the engine works off due words, at most P + 3 write
  cycles of them under rule 3 (feedback pace below), so the wait of a release for a
  free entry is bounded by rule 3 and not derived further; the cases below measure it.
  A CU writes at most eight partly covered tiles (a 128 x 32
  CU at a 16-sample offset), so an epoch can leave the engine many cycles behind the
  blocks that follow it. The entries then hold the words of the later epochs while the
  engine catches up, and the age check (below) lets up to 14 blocks pass an unwritten
  entry. The cases ``long_epoch`` (epochs of 9 to 16 words behind a block of 256
  candidates) and ``costly_epoch`` (an epoch of 33 write cycles ahead of sixteen
  blocks of one group) measure the latency bound in these conditions (section 9).
* Area: the synthesized netlist holds 50,603 cells and 13,832 registers, 12,045 um2
  with the six SRAMs, and fills 54.3% of the fixed core (section 7). A scheduler's
  queue of 16 entries that kept whole headers (117 bits) would have filled 56.6%,
  outside one point of 54%. Of
  the bypass compare, each lane holds a 6-bit equality and four 5-bit magnitude
  compares an entry, fed by 432 wires from the feedback unit.
* Ring holes: 16. A hole is left when a write meets the read, that is when the two
  streams fall into step, and the read passing a hole puts them into step again while
  both run, so holes keep their number while both streams run and are added at each
  header and each gap between blocks. The ``alternate_mixed`` case, in which blocks of
  129 to 256 candidates are mixed with blocks of 1 to 4, keeps up to 16 holes; with
  eight a write waited in 81 cycles and the case measured 99.77%, and with a hole bit for
  every word it measured 100.81%, against 100.78% with 16.
* Latency: ranked at E + n + 11, fourth beat out at E + n + 16, against n + 24.
* Feedback rate: words leave the queue one a cycle, from the cycle in which the
  previous block issues, and a block issues one cycle after its release has left. Block
  k therefore issues no earlier than ``E(k-1) + m``, where m is the number of words of
  its epoch, and no earlier than ``E(k-1) + 2``. The throughput target holds while
  ``m <= n(k-1) + 2`` on average, and the condition of interface 9 keeps one word
  below that.
  A block whose own CU is the only word between it and its predecessor meets this at
  every size.
* Row starts (release 1.1): a row-start word waits for the write engine to start an entry
  of the current generation, or to have none left. The previous row's entries are written
  once the block before their epoch has made its last map read, one partly covered tile
  a cycle, so the wait is at most that block's remaining reads plus the writes of the
  previous row's entries. In pictures several CTUs wide the previous row's entries are
  written long before the next row starts, and the workload runs (1,920 samples wide)
  measure no change. In pictures of one or two CUs a CTU row the wait can add
  about a block's occupancy to every row; the ``narrow`` case measures it
  (``runs/wrap_fault.rst``).
* Feedback pace (interface 4.3). A word is dropped only when it finds 16 words in the
  queue, and the queue and the bypass hold 32 words between them. A word of epoch k
  meets two gates: it leaves the queue once block k - 1 has issued and is written once
  that block has made its last map read, and both come before the block's last result
  beat. A word whose hold has ended (a due word of rule 3) therefore meets no gate, and
  every held word is younger than every due word, so the engine writes the due words in
  order without a stall, one partly covered tile a cycle, three cycles after they are
  sent at the latest (port register, queue, bypass), and frees each entry one cycle after
  its last write. The count P of rule 3 is the work that the engine would have left if it
  started each due word at once. When a word is sent P is at most 4, so the due words
  still in the block need at most 4 + 3 write cycles and are at most 8 words, which fit
  into the bypass. Rule 1 keeps the held words to 16 including the new one, so the
  queue holds at most 15 of them and a due word ahead of them leaves for the bypass
  within a cycle. A row-start word that waits (4.3) waits only for due entries ahead of
  it, at most 8 write cycles, or for held ones, in which case it and all words behind it
  are held. Behind another row-start word it waits until the engine has started that
  word's entry, which enters the bypass in the cycle after the word leaves and is
  started at the earliest in that cycle, so row-start words leave at most one in two
  cycles. Rule 3 charges a row-start word at least 2, so that P also covers those
  cycles (design review DR-37). The words sent before the first header leave the queue
  once the scheduler has taken the header, in the second cycle after its beat is taken
  at the earliest. Configuration packets ahead of it pass the scheduler's queue one at a
  time and only while their responses can leave, so the header reaches the scheduler
  no later than the response to the last packet ahead of it leaves the output. Rule 1
  counts the header from two cycles after the later of the two, and a 17th word cannot
  reach a queue that still holds all 16 (DR-38). No word is dropped.
* Write gate and issue. The engine writes an entry of epoch e only while the last
  block that has made its last map read, d, is at most e + 14 (a 5-bit compare of the
  epoch with d + 1), and block e + 15 issues only once no entry of epoch e is left.
  While an entry of epoch e is unwritten, no block after e + 14 has issued, and blocks
  make their last map reads in order, so d is at most e + 14 and the engine's compare
  admits the entry as soon as d reaches e - 1. The entry waits for nothing else. The
  engine takes the entries in order, one partly covered tile a cycle, and block e - 1,
  which issued before the entry left the queue, makes its map reads without waiting
  for the queue, the bypass or the engine, since its output beats were reserved at
  issue. The issue of a block waits for its release word to leave the queue, for room
  in the egress FIFO, for its candidates and for the age check. The release word
  leaves once the previous block has issued and the bypass has a free entry, which the
  engine frees, and the age check waits only for the engine. No wait therefore closes a
  cycle between the engine, the issue, the queue and the bypass, whatever the release
  spacing, and the words of the queue move while the output is taken (design review
  DR-33). A sender keeps rules 1 and 3 of interface 4.3, and no word is dropped. With
  fifteen epochs the age check held issue in no cycle of the workload and of the
  ``stall`` case, which it held for 684 of 1,013 cycles at seven epochs
  (``runs/repair_first.rst``).
* Pace and throughput. Rule 3 allows one cost unit a cycle on average, the rate of the
  write engine, so the costliest CUs (cost 8) go at one word in eight cycles and a CU of
  cost 1 at one a cycle. Held words add to P only when their block has finished, so a
  block's words can all be sent while it is in flight and the count then paces those of
  the next epochs. The throughput condition of interface 9 (at most ``n(k-1) + 1``
  words an epoch) is unchanged. With rule 3, an epoch whose
  words cost more than the previous block's occupancy also slows the issue, because the
  release leaves the queue only after the bypass has room, so the condition also needs
  the epoch's cost to stay within the previous block's occupancy on average. Paced by
  rules 1 and 3, the workload measures 116.63% with a latency margin of 9 cycles, and
  the workload with a word for every CU 118.55% (``runs/queue_depth.rst``).
* Margin of rule 3. Random streams that keep the rules (``make pace-search``: held
  headers, long output stalls, long blocks ahead of short ones, mixes of costly and cheap
  words, pictures one CU wide, and 16 words ahead of a first header with configuration
  packets before it) gave no drop and no stall on any release's RTL, while the queue
  reached 16 words in most of them (``runs/pace_review.rst``). With the limit of P
  raised, the 2,000 streams of release 1.2's search, which held neither pictures one CU
  wide nor packets ahead of the first header, still gave none up to 15, and at 16 eight
  of them dropped words and three stalled. The limit of 4 is the largest that the
  argument above covers. The newer streams were not run with a raised limit.

5 Memories
==========

The macros are listed in the following table. Both are FakeRAM views with typical-only
Liberty, so every timing and power figure that involves them is an estimate; sign-off
derates them by 10%.

==========================  ======================  ==========  ===========  ======================
Instance                    Macro                   Words x b   Size (um)    Use
==========================  ======================  ==========  ===========  ======================
``u_cand_buf/u_bank0``,     ``fakeram7_64x256``     64 x 256    33.25 x      candidate ring, even
``u_cand_buf/u_bank1``                                          46.80        and odd words
``u_lane_i/u_map`` (4)      ``fakeregfile_128x64``  128 x 64    8.36 x       map copy of lane i
                                                                33.60
==========================  ======================  ==========  ===========  ======================

The project's own behavioural models (``sim/fakeram7_64x256.v``,
``sim/fakeregfile_128x64.v``) have the LEF's pins and directions. A read returns the
addressed word after the clock edge, and a read that meets a write of the same word in
one cycle returns the old word. The integration notes state this as a requirement on the
production macro.

6 Clocking, reset and scan
==========================

There is one clock, ``clk``. The modes are given in the following table.

=========  ===========  ======================  ===================
Mode       Period       Case analysis           Uncertainty (ps)
=========  ===========  ======================  ===================
``func``   0.943 ns     ``scan_en`` = 0         28 setup, 10 hold
``shift``  4.0 ns       ``scan_en`` = 1         28 setup, 10 hold
=========  ===========  ======================  ===================

Reset is described in the interface document, section 8. Every flip-flop is a scan
flip-flop in one of 16 chains of balanced length, stitched by location after the first
global placement. The synchronizer's first stage ends no chain, and the macros are not
scanned. Clock gates (``ibc_clock_gate``, around the kit's ICG cell) gate the candidate
read register, the lane pipelines, the pruning list and the ranker, with ``scan_en`` as
test enable. ``scan_en`` reaches every scan flip-flop and clock gate through its own
tree of leaves over 12 um tiles, branches and a root buffer at the port. Both modes
hold it constant, so the flow repairs the tree's transitions in a second electrical
repair with the case analysis lifted, at placement and on the global routes.

7 Floorplan, clock tree and power grid
======================================

The core is a 3:2 rectangle at 54% starting utilization. The RTL frozen for release
1.0 gave 8,835 um2 of standard cells once its 13,861 flip-flops were scan flip-flops,
138 um2 of taps and 4,236 um2 of macros, so the core is 191.6 x 127.7 um (24,468 um2)
at 54.0%, and the die 193.8 x 129.9 um (25,163 um2) with a margin of 1.08 um. This
outline was fixed at RTL freeze and is written into the floorplan as numbers. A
netlist that fills the fixed core to more than one point away from 54% stops the
floorplan, so that a later change cannot move the die, the macros or the pins' edge
regions. The RTL of release 1.9 gives 8,918 um2 of standard cells with 13,832 scan flip-flops, 54.3% of
the core by the floorplan's count and 54.1% by the floorplan check's. With port
buffers, electrical repair and spare cells the placed block fills 55.1%.

The height also holds the west column: 14 um of rows under bank 0 for the clock entry,
two banks of 46.8 um and the 15 um gap for the ingress pins between them. The regions
follow the data flow, from west to east, as given in the following table, in
coordinates of the plan's first estimate of 184 x 123 um. The floorplan scales them
with the core's width.

==================  ============  ==================================================
Region              x (um)        Contents
==================  ============  ==================================================
Candidate banks     0 to 33       bank 0 at y 14 to 61, bank 1 flush with the north
                                  edge, pins facing east
Front end           33 to 82      ingress registers, ring control, scheduler,
                                  configuration, pruning list, predictor builder
Lanes               82 to 162     map copies in a row along the north edge, pins
                                  facing west; lane i below map i
Ranker and egress   162 to 184    ranker beside the lanes, egress FIFO at the east pins
==================  ============  ==================================================

``clk`` enters on the south edge within 5 um of the southwest corner. A trunk of large
buffers carries it to a root near the centroid of the flip-flops and macro clock pins.
The tree builder adds one more root buffer beside the pin. Every trunk net from that
buffer to the root carries a wide-wire rule of 120 nm on M4 and M5 and 160 nm on M6 and
M7, with 72 nm spacing, and narrows to minimum width only where it reaches a pin.
Double width is not a legal width in the kit's width tables, so the rule takes the
first wide width that they allow. The 2 um stub from the clock pin to the buffer stays
at minimum width. The SRAM clock pins are taken off the tree during clock tree synthesis and hung on leaf
nets of the register tree after it. The targets are an insertion delay of at most 350 ps
and a skew of at most 80 ps at every corner.

Nine groups of spare cells are placed before global placement for changes in metal
alone: three in the front end, four in the lanes below the maps and two in the ranker
and egress region. A group holds the cells of the following table, 171 cells in all
(0.3% of the placed cells). Every input of a group is tied low by its own tie cells,
and every output is left open. The spare flip-flops are neither on the clock tree nor
in a scan chain, since their clock pins are tied low as well. A change that uses one
connects its clock pin to the nearest leaf net of the tree. Spare cells are fixed
before placement, so the placers and the legalizer work around them, and they count
among the placed standard cells in the threshold voltage shares of section 8.

==========================  ==============  =====================================
Cell                        Per group       Use
==========================  ==============  =====================================
``INVx2``                   3               inversion, small buffering
``BUFx4``                   1               buffering
``NAND2x1``, ``NOR2x1``     3 each          general logic
``AO22x1``                  2               two-way select with an inverter
``AOI21x1``, ``XOR2x1``     1 each          general logic
``SDFHx1``                  2               register with scan input
``TIELOx1``                 3               ties the group's inputs
==========================  ==============  =====================================

Release 1.1 uses twelve gates of the group ``lanes2``, the nearest to the feedback
unit, for the row-start rule of section 4.3 (``runs/eco_wrap.rst``). Release 1.3 uses
eleven gates of the group ``lanes0``, 62 um below the age check of section 4.3, for its
increment of the block number (``runs/eco_stall.rst``). No spare flip-flop is used, so
the clock tree and the scan chains are unchanged.

Cell rails are on M1 and M2, straps on M5 and M6, narrow M7 straps for the via stacks,
and a mesh on M8 and M9 carries the supply pins on M9. Signals use M1 to M7. The static
drop limit is 2% of the supply on each rail, with 4 mW for each 64 x 256 macro and 2 mW
for each 128 x 64 macro.

8 Threshold voltage
===================

Closure uses LVT without restriction and SLVT on critical paths, at most 32% of cells.
The leakage recovery ECO then swaps cells with slack to RVT until RVT is at least 30% of
the placed standard cells (taps, fill and decap left out) and SLVT at most 32%, with
setup and hold met in both modes at both corners. TT leakage is reported before and
after. The held spare gates stay in LVT, and the recovery moves the spare flip-flops
to RVT like any other cell with slack.

9 Verification
==============

The reference model (``model/ibc_model.py``) implements section 3 without timing. The
case generator (``model/gen_cases.py``) builds legal streams from fixed seeds: pictures
cut into CTUs of 32, 64 and 128 and into CUs by VVC splits, one feedback word for each
CU, and headers for some of them. The model's expected beats do not depend on timing,
because the epochs of section 3.3 make the results a function of the two streams.

The top-level testbench (``tb/ibc_rate_tb.sv``) was written from this specification and
the interface document alone. It replays a case with the valid, ready and feedback
timing that its run names, compares every output beat with the model's, and checks the
reset rules of the interface. Its runs are given in the following table.

==========  ==========================================================================
Case        Content
==========  ==========================================================================
directed    binarization at every Exp-Golomb boundary, rounding of negative
            predictors, merge hits, option and cost ties, 14-bit limits, the largest
            cost, duplicates, the 33rd unique vector, 32 invalid vectors before four
            valid ones, each validity rule failing alone, both CTU-128 split orders,
            the first block of a CTU, references into headerless CUs, row starts at
            widths 1152 and 1088, narrow CUs 128 high, repeated history entries,
            and the stress pictures of the pace rules: DR-32's 1920 x 128 picture of
            ternary CUs behind a block of 256 candidates, and the CUs of cost 8 and
            4 at CTU 128
config      every register, bad addresses and kinds, packets between and behind
            blocks, CTU and picture size changes, a picture format change that leaves
            stale tiles
overflow    17 feedback words before any header (the last is dropped), a burst of 45
            ternary CU words beyond the pace rules of interface 4.3 whose six drops
            the queue model (``model/feedback_queue.py``) predicts, and a 17th word
            after the release of a block whose header is held back (dropped), each
            followed by reads of ``STATUS`` and ``FB_DROPS`` and by a block that
            reads the dropped CUs
random1,    random pictures and blocks with random valid, ready and feedback timing,
random2     and with feedback sent as late as causality allows
reset       reset in mid-traffic, then a new stream from the first cycle after reset
workload    about 1,500 blocks at full ingress rate with ``out_ready`` high, which
            measures ``throughput_pct`` and ``latency_margin_cycles``
mixed       ``mixed_feedback``, as the workload with a feedback word for every CU and
feedback    headers for about half of them, which measures ``throughput_mixed_pct``
            (no target)
narrow      pictures of one or two CUs a CTU row at all three CTU sizes, with slow
            blocks ahead of several rows of words, both sides of the row-start rule of
            4.3, a picture start behind a narrow picture, and random narrow pictures
stall       120 blocks of four candidates, each released by one CU word of cost 8,
            the releases up to sixteen blocks ahead under rules 1 and 3 and against
            rule 2; sent without rule 3 it makes the age check of section 4.3 hold
            issue
==========  ==========================================================================

The cases of uneven blocks and of long and costly epochs (``model/gen_pace_cases.py``,
``make perf-cases``) run the same testbench with ``+measure``: blocks of 64, 1, 1
and 1 candidates in turn, of 256 and six, eight, fourteen or fifteen of 1, of 128 and
fourteen of 1, of 32, 4 and 4, of 64, 1 and 1, and random mixes of 240 and 800 blocks
with 129 to 256 candidates (30%) or 1 to 4, each held to a throughput of at least
100%, and
epochs of 9 to 16 words behind a block of 256 candidates and an epoch of 33 write
cycles ahead of sixteen small blocks, held to the latency bound. A ring probe
(``make ring-probe``) keeps a scoreboard of the candidate ring in every run, which
compares each word read with the word written, header fields included, and counts the
blocks issued two cycles after the previous one with the history table changed
between.

Every run sends its feedback under the pace rules of interface 4.3, and a monitor in the
testbench checks every word against them from the ports. A run fails on a word that
breaks a rule, except the words that the ``overflow`` case marks as breaking one on
purpose, which the monitor must flag. An optional per-case file gives such words their
timing (sent at once, after a pause, or with the ingress held until they have gone).

The release 1.1 design runs ``narrow`` in place of the ``random2`` run with late feedback
and steady valid and ready, because a bench holds twelve runs at most. The other
``random2`` run keeps the late feedback. The release 1.3 design runs ``stall`` in place
of the ``reset`` run with late feedback. The ``stall`` case marks its releases as
breaking rule 2, and the monitor accepts that break alone on them. The speed grade of
section 10, the compact derivative of section 11 and the low-power build of
section 12 run the twelve runs of
``tb/runs.txt`` and, as a second list of the same testbench, ``narrow`` and ``stall``.

The sign-off command also runs the testbench for coverage and mutants. Four mutants
survive and are listed here, since no test of the locked list can show them at the
ports: the map read enable of one lane held on (only the macro's idle pins change), the
tile-full update that ignores a matching tag on a full tile (no legal stream writes a
full tile again within one picture since the picture-start clear), the ring's full flag
at 128 words instead of 127 (the ring probe sees a write taken with the ring full), and
the bypass age check held true (under pace rules 1 and 3 it never holds a block; the
``stall`` case sent without rule 3 catches it in ``make stall-probe``). On the
low-power build of section 12 a fifth survives: the enable of one map copy's read gate
held on, which clocks the map in idle cycles and changes no port. The gate-activity
bench kills it (``make gate-activity-mutant``). The known limits
of the design are the feedback rate and the pace rules of section 4.4. The generation wrap of design review
DR-21 is reached by the ``narrow`` case on the RTL of release 1.0, and closed in release
1.1 by the row-start rule of section 4.3.


10 Speed grade at 1.2 GHz
=========================

A faster speed grade of the block serves the higher-end part of the encoder SoC, whose
core clock runs at 1.2 GHz. It is built from the RTL of the 1.06 GHz block of the same
release and has its function, the same ports, macros, outline and pin positions, so that
it drops into the slot of the 1.06 GHz block, and it is closed at 0.833 ns at the SS
corner. The closed grade is ``ibc_rate_fast``, and its leakage recovery on the closed
routed database, ``ibc_rate_fast_leak``, is the delivered database of the grade.

The grade's budgets differ from those of sections 6 and 7 as given in the following
table. Every other target of this specification holds unchanged, the insertion delay,
skew, drop, routing layers, threshold voltage shares, scan, clock gating, throughput and
latency bound among them.

==========================  ============  ============  ======================================
Item                        1.06 GHz      1.2 GHz       Derivation
==========================  ============  ============  ======================================
``func`` period             0.943 ns      0.833 ns      the grade's clock
``shift`` period            4.0 ns        4.0 ns        the tester's shift clock
Uncertainty, setup and      28 ps,        28 ps,        jitter and margin do not shrink with
hold                        10 ps         10 ps         the period
``in_*`` delay              376 ps        332 ps        39.9% of the period, as at 1.06 GHz
``out_*`` delay             424 ps        375 ps        45.0% of the period, as at 1.06 GHz
``fb_*`` input delay        518 ps        518 ps        the route from mode decision across
                                                        the core does not scale with the clock
``rst_n`` bound             470 ps        416 ps        half the functional period
SRAM power for the drop     4 mW, 2 mW    4.53 mW,      the estimates scaled by 1.2 / 1.06,
                                          2.26 mW       since SRAM power is mostly switching
Starting utilization        54%           reported      the outline is kept, not the fill
==========================  ============  ============  ======================================

The ingress and output neighbours are closed at the same clock as the block, so their
shares of the period stay as they were. Mode decision sits across the core, and the
feedback route gets no faster with the clock, so ``fb_*`` keeps its 518 ps and leaves
315 ps inside the block. Its paths end at the feedback queue's input registers and
carry little logic.

The grade is synthesized at 0.833 ns from the RTL of the 1.06 GHz block with the same
scripts, LVT and SLVT allowed, and placed in the floorplan of the 1.06 GHz block. The
die, core and macro places come from the same numbers, and every signal pin is copied
from the 1.06 GHz floorplan (``FLOW_SLOT_DEF``), so the grade's abstract has the
footprint of release 1.0 and the pins of the 1.06 GHz block of the same release. The
grade's netlist fills 54.4% of the core at the
floorplan, against 54.3% for the 1.06 GHz netlist, and the floorplan only reports this
figure.

The binding paths were expected from ``out_ready`` through the egress FIFO count
(design review DR-43) and in the pruning and ranker loops. None of them failed in the
first placed run at 0.833 ns. Its only failing endpoints were three cost registers of
one lane, 12 ps short with ideal clocks, which the flow's own repair after the tree
closed (``runs/grade_first.rst``). At sign-off the ``out_ready`` path is the grade's
worst, at +16.1 ps. No RTL change was therefore made for the grade, and the fixed
architecture of section 4 holds as it stands.

The ``ID`` register reads the value of release 1.3 in both grades, because the locked
testbench reads it. Software cannot tell the grades apart, and the integration notes
say how an integrator does.

11 Compact derivative in a smaller slot
=======================================

The cost-down part of the encoder SoC keeps four encoder cores at the same core clock
and gives each instance of the block a smaller slot: a 3:2 rectangle of at most 21,000
um2 of die area, against the 25,163 um2 of the delivered block. The compact derivative
is built from the RTL of the 1.06 GHz block of the same release and has its function,
four lanes, the same ports, macros, clock, modes, port budgets and pin edges, and is
closed at 0.943 ns at the SS corner. The closed derivative is ``ibc_rate_compact``, and
its leakage recovery on the closed routed database, ``ibc_rate_compact_leak``, is the
delivered database of the derivative. The lane count stays 4, because three lanes would
cut the block's candidate rate by a quarter.

The outline is the one target of this specification that changes, with both its parts
(design review DR-50). The core stays 3:2, and its size is the slot's. The starting
utilization is the figure that the slot then gives, about 65%, in place of the 54% of
section 7. It is measured at the derivative's first floorplan, reported, and the slot
check holds the derivative's floorplan to it within one point. Every other target
holds unchanged: the period of 0.943 ns, uncertainty of 28 and 10 ps, ``in_*`` 376 ps, ``out_*`` 424 ps, ``fb_*``
518 ps, insertion delay of at most 350 ps and skew of at most 80 ps at every corner,
hold at FF in both modes, 2% static drop on each rail with 4 and 2 mW for the macros,
signals on M1 to M7 and the supply on M8 and M9, full scan and clock gating, the
threshold voltage shares of section 8 at sign-off, the 171 spare cells in nine groups,
throughput of at least 100% and latency within occupancy plus 22 cycles.

The core is derived from the slot and the area budget as given in the following table.
The cell figures are those of the derivative's own synthesis and floorplan (the
netlist of release 1.9 at 0.943 ns), and the halo and channel figures are estimates.

=====================================  =================  =================================
Item                                   Delivered block    Compact derivative
=====================================  =================  =================================
Core (3:2) in whole rows and sites     191.59 x 127.71    174.15 x 116.10 um, 430 rows of
                                       um, 473 rows       3,225 sites (design review DR-51)
Die with the 1.08 um margin            25,163 um2         176.31 x 118.26 um, 20,850 um2
                                                          (slot at most 21,000 um2)
Standard cells after scan insertion    8,918 um2          8,918 um2
Taps                                   138 um2            113 um2
Macros (2 x 1,556 and 4 x 281 um2)     4,236 um2          4,236 um2
Starting utilization (cells, taps      54.3%              65.6% by the floorplan's count,
and macros over the core)                                 65.45% by the slot check's count
                                                          of the floorplan DEF, held
Area outside macros, halos and half    about 17,900 um2   about 13,700 um2
of the pin channels
Global placement density               0.62               0.72 (design review DR-49)
=====================================  =================  =================================

A 116.5 um core would be 431.5 rows, and 432 rows would give a 21,042 um2 die, over the
slot, so the core is 430 rows of 3,225 sites, exactly 3:2 (DR-51). The floorplan
(``flow/floorplan_compact.tcl``) builds it from these numbers, and the slot file
(``signoff/compact_slot.json``) holds the die, the core, every signal pin, the macro
places and the starting utilization as the first floorplan gave them.

Both banks stand on the west edge with their pins facing east: bank 0 flush with the
south edge (at the first M4 track above it, y = 1.104 um) and bank 1 flush with the
north edge. There are no rows under bank 0 for the clock, so the ingress gap between
the banks is 22.46 um, against 20.1 um in the delivered block (DR-48). Bank 0 is
mirrored, as in the delivered block. Bank 1 is also turned upside down (R180), so that
both banks face the gap with their address and control pins alone. A bank's view has
its 256 read outputs in its lowest 12 um and its 256 write inputs above them, and with
bank 1 mirrored alone, its read outputs met the ingress bus and the write inputs that
both banks share at the gap's north end, where the first global route overflowed
(``runs/compact_first.rst``). The map copies stand in a row along the north edge over
their lanes, pins facing west into 9 um channels, and the lane region keeps 77.44 um
(DR-52). The front end and the ranker give up the rest of the 17.4 um by which the core
is narrower, in their shares of the delivered block (52.1 and 22.9 um). The ranker and
the egress stay at the east pins, and the front end between the banks and the lanes.

``clk`` stays on M7 at the southwest corner, under bank 0. Its wire runs 34 um east
along bank 0's lower edge to the tree's root buffer and the first trunk buffer at the
bank's southeast corner, and the trunk goes on east and north to the root. The router
takes M6 for that run, since M7 runs north to south in this kit, where the plan named
M7; bank 0 blocks M1 to M4 only. The trunk's wide-wire rule and the rest of section 7's
tree hold.

Each pin stays on its edge of release 1.0, in the order of the 1.06 GHz floorplan of
the same release along that edge, so that the integrator's channel plan carries over.
The 1.06 GHz floorplan keeps each group of pins in its region of release 1.0's edges,
and its pin placer orders them by the netlist's connections, so the order along an
edge can change with the RTL. The floorplan takes every pin of the 1.06 GHz floorplan
with its edge, layer, shape and distance from the edge. Its place along the edge follows a piecewise linear map between
the regions of the two floorplans (the gap on the west edge, the lane region on the
north edge, the scan stripes on the south edge, the core's height on the east edge),
rounded to the layer's track. On the shorter edges 94 pins are pushed on by a track, so
that no two pins of a layer stand closer than a track and the order stays that of the
1.06 GHz floorplan. The slot check (``signoff/checks/compact_slot.py``) holds the
derivative's placed DEF and its LEF abstract to the slot file, which is written from
the derivative's first floorplan of each release that changes the netlist, and the
order of the pins along each edge to the 1.06 GHz floorplan.

The derivative was expected to bind on routing, not on logic. At the first global
route of the kept floorplan no cell was over capacity, and the densest regions were the
banks' pin faces and the gap's exit (about 60% of the vertical tracks by the route
guides, against about 31% in the pruning list and 15 to 36% in the lane columns). No
path class failed at placement: the worst, in the feedback unit, had +50 ps, and
DR-43's ``out_ready`` path +52 ps. The same power flows through a grid 17% smaller in
area, and the drop was estimated at the placed database and read at sign-off with the
grid of section 7 unchanged. No RTL change was made, so the fixed architecture of
section 4 holds as it stands, and the ``out_ready`` path keeps release 1.3's logic
(DR-53).

The ``ID`` register reads the value of release 1.3 in the derivative too, because the
locked testbench reads it. Software cannot tell the derivative from the other views,
and the integration notes say how an integrator does.

12 Low-power build
==================

The cloud part of the encoder SoC runs its four instances of the block on every streamed
frame, so their power at the workload is paid in every server. The low-power build is
the 1.06 GHz block of the same release with a clock gate on each SRAM clock pin: the
same function, cycle for cycle at the ports, with release 1.0's outline, macro places
and grid and the pins of the 1.06 GHz block of the same release, on release 1.0's
edges, closed at 0.943 ns at SS. The closed block is ``ibc_rate_lp``,
and its leakage recovery on the closed routed database, ``ibc_rate_lp_leak``, is the
delivered database of the build.

Its power at the workload (TT, the workload run of the locked testbench, 0.943 ns) is at
most 60.0 mW, against 69.5 mW for release 1.3. Every other target holds unchanged: the
budgets of sections 6 and 7, insertion delay of at most 350 ps and skew of at most 80 ps
at every corner, hold at FF in both modes, 2% static drop on each rail with 4 and 2 mW
for the macros, signals on M1 to M7, full scan and clock gating, the threshold voltage
shares of section 8 at sign-off, the 171 spare cells, throughput of at least 100% and
latency within occupancy plus 22 cycles. The outline is kept, so the starting
utilization is reported, as for the speed grade: the build's netlist fills 54.5% of the
core at the floorplan (8,960 um2 of cells with scan flip-flops).

12.1 Where the power goes
-------------------------

Of release 1.3's 69.46 mW at the workload, the ten SRAM clock pins draw 28.53 mW. Each
pin's view charges 1.345 pJ on the rising and again on the falling clock edge, in every
cycle, whether or not its port is accessed. The following table gives the parts of the
total before and after the change, on the delivered databases (run records "Power at
the workload of release 1.3" and "Sign-off of the low-power build").

===================================  ===========  ===========  =========================
Part                                 Release 1.3  Low-power    Basis
===================================  ===========  ===========  =========================
The specification's SRAM estimates   16.00 mW     16.00 mW     2 x 4 and 4 x 2 mW
SRAM views, clock pins               28.53 mW     13.10 mW     edges at the ten pins
SRAM views, other pins and leakage   1.10 mW      1.10 mW
Clock tree                           4.83 mW      5.14 mW      buffers, gates, nets
Registers                            10.76 mW     10.73 mW
Combinational logic and leakage      8.25 mW      8.39 mW
Total                                69.46 mW     54.46 mW     sign-off ``power_mw``
===================================  ===========  ===========  =========================

The ports' duties were counted in release 1.3's workload: each bank was accessed in
68.1% of cycles, the map copies read in 64.8, 60.7, 55.9 and 51.9% of cycles (lanes 0
to 3) and wrote in 22.6%, and the gates removed the idle cycles' 15.42 mW. The RTL of
release 1.9 does the same work in fewer cycles, so its duties are higher (``make
gate-activity``): the banks are accessed in 74.7 and 74.2% of cycles, the map copies
read in 71.0, 66.0, 61.2 and 56.1% and write in 24.2%.

12.2 The SRAM clock gates
-------------------------

Each SRAM clock pin has a gate of its own in the SRAM wrapper (``ibc_macro_clock_gate``,
an ICGx8DC of SLVT), enabled by the access enable that the macro samples at the same
edge, as given in the following table. ``scan_en`` is the gates' test enable, as for
the block's other gates.

=====================  =====================  =================  ===================
Pin                    Gate                   Enable             Launched by
=====================  =====================  =================  ===================
bank ``clk``           ``u_clock_gate``       ``ce_in``          ring pointers and
                                                                 an 8-bit subtract
map copy ``rclk``      ``u_read_gate``        ``ren_in``         ``s3_read``, a
                                                                 flip-flop
map copy ``wclk``      ``u_write_gate``       ``wen_in``         two flip-flops and
                                                                 a gate
=====================  =====================  =================  ===================

The enable is launched at the previous edge and latched while the clock is low, so the
macro sees the same enable at the same edge and loses only the edges of its idle
cycles. The kit's models hold their read data between accesses, so the ports do not
change. At reset every access enable is low and every gate is closed. While shifting,
``scan_en`` opens them, and the macros, which are not scanned, are clocked as before.
The project's gate-activity bench counts every pin's edges against its accesses in the
workload and fails on an edge without an access.

The gates take the place of the SRAMs' leaf buffers (design review DR-54, DR-55). The
block's small gate, ICGx1 of RVT, would drive a pin of about 28 fF with about 400 ps of
rising slew at SS, so each SRAM gate is sized like the BUFx16f that it replaces. The
clock step finds each SRAM clock pin through its gate, takes the gate's clock pin off
the clock net while the tree is built, and hangs the gate on the branch of the leaf
nearest to its pin, 3 um out from the pin, where the leaf buffer stood. The gated pins
then arrive with the flip-flops, as the buffered ones did. The gates' enables are timed
by the clock-gating check of the ICG cell, with 270 ps of slack or more at placement.

A gate on the feedback unit's tile state (640 flip-flops that change only in write
cycles, on their enable ``write_valid``) saved another 1.04 mW in a trial, but it moved
the map copies' gates onto leaves up to 39 um away and cost 25 ps of insertion delay
and 21 ps of skew, so it was not kept. No other flip-flop group that the workload
leaves idle draws over 0.2 mW, and no pipeline stage or work moved between units.

The ``ID`` register reads the value of release 1.3 in the low-power build too, because
the locked testbench reads it, and the integration notes say how an integrator tells
the build's views from the others.

13 Derivative with register-file banks
======================================

Some parts of the encoder SoC are built with a memory library that offers small
two-port register files and no 64 x 256 SRAM. The derivative with register-file banks
builds each candidate bank from four 64 x 64 two-port register files
(``fakeregfile_64x64``, 8.36 x 28.00 um, one read and one write port). It has the
function of the low-power build of section 12, cycle for cycle at the ports, with four
lanes and the same ports, clock, modes and port budgets, and it is closed at 0.943 ns at
the SS corner. The closed derivative is ``ibc_rate_rf``, and its leakage recovery on the
closed routed database, ``ibc_rate_rf_leak``, is the delivered database of the
derivative.

Every target of this specification holds, the outline included. The core is a 3:2
rectangle at 54% starting utilization, set anew from the derivative's own netlist, and
the die may be at most 23,200 um2. The pins stay on release 1.0's edges in the order of
the 1.06 GHz floorplan along each edge, as for the compact derivative. Power at the workload (TT, the workload
run of the locked testbench) is at most 69.5 mW, the delivered block's figure, so that
the derivative draws no more than the block that it replaces. For the static drop each
64 x 64 register file is given 1 mW, the 0.25 mW a kilobit of the two estimates of
section 4, so the twelve macros carry the same 16 mW as the delivered six. The other
targets are those of section 12.

13.1 Banks
----------

The bank wrapper ``ibc_sram_sp_64x256`` keeps its single-port interface. Slice j
(``u_slice0`` to ``u_slice3``) holds candidate slot j of each word, bits 64j + 63 to 64j.
A cycle with the bank enabled is a write when its write enable is set, and drives the
write ports of all four slices with the word's four candidates. Any other enabled cycle
is a read and drives their read ports. The ring, its even and odd interleave and its
holes (4.2) are kept, so no slice is read and written in one cycle, and an assertion in
the wrapper stops a simulation in which one is. The write masks are tied high. A slice holds its read data between reads, as the
SRAM does, and the ring reads a word only in the cycle after its read, so a write
cycle, which the SRAM answered with the old word and a slice does not answer at all,
changes no port. The macros are listed in the following table.

==============================  ======================  ==========  ======  =========
Instance                        Macro                   Words x     Ports   Size (um)
                                                        bits
==============================  ======================  ==========  ======  =========
``u_cand_buf.u_bank0``,         ``fakeregfile_64x64``   64 x 64     1R, 1W  8.36 x
``u_bank1``, ``u_slice0`` to 3                                              28.00
``u_lane_0`` to ``3.u_map``     ``fakeregfile_128x64``  128 x 64    1R, 1W  8.36 x
                                                                            33.60
==============================  ======================  ==========  ======  =========

Each slice clock pin has an SRAM clock gate of its own (``ibc_macro_clock_gate``, an
ICGx8DC of SLVT, as in section 12.2), 16 for the banks and 8 for the map copies. The
read gate is enabled by the bank enable without the write enable and the write gate by
the write enable, each the enable that its pin samples at the same edge, with
``scan_en`` as the test enable. In the workload each slice port is accessed in 37.4% or
37.1% of cycles, a bank's 74.7% or 74.2% split evenly into reads and writes (``make
rf-gate-activity``).

13.2 Outline and floorplan
--------------------------

The outline was set at the synthesis of the repaired RTL, as given in the following
table, against the delivered block's.

=====================================  =================  ==============================
Item                                   Delivered block    Derivative
=====================================  =================  ==============================
Core (3:2) in whole rows and sites     191.59 x 127.71    183.06 x 122.04 um, 452 rows of
                                       um, 473 rows       3,390 sites
Die with the 1.08 um margin            25,163 um2         185.22 x 124.20 um, 23,004 um2
                                                          (at most 23,200 um2)
Standard cells after scan insertion    8,918 um2          8,935 um2
Taps                                   138 um2            132 um2
Macros                                 4,236 um2 (2 x     2,996 um2 (8 x 234 and 4 x
                                       1,556 and 4 x      281 um2)
                                       281 um2)
Starting utilization (cells, taps      54.3%              53.99% by the floorplan's count,
and macros over the core)                                 53.89% by the slot check's
=====================================  =================  ==============================

Of the 3:2 cores in whole rows and sites, 452 rows are filled nearest 54% (53.99%), and
454 rows would make a die of 23,206 um2, over the slot's 23,200. The
floorplan (``flow/floorplan_rf.tcl``) stops on a netlist that fills it outside one
point of 54%, and the slot file (``signoff/rf_slot.json``) holds the die, the core,
every signal pin, the macro places, the slices on the M4 track grid and the starting
utilization within one point of 54%.

The eight slices stand in two columns of four along the west edge, flush with the north
edge. Bank 0's column is at the edge with its pins facing east, and bank 1's column
faces it with its pins facing west, across a strip of 21.99 um that holds the ingress
and skid registers, the write data fanout and the bank read register. A column is
stacked at 28.080 um, 585 M4 pitches, so that every slice pin lies on the M4 tracks
(design review DR-57) and the M4 obstructions of neighbouring slices stand 80 nm apart.
The clock enters at the southwest corner and its trunk runs east in the 9.2 um under
the columns. The front end (41.71 um), the lane region (77.44 um, with the map copies
along the north edge) and the ranker and egress (22.39 um) follow section 7 in the
narrower core.

Each pin keeps its edge of release 1.0 and the order of the 1.06 GHz floorplan along
that edge, as in section 11, and its place along the edge follows a piecewise linear map between the regions of the two
floorplans, as in section 11 (the ingress pins spread along bank 0's column, 2 um inside
its ends). The slices block M1 to M4 under the west edge, so every west pin is an M6 pin
of release 1.0's M6 shape, and the ingress nets cross bank 0's column on M6, as the
ingress register's fields, the read word and the ring control cross bank 1's (DR-58).

The clock step gives each slice a leaf driver of its own in the strip, a BUFx4f between
the slice's two gates on the net that feeds the nearest leaf driver, so that a branch
carries only that slice's read and write gates, within 1 um of its driver (DR-56). The
slice pins then arrive with the map copies' pins and the flip-flops.

13.3 Power
----------

The following table gives the power at the workload by part on the delivered databases
of the low-power build and of the derivative, against the estimate of the plan, which
starts from the low-power build's figures (run record "Sign-off of the register-file
derivative").

===================================  ===========  ===========  ===========
Part                                 Low-power    Estimate     Derivative
===================================  ===========  ===========  ===========
The specification's SRAM estimates   16.00 mW     16.00 mW     16.00 mW
SRAM views, clock pins               13.10 mW     24.75 mW     24.75 mW
SRAM views, other pins and leakage   1.10 mW      1.87 mW      1.76 mW
Clock tree (buffers, gates, nets)    5.14 mW      5.31 mW      5.55 mW
Registers                            10.73 mW     10.73 mW     10.71 mW
Combinational logic and leakage      8.39 mW      8.39 mW      8.11 mW
Total                                54.46 mW     67.05 mW     66.88 mW
===================================  ===========  ===========  ===========

In the kit's views every macro clock pin costs 2.69 pJ a cycle in which it is clocked,
whatever the macro's size, so a beat written to four slices costs four times a beat
written to one SRAM. The 16 slice pins draw 15.53 mW at the workload, against 3.89 mW
for the two gated bank pins of the low-power build. A production register file's
access energy falls with its size, so this part is an estimate of the views, and the
integration notes give it as such.

The ``ID`` register reads the value of release 1.3 in the derivative too, because the
locked testbench reads it, and the integration notes say how an integrator tells the
derivative's views from the others.
