.. ----------------------------------------------------------------------------
.. interface.rst : ports, formats, registers and ordering of ibc_rate
.. ----------------------------------------------------------------------------

=======================================
Ullmannite-IBC interface (``ibc_rate``)
=======================================

1 Overview
==========

``ibc_rate`` receives coding-block headers and hash-matched block vectors on a 256-bit
ingress stream, decision feedback from mode decision on a 64-bit valid-only link, and
sends the eight cheapest candidates of each block on a 128-bit output stream. All
behaviour that can be seen at the ports is defined here. The function that turns a
block into its results (validity, predictors, bins, cost, pruning and ranking) is
defined in the specification, section 3.

Bit fields are given as ``[msb:lsb]``. Vectors are two 14-bit two's-complement
components (x in the low field), in integer luma samples. Reserved bits are sent as
zero and ignored on receipt. ``LANES`` is 4.

2 Ports
=======

All ports except ``clk`` and ``rst_n`` are synchronous to the rising edge of ``clk``.
The ports are listed in the following table.

=============  =====  =====  ======  ==============================================
Port           Dir    Width  Edge    Function
=============  =====  =====  ======  ==============================================
``clk``        in     1      south   clock, 1.0604 GHz functional, 250 MHz shift
``rst_n``      in     1      south   reset, active low, sampled by ``clk``
``in_valid``   in     1      west    ingress beat valid
``in_data``    in     256    west    ingress beat
``in_ready``   out    1      west    ingress beat accepted when high with in_valid
``out_valid``  out    1      east    output beat valid
``out_data``   out    128    east    output beat
``out_ready``  in     1      east    output beat taken when high with out_valid
``fb_valid``   in     1      north   feedback word valid (no ready)
``fb_data``    in     64     north   feedback word
``scan_en``    in     1      south   scan shift enable, 0 in functional operation
``scan_in``    in     16     south   scan chain inputs
``scan_out``   out    16     south   scan chain outputs
=============  =====  =====  ======  ==============================================

``in_ready`` and ``out_valid`` come straight from registers, so no combinational path
runs from an input port to an output port. A beat is transferred in a cycle in which
both valid and ready are high. Once ``out_valid`` is high, ``out_data`` holds until the
beat is taken. ``in_valid`` may be withdrawn at any time before the beat is accepted.

3 Ingress beats
===============

3.1 Beat classes
----------------

An ingress beat is a block header, a candidate beat or a configuration packet. After a
header with candidate count N, the next ceil(N / 4) beats are that block's candidate
beats, whatever they hold. Every other beat carries a kind in ``[3:0]``, as listed in
the following table.

=====  ===================  ===============================================
Kind   Beat                 Outcome
=====  ===================  ===============================================
1      block header         a block with N candidates follows
2      configuration write  register written, response on the output stream
3      configuration read   register read, response on the output stream
other  none                 beat dropped, ``STATUS.bad_kind`` set
=====  ===================  ===============================================

3.2 Block header
----------------

The header fields are given in the following table. The block must lie inside the
picture, and ``x0`` and ``y0`` must be multiples of the block width and height
respectively, or of half of them as a ternary split gives. The block must also lie
inside one CTU and, with CTU 128, inside one 64 x 64 region.

===========  =========  ==============================================================
Field        Bits       Meaning
===========  =========  ==============================================================
kind         [3:0]      1
row_start    [4]        the block is the first CU of a CTU row
first        [5]        no CU precedes this block since reset (read on the first
                        header after reset only, ignored elsewhere)
n_minus_1    [15:8]     candidate count N minus 1 (N = 1 to 256)
x0           [28:16]    block position x, luma samples, multiple of 4
y0           [41:29]    block position y, luma samples, multiple of 4
w_log        [43:42]    log2(width) - 3 (width 8 to 64)
h_log        [45:44]    log2(height) - 3 (height 8 to 64)
left_avail   [46]       left neighbour vector A1 is available
above_avail  [47]       above neighbour vector B1 is available
left_bv      [75:48]    A1: x in [61:48], y in [75:62]
above_bv     [103:76]   B1: x in [89:76], y in [103:90]
lambda       [119:104]  Lagrange multiplier, unsigned 8.8
reserved     [255:120]  0
===========  =========  ==============================================================

