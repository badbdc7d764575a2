.. ----------------------------------------------------------------------------
.. pace_review.rst : run record of the review of the feedback pace rules
.. ----------------------------------------------------------------------------

==============================================
Run record: review of the feedback pace rules
==============================================

1 Findings
==========

The feedback queue holds 16 words. A word leaves it once its epoch is open, the first
header after reset is known and a bypass entry is free, and from release 1.1 a word with
``row_start`` = 1 also waits until the write engine has started the entry before it
(specification 4.3). An independent review of the pace rules of interface 4.3, made
from the requirements, the specification and the interface alone, found three streams
that keep rules 1 and 3 as they were written and still lose words. Each was run again
on the RTL of releases 1.0 (``rtl/``), 1.2 (``make wrap-rtl``) and 1.3 (``make
stall-rtl``) in the simulator. The results are given in the following table.

=====================================================  ========  ========  ========
Stream                                                 1.0       1.2       1.3
=====================================================  ========  ========  ========
A: 16 words, header (first = 0), 17th word in the      1 drop    1 drop    1 drop
cycle after the header's beat
A: the same, 17th word two cycles after the beat       none      none      none
B: CTU 32, picture 32 wide, 200 row-start words of     none      85        85
cost 1 at one a cycle, all due
B: the same at one word every two cycles               none      none      none
C: release of block 1 in the cycle after ``rst_n``     lost      lost      lost
rises, then its header
C: the same, five cycles after                         kept      kept      kept
=====================================================  ========  ========  ========

In stream A the first word is the release of block 1 and the other 15 belong to epoch 2,
so the 17th word is the 16th after the release of an unfinished block, which rule 1
allowed once the header had arrived. The words queued before the header can leave only
once the scheduler has taken the header from the ingress, so the queue is still full
when the 17th word reaches it. The trace of release 1.2 shows the header taken at
edge 23, the word at edge 24 and the drop pulse at edge 26.

In stream B every word is a row start, and a row-start word waits for the engine to start
the entry before it, so consecutive row-start words leave at most one every two cycles.
Rule 3 charged them one cost unit, and the sender could send one a cycle. Release 1.0
has no row-start rule and keeps up. A dropped release leaves its block without a release
for good: of the narrow streams of the search below that dropped words with row starts
at cost 1, most stalled.

In stream C the word is sent while the core reset is still asserted, and interface 8
says that ``fb_valid`` is then ignored. Block 1 never gets its release and no result
leaves. The rules did not say from which cycle they count.

2 Changed rules
===============

The rules now read as follows. Let h be the cycle in which the beat of the first header
after reset is taken (``in_valid`` and ``in_ready`` high).

1. Word bounds. The first header counts as arrived from cycle h + 2, so a word sent in
   cycle h or h + 1 still counts as sent before it.
2. Release spacing. Unchanged.
3. Write cycles. A word with ``row_start`` = 1 costs max(c, 2). The hold of the words
   of epoch 1 ends with the arrival of rule 1. Words of epoch 1 sent up to cycle h + 1
   are held, and their costs fall due in cycle h + 2.

The counts start in the first cycle after the core reset ends (interface 8), the cycle
that ends at the fourth rising edge after ``rst_n`` rises. A word sent earlier is lost
and is not counted.

The testbench's sender keeps these rules and its port monitor checks them. The monitor
starts counting at the fourth rising edge after ``rst_n`` rises. A copy of the testbench
that printed the core reset at the monitor's edges showed it asserted at every edge that
the monitor skips and released at the first edge that it counts, at power-on and at the
reset in mid-traffic of the ``reset`` run.

3 Pace search
=============

``tests/pace_search_tb.sv`` keeps the changed rules. A quarter of its random streams are
narrow pictures, in which 70% to 100% of the words are row starts (releases among
them), three quarters of them sent at the full rate, with cheap and costly shapes in
random mixes and, in half of them, epochs of 40 to 119 words. About a quarter of the
others are first-header streams: block 1 has ``first`` = 0, its epoch costs at most 4,
its header waits until the sender can send no more words before it, and the 17th word
goes at the earliest cycle that the rules allow. The options ``+row_start_cost=1`` and
``+header_delay=1`` give the earlier readings, and ``+streams=plain``, ``narrow`` or
``edge`` selects one kind of stream.

The runs of ``make pace-search`` (2,000 streams) and ``make pace-search-fault``, on
release 1.2's RTL for the faults, gave the following table.

====================================  =======  =======  =======  ============  ==========  ==========
Run                                   Streams  Dropped  Stalled  Deepest       Age check   Cycles
                                                                 queue         held issue
====================================  =======  =======  =======  ============  ==========  ==========
release 1.0 RTL, rules kept           2,000    0        0        16 (1,441)    0           35,423,254
release 1.2 RTL, rules kept           2,000    0        0        16 (1,424)    0           35,765,376
release 1.2, pattern, rules kept      20       0        0        12            0           41,991
release 1.3 RTL, rules 1 and 3        2,000    0        0        16 (1,537)    57          35,729,202
release 1.3, pattern, rules 1 and 3   20       0        0        13            2,996       40,487
release 1.2, plain, without rule 2    500      1        1        16 (407)      20,071      6,521,393
release 1.2, pattern, without rule 2  20       20       20       16 (20)       402,025     404,650
release 1.2, pattern, P early         20       20       20       16 (20)       401,985     404,606
release 1.2, narrow, row starts at 1  20       5        3        16 (16)       0           525,964
release 1.2, first header at h + 1    20       20       2        16 (20)       0           301,048
====================================  =======  =======  =======  ============  ==========  ==========

