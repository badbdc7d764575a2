.. ----------------------------------------------------------------------------
.. feedback_pace.rst : run record of the feedback pace rules, release 1.2
.. ----------------------------------------------------------------------------

=====================================
Run record: feedback pace (DR-32)
=====================================

1 Cause
=======

Interface 4.2 of release 1.1 promised no dropped feedback word to a sender that kept
two word bounds, 16 words after the release of a block whose last result beat has not
left and 16 beyond the last release whose header has not arrived. The bounds count
words, but the write engine takes one cycle for each partly covered tile of a CU, so an
epoch of sixteen ternary CUs (16 x 64, 32 x 64, 16 x 64) kept the bounds and still
dropped five words (design review DR-32). The queue and the bypass hold 24 words, and
the time they take to empty depends on the CUs, not on their number.

Release 1.2 closes DR-32 with rules for the sender, which the delivered block keeps as
built. The RTL, the layouts, the constraints and the locked limits are those of release
1.1.

2 The rules
===========

Interface 4.3 states three rules, and specification 4.4 derives them.

1. Word bounds: at most 16 words before the first header, and at most 16 after the
   release of a block that has not finished (its last result beat has not left).
2. Release spacing: the release of block k only after block k - 8 has finished.
3. Write cycles: a count P of cost units, where a word costs its partly covered
   tiles (at least one). A word adds its cost when sent, or, if the block before its
   epoch has not finished, in the cycle after that block finishes. P falls by one a
   cycle, and a word may go only while P, with the held costs due in that cycle, is at
   most 4.

Rule 2 is new because the search below found a second fault on both releases. With one
costly word for each block of four candidates, released up to sixteen blocks ahead as
the word bounds allowed, the write engine fell eight epochs behind the map reads. The
engine writes an entry of epoch e only while the last block to finish its map reads is
at most e + 6, and block e + 8 issues only once no entry of epoch e is left, so the two
waited on each other for good (DR-33). In the run that showed it (pace search seed 159
without rule 2, release 1.1 RTL), the entry of epoch 17 was unwritten when block 24
made its last map read, block 25 never issued, and the queue filled and dropped the
next word.

3 Search on the RTL
===================

``tests/pace_search_tb.sv`` drives the RTL of either release with random streams whose
feedback keeps the rules: headers held back for up to 200 cycles, output stalls of up
to 300 cycles, blocks of 4 to 256 candidates (in two of the modes, long blocks ahead of
short ones), epochs of 1 to 24 words, and CUs of cost 1 to 8 in random mixes and orders.
It reports dropped words, runs with no transfer for 20,000 cycles (stalls) and the
deepest queue, read from the queue count register. The following table gives the runs
of ``make pace-search`` and ``make pace-search-fault`` on commit 678797f.

================================  ========  =======  =======  ==============  ============
Run                               Streams   Dropped  Stalled  Deepest queue   Cycles
================================  ========  =======  =======  ==============  ============
release 1.0 RTL, rules kept       2,000     0        0        16 (1,447)      25,918,482
release 1.1 RTL, rules kept       2,000     0        0        16 (1,439)      26,094,408
release 1.1, pattern, rules kept  20        0        0        14              97,548
release 1.1, without rule 2       500       1        1        16              6,511,215
release 1.1, pattern, P early     20        16       17       16              393,187
================================  ========  =======  =======  ==============  ============

The pattern stream repeats an epoch of eight words of cost 8 followed by seven epochs of
one small word, with blocks of four candidates and every word sent as early as the rules
allow. "P early" reads P before the held costs of the cycle are added, as the first text
of rule 3 did (DR-34). Both fault runs stall, so each rule is seen to be needed.

The limit of P was also raised on the release 1.1 RTL (``+pace_limit``, 2,000 streams
each): 8, 12, 14 and 15 gave no drop and no stall, 16 gave eight streams with drops and
three stalls, and 20 gave 202 and 58. The rule's limit of 4 is the largest that the
argument of specification 4.4 covers.

4 Review of the rules
=====================

An independent review, with no part in the rules and given only the requirements, the
specification and the interface, tried for about ten minutes to build a stream that
keeps them and still loses a word. The review found two faults and two wording
errors, all fixed in the documents before the testbench work was finished (design
review DR-34 to DR-36).

* Rule 3 read P at the start of the cycle. A release sent in the cycle after its block
  finished could then go before the costs of that block's held words were counted: eight
  cost-8 words and six one-word epochs held behind a block, then the release of the block
  eight ahead, stalled the block as in DR-33. The rule now adds the held costs due in the
  cycle first. The pattern stream above is that case.
* With ``first`` = 1 block 1 has no release, so the word bound after a release did not
  apply to the words sent while block 1 was in flight: 17 words behind a first block of
  256 candidates dropped one. Block 1 now counts as released before the first word. The
  testbench already counted it so.
* The third word bound (16 after the last release whose header has not arrived) needs
  the headers, which mode decision does not see, and is implied by the second. It was
  removed.
* Specification section 2 named a free bypass entry as a condition of issue. The
  condition is that no entry is eight or more epochs older than the block.

5 Row-start rule, the hand-made mutants again
=============================================

Seven of the 21 mutants made by hand in the row-start rule of release 1.1 survived,
since they only hold a row-start word longer and change no result. The wrap probe
(``tests/wrap_probe.sv``) now also checks in every cycle that a row-start word at the
head of the queue leaves exactly when the queue's other conditions let it (queue not
empty, first header known, a bypass entry free, its epoch open) and the rule does not
hold it. The probe keeps its own copy of the generation of the entry that the write
engine started last, loaded at every tile start and reset with the generation counter,
so that the check does not read the logic under test. ``make wrap-probe`` requires zero
violations and at least one cycle with a row-start word at the head in both of its runs.