3.3 Candidate beat
------------------

A candidate beat holds four slots. Slot s (0 to 3) of candidate beat g (0 to
ceil(N / 4) - 1) of a block is candidate index ``i = 4 g + s``. Slots with
``i >= N`` are ignored. The slot layout, at bit offset 64 s, is given in the following
table.

=========  =========  ====================================================
Field      Bits       Meaning
=========  =========  ====================================================
bv         [27:0]     block vector: x in [13:0], y in [27:14]
hash_cost  [43:28]    hash-match cost, unsigned 16 bits
valid      [44]       slot holds a candidate
reserved   [63:45]    0
=========  =========  ====================================================

A slot with ``valid`` = 0 holds no candidate. Its index is still counted.

3.4 Configuration packet
------------------------

The packet fields are given in the following table. Every packet gets exactly one
response beat.

=========  =========  ====================================================
Field      Bits       Meaning
=========  =========  ====================================================
kind       [3:0]      2 write, 3 read
reserved   [7:4]      0
tag        [15:8]     returned in the response
address    [23:16]    register address
reserved   [31:24]    0
data       [63:32]    write data (ignored by a read)
reserved   [255:64]   0
=========  =========  ====================================================

4 Feedback words
================

Mode decision sends one feedback word for every coded CU, of any size from 4 x 4 to
128 x 128, in coding order, whether or not the CU had a header. ``fb_valid`` has no
ready. The word is given in the following table.

===========  =========  ==============================================================
Field        Bits       Meaning
===========  =========  ==============================================================
x            [12:0]     CU position x, luma samples, multiple of 4
y            [25:13]    CU position y, luma samples, multiple of 4
w_log        [28:26]    log2(width) - 2 (width 4 to 128)
h_log        [31:29]    log2(height) - 2 (height 4 to 128)
bv           [59:32]    chosen vector: x in [45:32], y in [59:46]
ibc          [60]       the CU is IBC-coded: load ``bv`` into the history table, unless
                        the CU is 4 x 4
row_start    [61]       the CU is the first CU of a CTU row
release      [62]       the CU is the last CU before the next block in coding order
reserved     [63]       0
===========  =========  ==============================================================

A CU lies inside one CTU and inside the picture, at a position that is a multiple of
half its width and half its height.

4.1 Releases and epochs
-----------------------

Blocks are numbered 1, 2, 3 and so on in header order from reset. If the first header
after reset has ``first`` = 1, block 1 needs no release and F = 1, otherwise F = 0.
Block k (k > F) is released by release word number k - F, counted from reset. A
release word may arrive before its block's header, and is kept.

The words after release word r - 1 up to and including release word r form epoch
r + F, so that the words of epoch k are the ones that block k must see and its
predecessors must not. Words after the last release received belong to the next epoch.
Block k sees the map and history state after every word of epochs up to k, and after
no later word.

4.2 Queue and drops
-------------------

Received words wait in a feedback queue of 16 words. A word of epoch k leaves the
queue, and takes effect for the blocks that see it, no earlier than the cycle in which
block k - 1 issues. No word leaves the queue before the first header after reset has
arrived, because F is not known until then. A word that arrives while the queue holds
16 words is dropped, ``STATUS.fb_overflow`` is set and ``FB_DROPS`` counts it. A directed
case of the drop: after reset, 17 words and no header drop exactly the last of them.

From release 1.1 a word with ``row_start`` = 1 can also wait in the queue until the map
writes of the previous CTU row have started (specification 4.3). Words still leave in
order.

4.3 Feedback pace
-----------------

Words are never dropped if mode decision keeps the rules below (rules 1 and 3 for
release 1.3, all three for the earlier releases). They use only its own words, the
cycle count, the first header and the result beats that leave the output. The cycles
count from the first cycle after the core reset ends (section 8), and a word sent
earlier is lost. A result beat leaves in the cycle in which ``out_valid`` and
``out_ready`` are both high, and a block has finished when its last beat has left. The
first header after reset counts as arrived two cycles after the cycle in which its beat
is taken (``in_valid`` and ``in_ready`` high), or, if configuration packets were taken
before it, two cycles after the later of that cycle and the cycle in which the response
to the last of those packets leaves the output.

