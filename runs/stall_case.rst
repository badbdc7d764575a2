.. ----------------------------------------------------------------------------
.. stall_case.rst : write-engine stall case and probe, release 1.3
.. ----------------------------------------------------------------------------

============================================
Run record: write-engine stall case (DR-33)
============================================

1 Cause and fix
===============

The write engine starts a bypass entry of epoch e only while ``pick_lag = done_epoch + 1
- pick_epoch`` is below 8, where ``done_epoch`` is the last block to make its last map
read. Up to release 1.2 a block issues only while no entry is eight or more epochs older
than it. An entry of epoch e that is unwritten when block e + 7 makes its last map read
therefore stops the engine, and block e + 8 then waits for that entry for good (design
review DR-33). Release 1.2 keeps the sender out of this state with rule 2 of the
feedback pace (interface 4.3).

Release 1.3 takes the age against ``age_limit = age_block + 1``, so an unwritten entry
of epoch e holds block e + 7 and the engine's window stays open on it. The RTL of each
release is built by ``make wrap-rtl`` (release 1.2) and ``make stall-rtl`` (release
1.3) in the build folder. The targets of ``tests/stall_probe.mk`` are included by the
Makefile.

2 The stall case
================

The ``stall`` case (``tests/cases/stall.*.hex``, seed 1313, written by
``model/gen_cases.py``) is the stream that interface 4.3 names as breaking rule 2, one
costly word for each block of four candidates. Its contents are given in the following
table.

===================  ==============================================================
Item                 Value
===================  ==============================================================
Picture              1920 x 1080, CTU 128, CTU rows 0 to 3, no configuration packet
Blocks               120 of 16 x 16 with 4 candidates, one in the right column of
                     each 64 x 128 half (x = 48 or 112 of the CTU)
Feedback words       120 of 32 x 128 at x = 16 or 80 (cost 8), each the release of
                     the next block, and 4 row-start words of 16 x 128 (cost 4)
Candidates           the column just coded, the column one or two epochs back, the
                     uncoded left column, and one valid vector of the window
Beats                240 ingress, 239 result
Marked words         releases of blocks 9 to 120 (112 words)
===================  ==============================================================

The testbench's sender keeps rules 1 and 3 for every word. A marked word carries three
timing codes. It is sent without rule 2, it is expected to break a rule, and the last
result beat of block k - 8 waits until the release of block k has gone. That block
therefore cannot have finished when the release is sent, so each marked word breaks
rule 2 on every RTL. The port pace monitor accepts a marked word's break of rule 2
only, and fails the run on any other break and on a marked word that keeps the rules.

The first sixteen releases go out within 35 cycles, while at most one block has
finished. After that the count P of rule 3 paces the stream at the engine's rate, and
each release goes out while the block eight before it is the next to finish. The bench
line of the case is ``+test=stall``, which replaces the line
``+test=reset +feedback=late +seed=4`` in the list of release 1.3.

3 Release 1.2
=============

``make stall-fault`` runs the case on release 1.2's RTL in the four-state simulator with
the probe of section 4 bound into the feedback unit. It passes only when the run ends
with the testbench's verdict, the watchdog has ended it and the probe has reported an
entry outside its window. The run ends after 4,120 cycles::

    ERROR: tb/ibc_rate_tb.sv:157: watchdog: no transfer for 4000 cycles; ingress 40 of 240,
        feedback 29 of 124, results 22 of 239
    ERROR: tests/stall_probe.sv:169: stall probe: cycle 47: entry outside its write window;
        done_epoch 11 (block 11), next block 12 (issued 11), bypass 0: e8 (epoch 8, L 4)
        1: e9 (epoch 9, L 3) 2: e10 (epoch 10, L 2) 3: e11 (epoch 11, L 1) 4: e4 (epoch 4,
        L 8) next 5: e5 (epoch 5, L 7) 6: e6 (epoch 6, L 6) 7: e7 (epoch 7, L 5)
    stall probe: 4074 window violations and 0 epoch errors in 4112 cycles, L from -2 to 8,
        1 words dropped
    stall probe: window closed in cycle 47 on entry 4 of epoch 4 (e4) with done_epoch 11
        (block 11)