The mutant with bit 0 of the current generation held at 1 in the compare, a survivor of
release 1.1, makes the check fail: the bench still passes, but the probe reports
``row-start word waited with the queue open, G 2, last start g2, an entry left to
start`` and 561 violations in 1,480 cycles.

The 21 mutants were run again with the probe compiled in, on ``narrow``,
``narrow_first`` and the rest of the testbench list (Verilator, 5 min 54 s). 20 were
caught, all seven former survivors among them, each first in ``narrow``. One survives:
the ``pick_valid`` term of the rule held at 1. Every word that leaves the queue enters
the bypass with the generation that becomes the current one, so when no entry is left
to start the entry started last holds the current generation, and both are 0 after
reset. The term is therefore redundant since the register got its reset (DR-29), and
the mutant is equivalent. This was seen in simulation (183 cycles with a row-start word
at the head and no entry left to start, none with the generations different) and by
the argument above, not by a formal proof.

6 Testbench and cases
=====================

The testbench's sender keeps the three rules in every run and every feedback policy. A
separate monitor recomputes them from the ports (its own cycle count, reset, costs and
finished blocks) and fails a run on any word that breaks one, except the words that a
case marks, which it must flag. With ``+feedback_pace=off`` the sender skips rule 3, and
``+test=directed`` then fails on both releases' RTL with 616 words reported, the first
``pace monitor: word 20 in cycle 43 breaks rule 3: P is 8 with the held costs due in the
cycle``. No word is dropped in that run, so the monitor alone fails it. Copies of the
sender with each rule loosened by one, and with the end of a hold moved by one cycle,
were each flagged, so the sender sends at the limit of every rule.

The stress stream ends the ``directed`` case: DR-32's 1920 x 128 picture of ternary CUs
at CTU 64 with a block of 256 candidates ahead of blocks of four, and a CTU 128 picture
with CUs of 128 x 32 at y = 16, 32 x 128 at x = 16 and 32 x 32 at (16, 16). Every word
goes as early as the rules allow. No word is dropped and every beat matches the model.
With the ingress always valid the long blocks are held by the lanes, not by their
candidates, and the queue reaches 15 words. With random ingress
(``+test=directed +valid=random +ready=random +seed=11``, the third run of
``make wrap-probe``) a long block waits for its candidates while the words after its
release arrive, and the probe reads a largest queue depth of 16 words with no drop.

The stream beyond the rules is in the ``overflow`` case, whose run already expected a
drop. A per-case code file gives its words their timing. After the 17 words before any
header (the last dropped, as before), a block of 256 candidates finishes and 45 words of
ternary CUs of one epoch go out one a cycle, 42 of them against rule 3. The queue model
(``model/feedback_queue.py``) predicts drops of burst words 35, 37, 38, 39, 41 and 43
(words 53 to 61 of the case). After a pause of 300 cycles the epoch's release follows.
Then a 17th word after the release of block 4, whose header the testbench holds back
until that word has gone, is dropped (word 83). Reads of ``STATUS`` and ``FB_DROPS`` after
blocks 3 and 5 expect 6 and 1 drops with ``fb_overflow`` set, and blocks 3 and 5 each
read a dropped CU (uncoded, rejected) and a kept neighbour (accepted), so the results
show which words were lost. On both releases' RTL the drop pulse marked exactly words
16, 53, 55, 56, 57, 59, 61 and 83, and the monitor flagged exactly the 44 marked words.
The generator's second computation of the expected beats counts drops without their
timing, so in this case it leaves the data of the ``STATUS`` and ``FB_DROPS`` responses
out of its comparison. Their values come from the generator's register model.

The streams joined into ``directed`` and ``overflow`` give the same results on both
releases, so both benches keep twelve runs. Rules 2 and 3 changed the timing of every
run, as given in the following table (the testbench's cycle figure of each run, the
same on both releases).

=====================================  ========  =======  ==================================
Run                                    Before    After    Note
=====================================  ========  =======  ==================================
directed                               1,164     4,012    stress pictures added (the old
                                                          part alone: 1,261)
directed, random timing, seed 11       2,827     6,553    stress pictures added
config                                 4,645     5,079
config, random and late, seed 12       10,685    11,116
overflow                               132       1,320    case extended
random1                                7,784     8,106
random2, late (release 1.0)            9,382     9,551
random2, random and late, seed 2       10,006    10,209
narrow (release 1.1)                   5,628     5,830
reset, seed 3                          5,666     5,726
reset, late, seed 4                    8,068     8,465
workload                               8,529     8,630
mixed_feedback                         7,856     7,881
=====================================  ========  =======  ==================================

The first word of a picture now waits only for the writes of ``CTU``, ``PIC_W`` and
``PIC_H`` ahead of its block, not for every packet, since the overflow case holds its
ingress from the start.

The workload's ``throughput_pct`` fell from 106.68 to 105.42 (106.50 with rule 2 alone),
and its latency margin stayed at 9 cycles. ``throughput_mixed_pct`` fell from 107.04 to
106.70 (107.07 with rule 2 alone). Both stay above the target of 100%. The signoff
record was renewed with ``signoff run --record --only bench`` on all three
configurations at ddfe8ef (commit 7f09c20).

7 Sign-off
==========

Release 1.2 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` from an empty
build folder on commit e1c01c6: SIGNOFF PASS on all three configurations, with the
bench figures above (``bench`` 15 of 15 items and ``record`` 21 of 21 on each), and the
pace search of section 3 passed again inside it. Its layouts are byte for byte those of
release 1.1 (``signoff_release.rst``, release 1.2).