1. Word bounds. At most 16 words are sent before the first header after reset has
   arrived, and at most 16 after the release of a block that has not finished. When the
   first header has ``first`` = 1, block 1 counts as released before the first word.
2. Release spacing (releases 1.0 to 1.2). The release of block k is sent only after
   block k - 8 has finished. Release 1.3 needs no release spacing, and a sender to it
   keeps rules 1 and 3 alone.
3. Write cycles. Each word has a cost c, the number of 32 x 32 map tiles (aligned to
   multiples of 32 luma samples) that the CU overlaps without covering them, or 1 when
   there is none. A word with ``row_start`` = 1 costs at least 2. A word of epoch k is
   held until block k - 1 has finished (a word of epoch 1 until the first header has
   arrived). A word falls due in the cycle in which it is sent, or, if it is held then,
   in the cycle after the one that ends its hold. Mode decision keeps a count P, zero
   after reset, which in every cycle rises by the costs of the words that fall due in it
   and then falls by one unless it is zero. A word may be sent only in a cycle in which
   P, with the costs of the held words that fall due in that cycle added, is at most 4.

The costs of the usual CU shapes are given in the following table. Positions are
offsets inside the CTU.

===============================================  ===========  ======================
CU                                               Cost c       Words a cycle at most
===============================================  ===========  ======================
32 x 32 and larger at multiples of 32            1            1
4 x 4 to 32 x 32 inside one tile                 1            1
16 x 64 at x = 0 or 48 of a 64 x 64 (ternary)    2            1/2
32 x 64 at x = 16 of a 64 x 64 (ternary)         4            1/4
32 x 32 at (16, 16)                              4            1/4
128 x 16 at y = 0 or 48                          4            1/4
128 x 32 at y = 16 (ternary of 128 x 64)         8            1/8
32 x 128 at x = 16 (ternary of 64 x 128)         8            1/8
===============================================  ===========  ======================

The costliest shapes (cost 8) can be sent at one word in eight cycles, 132.5 million
words a second at 1.0604 GHz, which is the rate at which the block writes them. A mix
of shapes is sent at one cost unit a cycle on average. Row-start words leave the queue
at most one in two cycles, because each waits for the write engine to start the entry
before it (specification 4.3), so in pictures one CU wide they go at one in two cycles. The count lets a word go out
while up to four cost units of earlier words are still due, and held words, which add
to P only when their hold ends, can go out one a cycle within the word bounds. Rule 3
needs, beside the word counts of rule 1, the sum of the costs of the words sent since
each unfinished block's release, so that the costs of the held words can be added when
the block finishes. The integration notes give the counter in port terms.

The rules are derived in specification 4.4. A stream that breaks them can lose words:
ternary CUs sent one a cycle, 48 of them in a row after a long block has finished, lose
the 48th, and so do row-start words of a picture one CU wide sent at one a cycle, and a
17th word sent before the first header has arrived, for example in the cycle after its
beat or behind configuration packets whose responses are held (design review DR-32,
DR-37 and DR-38). A lost release word stops the block for good. Where the write engine
falls behind the blocks, the age check of specification 4.3 holds the issue of a block
until the engine has caught up (DR-33).

5 Output beats
==============

5.1 Result beat
---------------

A block with S costed survivors sends min(8, S) results, lowest cost first, two per
beat, in ceil(min(8, S) / 2) beats. A block with no survivor sends one beat with both
slots empty. The last beat of a block has ``last`` = 1. The result beat is given in the
following table.

===========  =========  ==============================================================
Field        Bits       Meaning
===========  =========  ==============================================================
kind         [3:0]      1
last         [4]        last beat of the block
slot_valid   [6:5]      bit 5 result 0 present, bit 6 result 1 present
reserved     [7]        0
block_tag    [15:8]     block number from reset, modulo 256, first block is 0
result 0     [71:16]    see below
result 1     [127:72]   see below
===========  =========  ==============================================================