A separate run of 300 narrow streams gave no drop on releases 1.2 and 1.3, and 100
streams with drops and 57 stalls on release 1.2 with row starts at cost 1.

The 2,000 streams held 535 narrow streams with 2.35 million row-start words and 454
first-header streams, in each of which the 17th word went at cycle h + 2, and the target
requires every first-header stream to do so. The fault run without rule 2 uses the plain
streams, in which seed 159 stalls as before. The row-start and header runs differ from
the passing streams in the earlier reading alone. The pattern figures with the rules kept
moved from 41,739 and 40,311 cycles (deepest queue 14 on release 1.3), because the
pattern streams hold row starts.

``make pace-search PACE_SEEDS=400 && make pace-search-fault`` took 45 s. Each new check
was seen to fail on a bad input: ``PACE_OLD_ROW=`` gave ``no stall with row starts at
their own cost``, ``PACE_OLD_HEADER=`` gave ``no drop with the first header counted a
cycle early``, and ``PACE_SEEDS=2`` gave ``pace_search_1_0 lacks narrow or first-header
streams``.

4 Testbench
===========

The twelve runs of each testbench list passed in the simulator: ``design.json`` on
``rtl/``, ``design_wrap.json`` on release 1.2's RTL, and ``design_stall.json`` on release
1.3's RTL through ``make stall-probe``, which found no probe error. The ``overflow`` case
flagged exactly its 44 marked words, with the drops that its ``STATUS`` and
``FB_DROPS`` reads expect, and the ``stall`` case its 112 marked releases. The figures
that moved are given in the following table. Each figure is the same on every design
that runs it.

======================================  =========  =========
Figure                                  Before     After
======================================  =========  =========
``directed`` cycles                     4,012      4,018
``directed``, random, seed 11, cycles   6,553      6,499
``config`` cycles                       5,079      5,091
``config``, seed 12, cycles             11,116     11,119
``random1`` cycles                      8,106      8,150
``random2``, late (release 1.0)         9,551      9,553
``narrow`` cycles                       5,830      5,864
age check held issue, ``stall``         684        683
======================================  =========  =========

The row-start cost moves them all. With the sender's option ``+row_start_cost=1``
``narrow`` and ``directed`` take 5,830 and 4,012 cycles again, while ``+header_delay=1``
leaves ``config`` and ``random1`` at their new figures, since no case sends a 17th word
right after its first header. ``throughput_pct`` stays 105.42, ``latency_margin_cycles``
9, ``traffic_end_ns`` 8,077.738 and ``throughput_mixed_pct`` 106.70. The ``overflow``
(1,320), ``random2`` seed 2 (10,209), ``reset`` (5,726 and 8,465), ``stall`` (1,013),
``workload`` (8,630) and ``mixed_feedback`` (7,881) runs keep their cycles.

The monitor was seen to fail on a bad input. With ``+row_start_cost=1`` the ``narrow``
run failed with 129 words reported, the first ``pace monitor: word 19 in cycle 161 breaks
rule 3: P is 7 with the held costs due in the cycle``, and ``directed`` with 131. No case
of the lists reaches the first-header bound, so the monitor's header arrival was tried
on a copy of the ``overflow`` case whose word 16 was not marked. With
``+header_delay=1`` the monitor flagged 10 unmarked words against rule 3 (words 7 to
16, P of 5), because the sender let the held costs fall due a cycle early. With the
default it flagged none.

5 Open fault: packets ahead of the first header
================================================

The arrival of rule 1 at cycle h + 2 is not enough when configuration packets precede the
first header. The packets pass the scheduler's queue at about one every two cycles even
with the output taken, and not at all while their responses cannot leave, so the ingress
stops taking beats at full rate and the header's beat can be taken into the ingress skid
register while the beat before it waits. The header is then known only once the packets
ahead of it have moved. The stream is stream A with configuration reads of ``ID`` sent
between the 16th word and the header, and the 17th word g cycles after the header's beat.
The output is taken in every cycle, or held (``out_ready`` low) for the first 200 cycles
after the header. The results on release 1.2 are given in the following table. Releases
1.0 and 1.3 also dropped the word with 28 packets and the output held.

=====================================  =======  =======  =======  =======
Packets ahead, output                  g = 2    g = 3    g = 4    g = 6
=====================================  =======  =======  =======  =======
up to 12, taken or held                none     none     none     none
14, taken or held                      1 drop   none     none     none
16 to 40 taken, 16 to 26 held          1 drop   1 drop   none     none
28, held                               1 drop   1 drop   1 drop   1 drop
=====================================  =======  =======  =======  =======

With 28 packets and the output held for 200 cycles the word was still dropped when sent
190 cycles after the header's beat. With the output taken in every cycle four cycles
were enough, and with the output held no fixed figure is. A rule that counts the header
as arrived only after the responses of the packets ahead of it have left was not
verified, and the search sends no packet before the first header.

6 Not checked
=============

No legal CU costs 3, because a CU spans one, two or four tiles in each direction, so
row-start words of cost 3 were not sent. Row-start words of cost 2, 4 and 8 and mixes
with ordinary words were. The search reads its queue and drop signals inside the block
and was not run with the probes. The sign-off command's bench (``--only bench``,
Verilator) passed 15 of 15 items on all three configurations with the workload figures
above. The testbench was not run on netlists. The stall of stream B after a dropped
release was seen in the search, not in the review's own stream, in which block 2 did not
finish on release 1.0 either.
