.. ----------------------------------------------------------------------------
.. wrap_fault.rst : generation wrap on narrow pictures, release 1.0 and 1.1
.. ----------------------------------------------------------------------------

==============================================
Run record: generation wrap on narrow pictures
==============================================

Each map tile carries the two-bit generation of the CTU row that last wrote it
(specification 3.1). On release 1.0 a feedback word leaves the queue once the block
before its epoch has issued and a bypass entry is free, but its entry is written to the
map only after that block's last map read (specification 4.3). Behind a block of 256
candidates, which reads for 64 cycles, the words of several CTU rows can therefore wait
in the bypass unwritten. In a picture one or two CUs wide, the next block can then have
the generation of a tile last written four row starts earlier, and it reads that tile
as coded (design review DR-21).

Release 1.1 lets a row-start word leave the queue only while the write engine has no
bypass entry left to start, or the entry that it started last holds the current
generation, whose register is reset with the generation counter. The entries still to
be written then hold the current generation or the one before it. The function of section 3 is unchanged, and only the cycle in which some
words leave the queue moves.

The case
========

The ``narrow`` case (``tests/cases/narrow.*.hex``, seed 909) holds 304 blocks, 4,884
ingress beats, 1,244 feedback words and 907 result beats. Its parts are given in the
following table. A long block has 256 candidates. A wrap block has 48 candidates that
cycle through up to five vectors inside the region of rules V1 to V4 which fail V5 alone
(units of the current row not coded yet), and the valid vectors, so that each vector is
read in several groups.

====================  =======================  ============================================
Picture               CUs of a CTU row         Blocks
====================  =======================  ============================================
32 x 896, CTU 32      two of 16 x 32, one of   long block at (16, 32), row-start wrap block
                      32 x 32 in rows 11 to    at (0, 160) behind three row starts; long
                      15                       block at (16, 192), wrap block at (16, 320)
                                               behind four; long block at (0, 384), wrap
                                               block at (0, 480) with one CU a row
same picture          two of 16 x 32           long block at (16, 544), then the row start
                                               at (0, 576) leaves past the untaken entry
                                               of (16, 544), which holds its generation;
                                               long block at (16, 640), then the row start
                                               at (0, 704) must wait for it
second 32 x 896       two of 16 x 32           picture start behind the long block at
picture                                        (16, 864), wrap block at (0, 96)
64 x 1024, CTU 64     one of 64 x 64 in rows   wrap blocks at (0, 320) with one CU a row,
                      1 to 5, else two of      at (0, 640) behind three row starts and at
                      32 x 64                  (32, 960) behind four
128 x 1408, CTU 128   one of 128 x 128 or two  wrap blocks at (0, 640) behind three row
                      of 64 x 128, four of     starts and at (64, 1280) behind four
                      64 x 64 around blocks
64 x 448, CTU 64      row 2 in four CUs of     long block at (32, 64), wrap block at
                      8 x 64 and one of        (0, 320); the row start of row 4 must wait
                      32 x 64, rows 3 and 4    until row 3 has started, and one that left
                      in one CU                while the slow left half of row 2 was
                                               written, at generation 3, would let the
                                               wrap block read the right half unwritten
six random pictures   one or two CTUs wide,    random counts, half of the CUs of 8 to 64
                      CTU 32, 64 and 128       samples with a header
====================  =======================  ============================================

The blocks after the boundary cases at (16, 576) and (16, 704) read the CU of their own
row start through the bypass or the map, beside uncoded units of their own CU, so their
results show the map state whether the row start waited or not. The case is run with
``+test=narrow`` in the testbench list of the patched design, in place of
``+test=random2 +feedback=late``.

Commands
========

``make wrap-fault`` runs the testbench with the probe of the feedback unit
(``tests/wrap_probe.sv``) on the frozen RTL, in the four-state simulator. It passes when
the log shows both a wrong result beat and a broken generation bound, and prints the
probe's state line of the first wrong block. ``make wrap-probe`` runs the same on the
patched RTL (``make wrap-rtl``), which must pass with no bound broken and no feedback
word dropped. It also requires a row-start word that waited and one that left past an
untaken entry of its own generation, so that both sides of the rule are reached. Each
run takes about one second. Each check was seen to fail on a bad input: ``wrap-probe``
on the frozen RTL and with the ``directed`` case (no row start waits there), and
``wrap-fault`` on the patched RTL.