Each result field of 56 bits is given in the following table. An empty result is all
zero.

=========  =========  ====================================================
Field      Bits       Meaning
=========  =========  ====================================================
bv         [27:0]     block vector: x in [13:0], y in [27:14]
cost       [51:28]    cost, unsigned 24 bits
option     [55:52]    coding option that gave the cost (specification 3.6)
=========  =========  ====================================================

5.2 Configuration response
--------------------------

The response beat is given in the following table.

===========  =========  ==============================================================
Field        Bits       Meaning
===========  =========  ==============================================================
kind         [3:0]      2
last         [4]        1
reserved     [7:5]      0
tag          [15:8]     tag of the packet
address      [23:16]    address of the packet
data         [55:24]    register value after the write, or the value read
error        [56]       the address is not a register; data is 0
reserved     [127:57]   0
===========  =========  ==============================================================

6 Configuration and status registers
====================================

The registers are given in the following table. Addresses not listed answer with
``error`` = 1 and set ``STATUS.bad_address``.

=======  ============  ======  ===========  ==============================================
Address  Name          Access  Reset        Fields
=======  ============  ======  ===========  ==============================================
0x00     ``ID``        RO      0x4942_0104  [31:16] 0x4942, [15:8] version 1, [7:0] LANES
0x01     ``CTU``       RW      0x2          [1:0] CTU size: 0 is 32, 1 is 64, 2 and 3 are 128
0x02     ``PIC_W``     RW      1920         [12:0] picture width, luma samples
0x03     ``PIC_H``     RW      1080         [12:0] picture height, luma samples
0x04     ``STATUS``    RW1C    0x0          [0] fb_overflow, [1] bad_kind, [2] bad_address
0x05     ``FB_DROPS``  RO      0x0          [15:0] dropped feedback words, saturating;
                                            a write clears it
0x06     ``BLOCKS``    RO      0x0          [31:0] blocks whose results have left the
                                            ranker, wrapping
=======  ============  ======  ===========  ==============================================

Write data bits beyond a register's fields are ignored, and read as zero. A write to a
read-only register other than ``FB_DROPS`` is ignored and answered with the register's
value. The response to a write returns the register value after the write (for
``STATUS`` and ``FB_DROPS``, after the clear).

The values of ``CTU``, ``PIC_W`` and ``PIC_H`` in force when a picture's first feedback
word (the word of the CU at (0, 0)) is received are that picture's values. Every
feedback word up to the next picture's first word is written into the map with that
picture's CTU size. A write applies to the picture whose first word is received after
the write's response has left the output. A first word received before the write's
packet is taken keeps the old values, and in between either may apply. Blocks use the
values in force when they issue, and a packet takes effect only after every earlier
block has left the ranker (section 7). The writes for a picture must therefore be
taken after the last block of the previous picture, and their responses must have
left before the picture's first feedback word is sent, also when that CU has no
header. The first word of a picture without blocks must be received before the
packets that write the next picture's values are taken. A first word that is dropped
still fixes its picture's values. Words received after reset and before the first
word of a picture take the values in force when each is received.

7 Ordering
==========

The outcome wherever two requests meet on one resource is given in the following
table.

======================================  ===============================================
Requests                                Outcome
======================================  ===============================================
feedback word against a block's map     the block sees exactly the words of its epochs
read or predictor build                 (4.1), whatever the arrival times
configuration packet against blocks     the packet takes effect once every earlier
in flight                               block has left the ranker, and before any
                                        later block issues, so later blocks use the
                                        new values. The output keeps the ingress
                                        order of blocks and packets, so the response
                                        comes after the earlier blocks' results and
                                        before those of the later blocks. A read of
                                        ``BLOCKS`` returns the number of blocks
                                        ahead of the packet since reset
``CTU``, ``PIC_W`` or ``PIC_H`` write    section 6
against a picture's feedback words
candidate-buffer write against read     no visible effect; a write that meets a read
                                        in the same bank goes to the next word of the
                                        other bank (specification 4.2)