The entry of epoch 4 was the engine's next entry when block 11 made its last map read,
so its lag reached 8. Block 12 waits for that entry and the engine waits for a lag
below 8, and the state is the same at the end of the run in cycle 4,120. Rule 1 then
stops the sender, and one word sent before the stop was dropped at the full queue.
Only 22 of the 239 result beats left. The probe's check of the age register against the
rule of release 1.3 also failed in 4 cycles, in which an entry was seven epochs older
than the next block and release 1.2's check did not hold it. The same run in Verilator
from the sign-off command's build ends on the watchdog as well, in 0.06 s.

Release 1.3 passes the case bit-exact in 1,013 cycles, and its age check holds issue in
684 of them. In the sign-off command's bench run of ``signoff/ibc_rate_stall.toml``
(``--only bench``) the twelve runs passed in 14 s and 17 s in two runs, including the
Verilator build. Run again from that build, the stall run took 0.04 s of about 1.4 s for
all twelve. The list of release 1.2 takes about the same (18 s to 19 s, and 1.4 s).

4 Probe
=======

``tests/stall_probe.sv`` is bound into ``ibc_fb`` beside the wrap probe. It counts the
releases that leave the queue, the issues and the last map reads from reset without
wrap, and gives each bypass entry the full epoch of its word. With d the count of last
map reads, the lag of an entry of epoch e is L = d + 1 - e. The engine writes the entry
while L is 0 to 7, taken in four bits. The probe checks in every cycle of every run:

* every valid entry keeps L within -8 to 7, so that the four-bit compare is exact and L
  never reaches 8, the stalled state,
* ``done_epoch``, ``read_done_epoch``, ``next_block`` and each entry's epoch field agree
  with the full counts,
* ``bypass_age_ok`` is low exactly in the cycles after one in which an entry was seven
  or more epochs older than the block that may issue next (the rule of release 1.3).

L below -8 cannot occur, because an entry leaves the queue only after block e - 1 has
issued and at most a few blocks are between issue and their last map read. The runs saw
L from -2 to 7. The last check was added after the first round of mutants (section 7),
where seven mutants passed the window check, five of them breaking the rule of release
1.3. At the end of each run the probe prints its counts, the largest age seen, the
cycles in which the age check held issue and, after a violation, the cycle, entry, epoch
and ``done_epoch`` where the window closed.

``make stall-probe`` runs every line of the testbench list of ``design_stall.json`` on
release 1.3's RTL with the probe, and requires ``BENCH PASS``, no probe error in each,
twelve runs, and at least one cycle in which the age check held issue in the stall
case. It passed, as given in the following table.

========================================================================  ======  ===========
Run                                                                       Cycles  Age check
                                                                                  held issue
========================================================================  ======  ===========
``+test=directed``                                                        4,012   0
``+test=directed +valid=random +ready=random +feedback=random +seed=11``  6,553   0
``+test=config``                                                          5,079   0
``+test=config +valid=random +ready=random +feedback=late +seed=12``      11,116  0
``+test=overflow``                                                        1,320   0
``+test=random1 +valid=random +ready=random +feedback=random +seed=1``    8,106   0
``+test=narrow``                                                          5,830   0
``+test=random2 +valid=random +ready=random +feedback=late +seed=2``      10,209  0
``+test=reset +valid=random +ready=random +seed=3``                       5,726   0
``+test=stall``                                                           1,013   684
``+test=workload``                                                        8,630   0
``+test=mixed_feedback``                                                  7,881   0
========================================================================  ======  ===========

These are the cycles of commit 6541adc. The later changes of rules 1 and 3
(``pace_review.rst``) moved the cycles of ``directed``, ``config`` and ``narrow`` by up
to 54 cycles, and the stall case's age check held issue in 683 cycles.

Each target was seen to fail on a bad input. ``stall-probe`` on release 1.2's RTL
(``STALL_PROBE_RTL``) failed on the stall run, testbench and probe both, and
``stall-fault`` on release 1.3's RTL failed with ``the run passed, so the RTL did not
stall``. The monitor's marking was checked on copies of the case. With one mark
removed, the run failed with ``1 words broke the feedback rules``. With
``+release_spacing=off`` it failed with ``112 marked words kept the rules``, and with
``+feedback_pace=off`` the marked words that broke rule 3 were not accepted. A bad value
of the option (``+release_spacing=maybe``) fails the run.

5 Pace search
=============

``make pace-search`` now also runs release 1.3's RTL with rules 1 and 3 only
(``+release_spacing=0``) on the 2,000 random streams and the 20 pattern streams. Both
must give no drop and no stall, and the age check must hold issue in some cycles. The
runs of ``make pace-search`` and ``make pace-search-fault`` gave the following table.

