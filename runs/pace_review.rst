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

5 Packets ahead of the first header
===================================

5.1 Fault
---------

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
were enough, and with the output held no fixed figure is.

5.2 Changed definition
----------------------

Let R be the cycle in which the response to the last configuration packet taken before
the first header leaves the output (``out_valid`` and ``out_ready`` high and
``out_data[3:0]`` = 2). The first header now counts as arrived in cycle h + 2, or in
cycle max(h, R) + 2 when packets were taken before it. The hold of the words of epoch 1
under rule 3 ends at the same point, so their costs fall due in that cycle. Rule 1 and
the rest of rule 3 are unchanged.

5.3 Why the arrival holds
-------------------------

The scheduler's queue holds 8 headers and packets in stream order and accepts a push in
every cycle in which it holds fewer than 8. A packet leaves it only with no block in
flight and fewer than 20 output beats reserved, and never in the cycle after another
entry has left. Each packet reserves one output beat, which is returned in the cycle
after its response leaves. The feedback queue lets words go from the cycle after the
header is pushed (``first_header_known``). Before that no word has left, so a bypass
entry is free and the release of block 1 leaves at once.

Let p be the cycle in which the last packet ahead of the header leaves the scheduler's
queue. Every earlier packet has left by then, so the queue holds at most that packet and
the header, and has room. A header beat taken before p is in the ingress main register
by cycle p, because the beat ahead of it there is either that packet, pushed at least two
cycles before p, or a beat of a bad kind, which is dropped in its first cycle. The
header is therefore pushed by cycle max(h + 1, p) and known by cycle max(h + 2, p + 1).
The response to the packet is registered in ``ibc_cfg`` in cycle p + 1 and can pass the
empty FIFO straight into the output register, so R is at least p + 2. The header is thus
known no later than max(h + 2, R - 1), at least a cycle before max(h, R) + 2 whenever
R > h, and exactly at h + 2 otherwise, which is the case that the previous change
settled. The words of epoch 1 leave from that cycle on, so a sender that charges their
costs only from the arrival overstates the backlog of the write engine and never
understates it.

5.4 Runs
--------

A directed sweep, run in a separate testbench, sent stream A with 0 to 40 packets ahead
of the header: ``ID`` reads, ``CTU`` writes, ``PIC_W`` writes and a random mix of the
three, sent with the 16 words or after them, with the output taken in every cycle, held
for the first 20, 60, 200 or 400 cycles, or held in random stretches of up to 119
cycles. That is 1,968 streams on each release, with the 17th word at the earliest cycle
of each reading. The results are given in the following table.

===================================  ==========  ==========  ==========
Reading                              1.0         1.2         1.3
===================================  ==========  ==========  ==========
h + 2 (previous)                     1,272       1,272       1,272
max(h, R) + 2                        0           0           0
max(h, R) + 1                        not run     83          not run
===================================  ==========  ==========  ==========

The figures are streams that dropped a word. R came after h in 1,887 of the streams, and
in those the header was known at least one cycle before the word, so the R term has a
cycle to spare. All 83 drops of the last row came from streams with R no later than h,
which are stream A of section 1. The sweep printed lines such as the following with the
previous reading::

   DROP kind 0 late 0 hold 0 packets 15: header 7945 last response 7962 word 7947 known 7948
   sweep gap 2 after_responses 0: 1968 runs, 1272 with drops, 1884 with the last response
   after the header beat, 1272 of them with drops, least cycles from the header known to the
   17th word among them -608

``tests/pace_search_tb.sv`` now puts 0 to 40 packets (40 in a fifth of them) ahead of the
first header of half of the first-header streams of a mixed run, ``ID`` reads in 60% and writes of
``CTU`` or ``PIC_W`` with their reset values in the rest. The packets go from the start
or once the 16 words are out, and half of these streams hold the output for up to 300
cycles from the start. The beats after the header wait for the 17th word, so that no
block finishes and raises P before it. ``+streams=packets`` gives only such streams,
``+streams=edge`` first-header streams without packets, and ``+header_after_responses=0``
the previous reading. ``make pace-search`` checks that
every first-header stream sends its 17th word at the arrival, that some have packets
ahead, some 14 or more with a response held, and that one has 40. The runs of ``make
pace-search`` (2,000 streams), the new run of ``make pace-search-fault`` and the same run
with ``PACE_OLD_PACKETS=`` (new reading) gave the following table.

