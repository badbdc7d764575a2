.. ----------------------------------------------------------------------------
.. repair_first.rst : trials and first layouts of the repaired RTL
.. ----------------------------------------------------------------------------

===========================================================
Run record: trials and first layouts of the repaired RTL
===========================================================

1 Faults and their cases
========================

Seven faults of release 1.3's RTL, shared by every build, were repaired (design review
DR-59 to DR-65). Four are functional (the rounding of 4-pel ties, the pruning of the
second-newest history entry, the reach to the left with CTU 64 and 32, and 4 x 4 CUs
in the history table) and one is an ordering fault (words of a picture written with
the CTU size of the next). Each has a directed check in the ``directed`` or ``config``
case, which the model generates. On the RTL of commit 53bc510, before the repair, each
check failed with the values that the faults predict, for example block 289 of
``directed``, which sent (-56, 0) at cost 9 with option 10 where 13 with option 8 is
right, and block 376 of ``config``, which accepted (0, 0) at cost 2 where every
candidate is invalid. With the old model's expected beats the same stimuli passed,
apart from the defect checks, so nothing else moved.

The two pace faults have cases of their own (``make perf-cases``, written by
``model/gen_pace_cases.py``). Their figures on the RTL before the repair and after it
(commit e371be0) are given in the following table.

=======================  ====================  ====================
Case                     Before (53bc510)      After (e371be0)
=======================  ====================  ====================
``alternate_64_1_1_1``   91.73%, 6 cycles      114.73%, 9 cycles
``alternate_256_1x6``    92.13%, 6 cycles      105.71%, 9 cycles
``alternate_32_4_4``     92.75%, 6 cycles      120.30%, 9 cycles
``alternate_64_1_1``     94.63%, 6 cycles      112.08%, 9 cycles
``alternate_mixed``      95.61%, 6 cycles      100.78%, 6 cycles
``long_epoch``           margin -2 cycles      margin 9 cycles
``costly_epoch``         margin -8 cycles      margin 6 cycles
``workload``             105.85%, 9 cycles     116.31%, 9 cycles
=======================  ====================  ====================

Throughput is ``throughput_pct`` and the margin ``latency_margin_cycles`` of the locked
testbench, run with ``+measure +release_spacing=off``.

2 Trials of the pace repair
===========================

The first form of the repair kept the bypass compare of release 1.3 for 16 entries in
every lane and marked holes with a bit for each of the 128 ring words. Synthesis gave
52,791 cells and 12,356 um2, and the floorplan stopped: the netlist filled 55.7% of the
fixed core, outside 54% plus or minus one point. Three changes brought it back, each
synthesized and floorplanned in turn (cells, area of synthesis, fill of the core):

===============================================================  ======  =========  =====
Form                                                             Cells   um2        Fill
===============================================================  ======  =========  =====
Release 1.3 (commit 53bc510)                                     49,482  11,945     54.0%
16 entries, full compare in each lane, hole bit a word           52,791  12,356     55.7%
Generation and epoch checked once for all lanes (marks)          52,012  12,259     55.3%
y compared in its five low bits, hole positions in a queue of 8  50,692  12,126     54.7%
Queue of 16 holes, 5-bit epochs (commit e371be0)                 51,056  12,161     54.9%
===============================================================  ======  =========  =====

With 16 entries and the age check of seven epochs (4-bit epochs), ``long_epoch`` passed
but ``costly_epoch`` still missed by 8 cycles: the age check held issue from the eighth
small block on, because the 33 write cycles of the epoch ahead of them left an entry
seven epochs behind. With 5-bit epochs and the check at fifteen the case passed with a
margin of 6 cycles.

The hole queue was sized by the ``alternate_mixed`` case, whose blocks of 129 to 256
candidates among blocks of 1 to 4 keep the ring's read and write streams running
together for long stretches. A hole, once made, is made again each time the read passes
it while both streams run, so holes pile up with every header and every gap between
blocks. With a queue of 8 holes a write waited 81 times and the case measured 99.77%;
with 16 it waited once and measured 100.78%, and with a hole bit for every word
100.81%. The workload kept at most 8 holes and never waited.

3 Layouts
=========

Every build was laid out anew from the repaired RTL (commit e371be0, flow of commit
9163385) with ``make gds eco-leak-gds`` and the grades' targets, at the default eight
threads. The flow's figures at the final database (setup at SS, hold at FF, in the
functional mode) are given in the following table.

=================================  =====  =====  ============  ===========  ==========
Build                              Setup  Hold   Router viol.  Fill of the  Die
                                   (ps)   (ps)                 core
=================================  =====  =====  ============  ===========  ==========
1.06 GHz block (``ibc_rate``)      +20.6  +7.0   0             54.9%        25,163 um2
Speed grade (``ibc_rate_fast``)    +23.6  +6.0   0             55.0%        25,163 um2
Compact derivative                 +9.8   +5.8   0             66.3%        20,850 um2
Low-power build                    +35.0  +6.2   0             55.0%        25,163 um2
Register-file derivative           +23.0  +6.6   0             54.7%        23,004 um2
=================================  =====  =====  ============  ===========  ==========

The register-file derivative's netlist filled 55.1% of its 450-row core, outside its
54% plus or minus one point, so its core grew to 452 rows of 3,390 sites (54.65% by the
floorplan's count, 54.5% by the slot check's). The 454 rows nearer 54% would have made
a die of 23,206 um2, over the slot's 23,200. The compact derivative keeps its outline,
and its slot file was written again from the repaired derivative's first floorplan:
66.2% by the slot check's count against 65.1%, with the pins on release 1.0's edges in
release 1.0's order, placed anew by the pin step for the new netlist.

4 Unchecked
===========

The age check of fifteen epochs holds issue in no run that keeps pace rules 1 and 3:
not in the locked run list, the perf cases, the ``narrow`` and ``stall`` cases or 4,000
random streams of ``make pace-search``. It is exercised by the ``stall`` case sent
without rule 3 (626 cycles held, every beat right), and that it cannot be reached under
the rules rests on an argument, not a proof.