Release 1.0
===========

The first wrong beat and the probe's first report were::

    ERROR: tests/wrap_probe.sv:159: wrap probe: generation 0 with bypass 3: g2 e3 (16, 32) 16x32 next,
        4: g3 e3 (0, 64) 16x32 row start, 5: g3 e3 (16, 64) 16x32, 6: g0 e3 (0, 96) 16x32 row start
    ERROR: tb/ibc_rate_tb.sv:135: narrow: result beat 5 (block 3): expected 00000000000000000000000000000211,
        got a00008b000000ca00005000000040261

Block 3 is the 16 x 32 row-start block at (0, 160), the first CU of CTU row 5. Nothing of
row 5 is coded before it, so the model rejects all 48 candidates and expects one beat
with both slots empty. Release 1.0 returned the four results of the following table in
two beats (the second is reported as beat 6).

=======  ====  ======  ===============  =====================================
Vector   Cost  Option  Candidate        Bottom-right unit of the reference
=======  ====  ======  ===============  =====================================
(4, 0)   80    10      9 (group 2)      (19, 191), inside the block itself
(12, 0)  139   10      8 (group 2)      (27, 191), inside the block itself
(0, 0)   337   0       0 (group 0)      (15, 191), inside the block itself
(16, 0)  507   10      11 (group 2)     (31, 191), inside the block itself
=======  ====  ======  ===============  =====================================

The probe's line for the block, printed in the cycle of its first map read, was::

    wrap state: block 3 (tag 02, epoch 3) Gb 2 (row start 6), G 2 (row start 6); bypass 0: g1 e3
        (0, 128) 16x32 row start, 1: g1 e3 (16, 128) 16x32, 2: g2 e4 (0, 160) 16x32 row start,
        3: g2 e3 (16, 32) 16x32 next, 4: g3 e3 (0, 64) 16x32 row start, 5: g3 e3 (16, 64) 16x32,
        6: g0 e3 (0, 96) 16x32 row start, 7: g0 e3 (16, 96) 16x32; tile 00 valid 1 full 0 tag g2
        lap 0, 4 row starts old

The block's generation is 2, from the sixth row start. Tile 00, the only tile of this
picture, still held the left CU of row 1, written with the second row start and so also
tagged with generation 2. The bypass was full with the seven words of epoch 3 and the
block's own row start, five of them two to four row starts behind it. The entry of
(16, 32), the long block's own CU, was written in the cycle of the read of group 1 with
the same tag, and the entry of (0, 64) retagged the tile one cycle later. Group 0
therefore passed (0, 0), and group 2 passed the three vectors whose references end in
the right half. Every later group read the tile with a newer tag and rejected the same
vectors, as the model does.

After the extra beat the testbench counted block 3 as finished one beat early, so its
feedback pacing no longer held, and the run ended on the watchdog after 20 result beats
with 17 errors. The other nine wrap blocks were checked one at a time, in copies of the
case in which every other wrap block reads only valid or out-of-picture vectors. Each of
the nine failed on release 1.0. The blocks after the two boundary cases did not, since
at most two row starts wait there.

Release 1.1
===========

The patched RTL passed the case::

    narrow: 4884 ingress beats, 1244 feedback words, 907 result beats in 5620 cycles
    FIGURE cycles 5628
    BENCH PASS
    wrap probe: 0 violations in 5620 cycles, 0 feedback words dropped, row-start words waited
        928 cycles, left past an untaken entry of the current generation 103 times and of an
        older one 0 times

The cost of the rule was measured against release 1.0 on a copy of the case in which
the wrap blocks read only valid or out-of-picture vectors, so that release 1.0 passes
with the same candidate counts and feedback. The copies are not kept. The runs compare
as given in the following table, with the testbench's cycle figure and, in runs with
``+measure``, the throughput and latency figures of interface 9 over the 294 blocks that
follow no configuration packet.

==============================================  ===========  ===========  ==========
Figure                                          Release 1.0  Release 1.1  Difference
==============================================  ===========  ===========  ==========
``narrow``, cycles                              fails        5,628
``narrow`` without uncoded vectors, cycles      5,475        5,628        +153 (2.8%)
same, throughput_pct                            95.59        92.96        -2.63
same, latency_margin_cycles                     -3           -38          -35
same, blocks over the latency bound             1            20           +19
six random pictures of the same sizes alone,    5,755        5,762        +7
cycles
same, latency_margin_cycles                     -5           -5           0
bound broken, cycles                            864          0
row-start words that left past an older entry   85           0
cycles in which a row-start word waited         0            928
==============================================  ===========  ===========  ==========