====================================  =======  =======  =======  ============  ==========  ==========
Run                                   Streams  Dropped  Stalled  Deepest       Age check   Cycles
                                                                 queue         held issue
====================================  =======  =======  =======  ============  ==========  ==========
release 1.0 RTL, rules kept           2,000    0        0        16 (1,447)    0           25,918,482
release 1.2 RTL, rules kept           2,000    0        0        16 (1,439)    0           26,094,408
release 1.2, pattern, rules kept      20       0        0        12            0           41,739
release 1.3 RTL, rules 1 and 3        2,000    0        0        16 (1,610)    210         26,047,832
release 1.3, pattern, rules 1 and 3   20       0        0        14            3,173       40,311
release 1.2, without rule 2           500      1        1        16 (401)      20,074      6,511,215
release 1.2, pattern, without rule 2  20       20       20       16 (20)       402,020     404,552
release 1.2, pattern, P early         20       20       20       16 (20)       401,980     404,512
====================================  =======  =======  =======  ============  ==========  ==========

The stall without rule 2 is again pace search seed 159. The pattern streams (an epoch
of eight cost-8 words after seven epochs of one small word) stall release 1.2 in every
one of the 20 streams without rule 2, and ``make pace-search-fault`` now requires that
too. The new checks were seen to fail on a bad input: the summary match of the release
1.3 runs on the log of the release 1.2 run without rule 2, and ``make
pace-search-fault WRAP_DIR=build/stall`` on release 1.3's RTL, which failed with ``no
stall without the release spacing``. The pattern rows are those of the corrected
streams (section 8). By hand, release 1.3's RTL with all three rules gave the cycles of release 1.2
on both the random streams (age check holding issue in 8 cycles) and the pattern
streams (2,460 cycles).

6 Figures
=========

The testbench option ``+release_spacing=off`` makes the sender ignore rule 2 and the
monitor stop checking it. Rules 1 and 3 are still kept and checked. The runs of the
following table were made in the four-state simulator, through the ``SIMULATOR`` macro
of the tools make include, with the probe bound in and ``+test=NAME`` with or without
``+release_spacing=off``, on each release's RTL. Release 1.2's figures with rule 2 are
those of its record.

=======================================  =========  =========  =========  =========
Figure                                   1.2        1.3        1.2        1.3
                                         rule 2     rule 2     no rule 2  no rule 2
=======================================  =========  =========  =========  =========
``throughput_pct``                       105.42     105.42     105.85     105.85
``latency_margin_cycles``                9          9          9          9
``traffic_end_ns``                       8,077.738  8,077.738  8,044.733  8,044.733
``workload`` cycles                      8,630      8,630      8,595      8,595
``throughput_mixed_pct``                 106.70     106.70     106.53     106.53
``mixed_feedback`` latency margin        6          6          6          6
``mixed_feedback`` cycles                7,881      7,881      7,893      7,893
``narrow`` cycles                        5,830      5,830      5,830      5,830
``directed`` cycles                      4,012      4,012      3,983      3,983
``directed`` random, seed 11, cycles     6,553      6,553      6,484      6,484
``config`` cycles                        5,079      5,079      5,075      5,075
``stall`` cycles                         fails      1,013      not run    not run
age check held issue, ``workload``       0          0          0          5
=======================================  =========  =========  =========  =========

With rule 2 kept, no figure of the testbench list moves between the releases, and the
age check of release 1.3 never holds issue there. Without rule 2 the workload and the
three runs above gain a little, and ``mixed_feedback`` loses 12 cycles, on both releases
alike. The earlier age check held issue in 5 cycles of the workload without rule 2 and
changed no figure. The other runs of the list (``config`` seed 12, ``overflow``,
``random1``, ``random2``, both ``reset`` runs) keep their cycles in all four columns.
``traffic_start_ns`` stays 7.544 throughout.

7 Mutants
=========

The mutant that sign-off drew in release 1.1, ``bypass_age_ok`` held at 1, survived
there because rule 2 kept the age check from binding. The stall case catches it on
release 1.3's RTL. The watchdog ends the run, and the probe reports the window closed in
cycle 46 on the entry of epoch 4 with ``done_epoch`` 11, as on release 1.2.

Sixteen mutants were made by hand in the changed logic, each a patch in
``tests/stall_mutants/`` applied to a copy of release 1.3's RTL.
``tests/stall_mutants.sh BUILD`` applies each one, runs ``make stall-probe`` on it and
writes ``BUILD/stall_mutants/results.txt``. It first runs the unchanged RTL, which must
pass, and stops if a patch does not apply. Both stops were seen, with release 1.2's
``ibc_fb.v`` in place of the unchanged RTL and with a patch that does not match. The
results of the last run (1 min 19 s) are given in the following table.