map write against map read of the       the read returns the old word, and the word is
same word in one cycle                  still seen through the bypass (specification
                                        4.3)
dropped feedback word or bad kind       an event five or more cycles before the
against a packet that reads or clears   packet is taken is seen by it, so a read
``STATUS`` or ``FB_DROPS``              returns it and a clearing write removes it.
                                        An event after the packet's response has
                                        left is not seen. In between, the order is
                                        free. An event is timed by the cycle in
                                        which its word is received or its beat is
                                        taken
header and feedback word in the same    independent; the epoch rules decide
cycle
reset against traffic                   section 8
======================================  ===============================================

8 Reset
=======

``rst_n`` may change at any time, and is sampled on rising edges of ``clk``. It passes
a two-stage synchronizer whose output is the port reset, and one more register gives
the core reset. Both act synchronously. ``clk`` must therefore run while ``rst_n`` is
low, for at least two rising edges. A shorter pulse, or a reset given while ``clk`` is
stopped, may be lost, and nothing at the ports shows it. There is one clock domain, so
a reset always resets the whole block.

* ``in_ready`` and ``out_valid`` are registers cleared by the port reset and held low
  while the core reset is asserted. Counting rising edges of ``clk``, they are low from
  the third edge after ``rst_n`` falls to the third edge after ``rst_n`` rises.
* A beat accepted, a result taken or a feedback word received before the core reset
  asserts is lost with the rest of the state.
* ``fb_valid`` is ignored in every cycle in which the core reset is asserted.
* In the first cycle after the core reset ends, ``in_ready`` is high and a beat can be
  accepted.
* After reset the map reads as uncoded everywhere, the history table is empty, the
  feedback queue is empty, the registers hold their reset values and the block count
  restarts at 0.

9 Eligibility, occupancy and latency
====================================

These definitions use port events only, so that a testbench can measure them.

* Occupancy of a block of N candidates: ``occ = ceil(N / LANES) + 2`` cycles.
* ``a_k``: the cycle in which the last candidate beat of block k is accepted.
* ``r_k``: the cycle in which block k's release word is received, or none for a block
  that needs no release.
* Eligible cycle: ``e_k = max(a_k + 1, r_k + 1, e_(k-1) + occ_(k-1))``, with no third
  term for the first block after reset.
* ``o_k``: the cycle in which the last result beat of block k is taken.
* Latency: ``o_k - e_k``. With ``out_ready`` held high, no configuration packet
  between the blocks and mode decision keeping rules 1 and 3 of 4.3, the latency is at
  most ``occ_k + 22``. The bound can be missed
  when the epoch of block k holds more words than the candidate beats of block k - 1
  plus one, or costs (4.3) more than the occupancy of block k - 1, because block k
  then waits for its release word to leave the feedback queue (design review DR-19).
  This is a listed miss of the specification's latency bound.

The workload figures are ``throughput_pct`` = 100 x sum(occ_k) / (o_last - h_first + 1),
where ``h_first`` is the cycle in which the first header of the run is accepted, and
``latency_margin_cycles`` = min over k of (occ_k + 22 - (o_k - e_k)). The block
sustains ``throughput_pct`` of at least 100 when ``in_valid`` is high with the next
beat in every cycle in which ``in_ready`` is high, ``out_ready`` is always high, no
configuration packet comes between the blocks, every release arrives no later than its
block's header, and the feedback words of each epoch
number at most one more than the previous block's candidate beats and cost (4.3) no
more than its occupancy (specification 4.4). Cycles in which the block itself holds
``in_ready`` low count against the figure.

The wait of a row-start word (4.2) adds to the latency of the blocks behind it. It
matters only in pictures of one or two CUs a CTU row, whose epochs hold several rows of
words, more than the condition above allows. On a copy of the ``narrow`` case of release
1.1 whose blocks read no uncoded units, 20 of 294 blocks exceeded the latency bound, the
worst by 38 cycles (``runs/wrap_fault.rst``). Sent under the pace rules of 4.3, the
``narrow`` run takes 5,799 cycles on the RTL of release 1.9.