The 4,635 cycles of the failing run on release 1.0 end on the watchdog and measure
nothing. Blocks over the latency bound occur on both releases, because epochs of several
rows of words exceed the feedback rate of specification 4.4. The rule adds the wait of a
row start for the previous row's writes, which only these pictures bring into a block's
path. The ``narrow`` run of the testbench list does not check the bound.

The eleven other runs of the testbench list gave the same cycle counts on both releases,
and none of them made a row-start word wait, since only a picture a few CUs wide brings
two row starts into one long block's reads. With the probe bound in, every run of the
list passed on the patched RTL with no bound broken, in both simulators. The case also
passed with random valid, ready and feedback timing (seeds 21 to 23) and with late
feedback, by hand.

Function sign-off
=================

``signoff run signoff/ibc_rate_wrap.toml --only lock,design,bench,coverage,mutants -j 6``
gave the results of the following table.

=========  ======  ============================================================
Check      Result  Figures
=========  ======  ============================================================
lock       pass    2 of 2 items
design     pass    14 of 14 items
bench      pass    12 runs; throughput_pct 106.68, latency_margin_cycles 9
coverage   pass    lines 100% (871 of 871), branches 100% (329 of 329)
mutants    pass    28 of 30 caught (2 proved equivalent), control 19 of 20
=========  ======  ============================================================

The survivors are the three that the specification lists (section 9), and no mutant
was drawn in the new logic. Its mutants were therefore also made by hand: ``row_hold``
held at 0 and at 1, each of its three terms held at 1 and inverted, each bit of both
sides of its generation compare held at 0, held at 1 and inverted, and the ``row_hold``
term of ``queue_pop`` inverted, 21 in all. The testbench list caught 14 of them, 11
first in ``narrow``. Bit 0 of the current generation held at 0 in the compare survived
at first. It lets a row start leave at an odd generation while the entry last started is
one generation behind. The 64 x 448 picture was added for it, and that mutant now fails
at block 30. The seven survivors left hold a row-start word longer than the rule does
and change no result. They make ``narrow`` 61 to 128 cycles slower, with no bound
broken.

Failed or not checked
=====================

The first four-state run of the testbench stopped at reset with ``in_ready`` unknown.
Neither the testbench nor the RTL names a time unit, and the simulator's default unit
and precision are both 1 ns, so the two phases of the 0.943 ns clock rounded to no delay
and the clock toggled without time advancing. The make targets give the simulator a
unit of 1 ns with a precision of 1 ps (tools make include), and the four-state runs
then give the same cycle counts as the sign-off command's two-state build.

The register of the last started entry had no reset in the first version of the patch.
In two states it could only hold the first row-start word until the write engine first
started an entry. In four states it was unknown until then, so ``row_hold`` and
``queue_pop`` were unknown while a row-start word waited at the head behind an unstarted
entry. A stream built for this, a first header with the first flag and 256 candidates
followed by row starts of one CU each, hung that version in the four-state simulator
(watchdog, one result beat missing) and passed in two states. The patch now resets the
register's generation bits with the generation counter. The stream is kept as the case
``narrow_first`` (a 32 x 288 picture at CTU 32, one CU a row, the first block with 256
candidates and a wrap block in the last row), which ``make wrap-probe`` runs in four
states as a second run: it hung on the first version and passes on the patch as built.

Streams built to load the queue while row starts wait (long blocks between rows of
ternary CUs, whose entries write two or four partly covered tiles each) dropped
feedback words on both releases alike. The cause is older than the rule: a picture of
1920 x 128 with CTU 64, every CTU split into CUs of 16 x 64, 32 x 64 and 16 x 64, and a
block of four candidates after every sixteen CUs sends sixteen words in each epoch. The
testbench sends each word as early as interface 4.2 allows, and both releases dropped
five words and gave six wrong beats. The write engine takes two to four cycles for each
of these entries, so the queue does not empty before the next sixteen words arrive. The
bound of interface 4.2 therefore does not hold for epochs of many such CUs on either
release. This is not addressed here, and no case of the testbench list contains such a
stream.