=============================  ========  =======================================================
Mutant                         Result    Checks that fail
=============================  ========  =======================================================
00 ``bypass_age_ok`` at 1      caught    watchdog, window and age check in ``stall``
01 ``bypass_age_ok`` at 0      caught    watchdog and age check in every run
02 ``bypass_age_ok`` reset 0   caught    age check in every run (the cycle after reset)
03 ok unless all aged          caught    watchdog, window and age check in ``stall``
04 limit + 0 (release 1.2)     caught    watchdog, window and age check in ``stall``
05 limit + 2                   caught    age check in ``stall`` and ``workload``
06 limit - 1                   caught    age check in every run, watchdog and window in
                                         ``stall``, latency bound in the workload runs
07 limit bit 3 at 0            caught    age check in eleven runs, latency bound in the
                                         workload runs
08 compare >= 7                caught    age check in ``stall`` and ``workload``
09 compare >= 9                caught    watchdog, window and age check in ``stall``
10 compare == 8                survives  none (equivalent)
11 aged without valid          caught    age check in every run, watchdog in eleven
12 age of the next entry       caught    age check in every run, watchdog in eight
13 no issue lookahead          caught    age check in ``stall``
14 lookahead arms swapped      caught    age check in ``stall``
15 lookahead in every cycle    caught    age check in ``stall``
=============================  ========  =======================================================

In the first round, with the window and epoch checks alone, seven mutants survived:
02, 05, 08, 10, 13, 14 and 15. Mutants 05, 08 and 15 hold blocks one epoch early and
only slow the stall case (1,021 cycles against 1,013). Mutants 13 and 14 let a block
issue one epoch early in the cycle after an issue, so blocks issued beside an entry
seven epochs older, but in these runs the engine wrote that entry before the block's
last map read. They break the rule of release 1.3 without a port effect in the list,
which is a weakness of the testbench's ports. The probe now checks the age check's
register against the rule, which catches all five.

Mutant 02 changes only the first cycle after reset, in which no block can issue because
the scheduler holds no header yet. It is equivalent at the ports, and the probe's
register check flags it. Mutant 10 is equivalent, because the age against the block
after the next grows by one in each cycle with an issue and in no other. An issue in
cycle t + 1 needs the age check high in cycle t, so every entry's age was below 8 in
cycle t - 1, and no issue took place in cycle t, since two issues never follow each
other. The age is therefore at most 8, where ``== 8`` and ``>= 8`` agree. The runs saw
at most 8. This rests on the argument and the runs, not on a formal proof.

8 Failed or not checked
=======================

The first version of the case held the header of block k - 8 at the ingress until the
release of block k had gone, which also guarantees the break of rule 2. It kept the
ingress too close behind the releases, and release 1.2 stalled only at block 114 of 120,
after the last release, when the holds ended. Holding the last result beat instead lets
the blocks run ahead, and release 1.2 now stalls in cycle 47.

The hold of each marked release also fixes how far ahead the releases run after the
first burst (eight blocks beyond the next to finish). Streams that send further ahead
under rules 1 and 3 are covered by the pace search, not by the case.

The pattern streams of ``tests/pace_search_tb.sv`` set the output and header-hold
percentages before drawing them again, so until this release they had the random output
stalls and held headers of the other streams, and not the steady stream that their
description gives. The percentages are now set after the draws. The corrected streams
still pass on release 1.2 with the three rules (deepest queue 12, against 14 before),
stall it in all 20 streams with P read early (17 of 20 before) and without rule 2, and
pass on release 1.3 with rules 1 and 3 alone. Release 1.3's age check held issue in
5,914 cycles of them with all three rules, a run made by hand.

The probe's lower bound of L (-8) rests on the pipeline argument and the runs, which
saw -2. The probe was not run in the pace search. The 1.0 to 1.2 testbench lists were
run once at the end. The twelve lines of ``design.json`` on ``rtl/`` and of
``design_wrap.json`` on release 1.2's RTL passed in the four-state simulator with the
cycles of the release 1.2 record, and both passed the sign-off command's bench
(``--only bench``, Verilator). ``make wrap-fault`` and ``make wrap-probe`` gave their
earlier results with the changed testbench.