==================================  =======  =======  =======  ============  ==========  ==========
Run                                 Streams  Dropped  Stalled  Deepest       Age check   Cycles
                                                               queue         held issue
==================================  =======  =======  =======  ============  ==========  ==========
release 1.0 RTL, rules kept         2,000    0        0        16 (1,441)    0           35,439,189
release 1.2 RTL, rules kept         2,000    0        0        16 (1,424)    0           35,767,792
release 1.3 RTL, rules 1 and 3      2,000    0        0        16 (1,537)    57          35,731,618
release 1.2, packets, new reading   20       0        0        16 (20)       0           259,858
release 1.2, packets, h + 2         20       9        2        16 (20)       0           300,620
==================================  =======  =======  =======  ============  ==========  ==========

The 2,000 streams held 454 first-header streams, all with the 17th word at the arrival,
222 of them behind packets, 116 behind 14 or more with a response held, and up to 40
packets. Two of the streams with the previous reading lost a release and stalled. The
cycles of the three long runs moved from 35,423,254, 35,765,376 and 35,729,202, because
the first-header streams now draw their packets. The plain, narrow and pattern streams
are unchanged, and so is every other figure of section 3. ``make pace-search
PACE_SEEDS=400 && make pace-search-fault`` took 41 s.

Each new check was seen to fail on a bad input. ``PACE_OLD_PACKETS=`` gave
``pace-search-fault: no drop with the first header counted from its beat behind
packets``. An earlier state of the search, in which blocks after the header could finish
at the arrival, sent the 17th word at the arrival in 80 of 93 first-header streams and
gave ``pace-search: pace_search_1_0 lacks narrow, first-header or packet streams``. The
coverage line with 39 packets at most, with none behind 14 or more, or with none behind
packets failed the same check, and the summary of the fault run failed the check of
``make pace-search``.

5.5 Testbench
-------------

The sender of ``tb/ibc_rate_tb.sv`` counts the packets taken before the first header and
starts its count to the arrival at the later of h and the response to the last of them.
The port monitor does the same from the ports, with the kind of each ingress beat and of
each output beat. ``+header_after_responses=0`` gives the sender the previous reading,
and ``+header_delay=N`` still shifts the sender alone.

Every case of the lists but ``workload``, ``mixed_feedback`` and ``stall`` sends two to
six packets ahead of its first header (``config`` sends four, then two beats of bad
kinds), and in each of them the arrival moved from h + 2 to R + 2, 1 to 9 cycles later.
No case sends more than two words before the arrival apart from the marked ones of
``overflow``, so no figure moved. The twelve runs of each list passed with the cycles of
section 4: ``design.json`` on ``rtl/``, ``design_wrap.json`` on release 1.2's RTL and
``design_stall.json`` on release 1.3's RTL through ``make stall-probe``, which found no
probe error and an age check holding issue in 683 cycles of the ``stall`` case. The
sign-off command's bench passed 15 of 15 items on all three configurations, with
``throughput_pct`` 105.42 and ``throughput_mixed_pct`` 106.70.

The monitor's new arrival was tried on the copy of ``overflow`` whose word 16 was not
marked, which has six packets ahead of its first header. With
``+header_after_responses=0`` it flagged 5 unmarked words against rule 3 (words 12 to
16, P of 13), because the sender let the held costs of epoch 1 fall due at h + 2. With the
default it flagged none. The copy fails its ``STATUS`` responses under both readings,
because they expect word 16 to be dropped ahead of the header.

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

For the packets ahead of the first header, the sweep and the search sent ``ID`` reads and
writes of ``CTU`` and ``PIC_W`` with their reset values. Writes that change a register, the
other registers, packets with an unknown address and beats of bad kinds between the
packets were not sent, and only the ``config`` case puts bad kinds between its packets
and its first header. A reset among the packets was not tried. The sweep is not kept in
the project, and the search sends the beats after the first header only once the 17th
word is out, so blocks that finish at the arrival are met only in the testbench cases.
The reading max(h, R) + 1 was swept on release 1.2 alone.
