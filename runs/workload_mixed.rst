.. ----------------------------------------------------------------------------
.. workload_mixed.rst : throughput with a feedback word for every CU
.. ----------------------------------------------------------------------------

======================================================
Run record: workload with a feedback word for every CU
======================================================

The ``workload`` run sends about one feedback word a block, because almost every CU in
it carries a header. Design review DR-19 leaves open the stream in which many CUs have
no header. Words leave the feedback queue one a cycle from the issue of the previous
block, so an epoch of more than n + 1 words after a block of n groups holds the next
block back (specification 4.4). The ``mixed_feedback`` run of the testbench measures
such a stream. Its figure is ``throughput_mixed_pct``, which is not a goal of the
specification, and ``throughput_pct`` still comes from the ``workload`` run alone.

The figure is measured from port events exactly as the workload's (interface 9)::

    throughput_mixed_pct = 100 x sum(occ_k) / (o_last - h_first + 1)

Here ``occ_k = ceil(N_k / 4) + 2``, ``h_first`` is the cycle in which the first header
is accepted and ``o_last`` the cycle in which the last result beat of the last block is
taken. As in the workload, ``out_ready`` is held high, a beat is offered on the ingress
in every cycle, and every feedback word is sent as early as the queue rule of interface
4.2 allows. Every output beat is compared with the model's, and the latency bound is
checked as in the workload.

Feedback shaping
================

The case (``tests/cases/mixed_feedback.*.hex``, seed 808) cuts a 1920 x 1080 picture
with CTUs of 128 into CUs by the generator's VVC splits, with no side below 8 samples,
and stops at the first CTU boundary after 1,500 blocks. Every CU sends one feedback word
in coding order. A CU of 8 to 64 samples on each side gets a header with a chance of one
half, with the workload's candidate counts (1 to 8 in 60% of blocks, else 9 to 40). The
words of the CUs without a header between two blocks therefore arrive as one burst in
the epoch of the later block. The two cases compare as given in the following table,
where m is the number of words in an epoch and n(k-1) the groups of the block before
it.

=========================================  ====================  ====================
Figure                                     ``workload``          ``mixed_feedback``
=========================================  ====================  ====================
CUs (feedback words)                       1,607                 2,961
Blocks (headers)                           1,575                 1,506
CUs with a header                          98.0%                 50.9%
Blocks of 1, 2, 3 to 10, over 10 groups    548, 420, 599, 8      446, 433, 627, 0
Candidates                                 21,160                19,005
Ingress beats                              7,448                 6,827
Result beats                               3,412                 3,362
Epochs of 1, 2, 3, 4, 5 or more words      1,547, 22, 5, 0, 0    783, 370, 171, 90, 91
Words per epoch, mean and largest          1.02, 3               1.96, 13
Epochs with m > n(k-1) + 1                 5                     154
Of these after 1, 2, 3 or more groups      5, 0, 0               86, 57, 11
Words beyond n(k-1) + 1, summed            5                     309
Occupancy, sum of occ_k                    9,023                 8,333
=========================================  ====================  ====================

Result
======

The run passed in the bench check of ``signoff run signoff/ibc_rate.toml --only bench
-j 4``, which gave ``bench_throughput_mixed_pct`` 107.04 beside an unchanged
``bench_throughput_pct`` of 106.68. The simulator, run directly on the same sources,
printed the same lines::

    workload: 1506 blocks, 8333 occupancy cycles in 7785 cycles
    workload: 2961 feedback words, ingress held for 937 cycles after the first header
    workload: least latency margin 6 cycles
    FIGURE throughput_mixed_pct 107.04
    mixed_feedback: 6827 ingress beats, 2961 feedback words, 3362 result beats in 7848 cycles
    BENCH PASS

The figure is above 100 because the ingress sets the pace, as it does in the workload.
A block needs ``ceil(N / 4) + 1`` ingress beats, one cycle less than its occupancy. The
6,827 beats and 937 held cycles make up 7,764 of the 7,785 measured cycles, and the last
block's results take the other 21. Every ingress stall lasted one or two cycles (845
single and 46 double stalls), which is the wait of a ring write that meets a read of the
same bank (specification 4.2). No longer stall occurred, so the 128-word ring never
filled.

The bursts still hold blocks back. To separate their cost, a variant of the case was
run with the same ingress beats and only the blocks' own words and the row starts
(1,507 words). It was generated for this record and is not kept. Its expected beats
come from the model, but there are fewer of them (2,445), because the map then lacks
the CUs without a header and fewer candidates are valid. The runs compare as given in
the following table. The held cycles of the workload and of the variant were counted by
the same rule in a copy of the testbench.

====================================  ========  ========  ==========  ==============
Run                                   Cycles    Held      Throughput  Least latency
                                      measured  cycles    (%)         margin
====================================  ========  ========  ==========  ==============
``workload``                          8,458     983       106.68      9
``mixed_feedback``, one word a block  7,742     895       107.63      6
``mixed_feedback``                    7,785     937       107.04      6
====================================  ========  ========  ==========  ==============

Against the variant, blocks of ``mixed_feedback`` finish 19 cycles later on average and
51 cycles later at most, and the run ends 43 cycles later. The 42 more ingress stalls
account for this. They are again single cycles, which fits the reads of a held block
meeting the writes of the blocks behind it in the same bank. The testbench sees only
the ports, so that cause is inferred and not observed. The 309 words beyond the rate of
DR-19 thus cost 43 cycles, 0.6% of the run, and the ring absorbs the rest.

Not checked
===========

The least latency margin is set by the first block in both runs of the case. The
eligibility of interface 9 advances by the occupancy, which the design outruns, so
later blocks show margins of hundreds of cycles, and the delays that the bursts cause
are not seen by the latency bound. The case runs only with full ingress and
``out_ready`` high in the bench list, which now holds the twelve runs allowed. Runs with
random valid, ready and feedback timing (seeds 5 to 8) and with late feedback passed
by hand and are not repeated by the sign-off command.

With the run added, the coverage and mutant checks of ``signoff run
signoff/ibc_rate.toml --only coverage,mutants -j 4`` gave the results of the following
table.

=========  ======  ============================================================
Check      Result  Figures
=========  ======  ============================================================
coverage   pass    lines 100% (871 of 871), branches 100% (329 of 329)
mutants    pass    28 of 30 caught (2 proved equivalent), control 19 of 20
=========  ======  ============================================================

The survivors are the three that the specification lists (section 9). No mutant was
first caught by the new run.
