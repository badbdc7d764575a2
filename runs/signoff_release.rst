.. ----------------------------------------------------------------------------
.. signoff_release.rst : release build and sign-off runs
.. ----------------------------------------------------------------------------

==============================
Run record: release builds
==============================

Release 1.7
===========

Release 1.7 adds the derivative with register-file banks (``rf_first.rst``,
``signoff_rf.rst``) and its two configurations, ``signoff/ibc_rate_rf.toml`` and
``signoff/ibc_rate_rf_leak.toml``. Their figures were recorded by one ``--record`` run
each on commit 75395dd (SIGNOFF PASS on both).

Before the release run, the layouts of release 1.6 were built from an empty build
folder in a clone of its release commit eca29af, as the reference of the layout
comparison. The release run is ``make signoff SIGNOFF_FLAGS=--release`` from an empty
build folder, in a fresh clone of commit 4c2964a (documents, CI and README only after
it) that stood beside the locked limits, so the lock check ran. It ended after 151
minutes with exit status 2, because one own check failed: the derivative's timing
model check (``make rf-model-check``), the listed miss of ``signoff_rf.rst``. The
twelve sign-off runs gave::

    SIGNOFF PASS ibc_rate: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_wrap: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_stall: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_fast_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_compact_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_lp_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_rf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_rf_leak: 31 passed; not applicable: antenna, rebuilt, levels

Excerpts of the derivative's recovery run, its delivered database::

    PASS  lock         3 of 3 items passed
    PASS  frozen       24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       21 of 21 items passed
    figures: bench_throughput_pct=105.42 bench_latency_margin_cycles=9
             setup_slack_ns=0.035525 hold_slack_ns=0.00575 power_mw=66.88

The layouts of releases 1.0 to 1.6 are unchanged. ``make layout-same`` compared the
release build with the reference build of commit eca29af: the 18 files of releases 1.0
to 1.4 are the same, and so are the compact derivative's synthesized netlist,
floorplan, final and recovered DEF and GDS, netlist and abstract (8 of 8 files), the
low-power build's synthesized netlist, final and recovered DEF and GDS, netlist and
abstract (7 of 7), and the hand-off netlists and abstracts of the 1.06 GHz block and
the grade (4 of 4), compared with ``signoff/checks/layout_same.py`` on those lists.
The derivative's synthesized netlist, floorplan, final and recovered DEF and GDS,
netlist and abstract are those of its record build (8 of 8). Every configuration's
figures matched its record.

Every other own check of the run passed, those of releases 1.3 to 1.6 as before and,
on the derivative: insertion and skew (307.2 / 40.9 ps at SS on both databases), the
Vt shares (SLVT 2.80 % closed; 2.80 %, RVT 30.00 % recovered), the floorplan check and
the slot check on the placed DEF and the abstract, the equivalence of the synthesized,
placed, final and recovered netlists with the RTL, the hand-off read-back within
0.5 ps of sign-off, scan shift and four-state reset on both databases (12 macros, 152
clock gates), the port comparison with the low-power build (14 of 14 runs the same),
the wrapper's assertion on its fault (5,873 messages) and the gate-activity bench with
its slice gate held open (74,873 edges for 74,873 accesses).

The release build needed 31.1 GB of disk in its build folder at its peak, at the end of
the run, with nothing left outside it (the free space was sampled each minute; the
planted faults' copies of the project stand inside the build folder). A release run
should start with at least 40 GB free, beside the space of other build folders.

The CI command (``.ci/run``) passed its 36 steps in 15.0 minutes in a fresh clone of
commit 8d0746f with an empty home folder, while the release run went on beside it. With
the derivatives' flows in sequence it had taken 20.0 minutes on commit b93228d, and CI
now runs the base block's early sign-off and the derivatives' flows as three chains.

Release 1.6
===========

Release 1.6 adds the low-power build (``power_workload.rst``, ``lp_first.rst``,
``signoff_lp.rst``) and its two configurations, ``signoff/ibc_rate_lp.toml`` and
``signoff/ibc_rate_lp_leak.toml``. Their figures were recorded by one ``--record`` run
each on commit cab89da (SIGNOFF PASS on both).

A first release run, on commit 503d39c, stopped in the generation-wrap configuration's
planted faults, whose copies of the project found no space left on the disk, with the
three configurations before it passed. Old build folders were removed, and the release
run was started again. It is ``make signoff SIGNOFF_FLAGS=--release`` from an empty
build folder, in a fresh clone of commit 51e4110 (documents only after 503d39c) that
stood beside the locked limits, so the lock check ran. It ended with exit status 0 in
126 minutes. The ten sign-off runs gave::

    SIGNOFF PASS ibc_rate: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_wrap: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_stall: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_fast_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_compact_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_lp_leak: 31 passed; not applicable: antenna, rebuilt, levels

Excerpts of the low-power build's recovery run, its delivered database::

    PASS  lock         3 of 3 items passed
    PASS  frozen       24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       21 of 21 items passed
    figures: bench_throughput_pct=105.42 bench_latency_margin_cycles=9
             setup_slack_ns=0.038679 hold_slack_ns=0.005749 power_mw=54.46

The layouts of releases 1.0 to 1.5 are unchanged. ``make layout-same`` compared the
release build with release 1.5's (commit d763ed1): the 18 files of releases 1.0 to 1.4
are the same, and so are the compact derivative's synthesized netlist, floorplan,
final and recovered DEF and GDS, netlist and abstract (8 of 8 files). The low-power
build's synthesized netlist, final and recovered DEF and GDS, netlist and abstract are
those of its record build (7 of 7 files). Every configuration's figures matched its
record.

Every own check of the run passed, those of releases 1.3 to 1.5 as before and, on the
low-power build: insertion and skew (309.1 / 43.9 ps at SS closed, 309.1 / 44.1 ps
recovered), the Vt shares (SLVT 2.86 % closed; 2.83 %, RVT 30.00 % recovered), the
floorplan check against the slot, the abstract against the 1.06 GHz block's, the
equivalence of the synthesized, placed, final and recovered netlists with the RTL, the
hand-off read-back and model checks, scan shift and four-state reset on both databases
(138 clock gates), and the gate-activity bench with its held-open gate and its
surviving mutant.

The CI command (``.ci/run``) passed its 30 steps in 17.4 minutes in a fresh clone of
commit a06ce4a with an empty home folder, the low-power build's flow through
placement, floorplan check, equivalence, early sign-off and the gate-activity bench
among them.

Release 1.5
===========

Release 1.5 adds the compact derivative (``compact_first.rst``, ``signoff_compact.rst``)
and its two configurations, ``signoff/ibc_rate_compact.toml`` and
``signoff/ibc_rate_compact_leak.toml``. Their figures were recorded by one ``--record``
run each on the layout of commit a14dfeb (commits 45eeb67 and aab3711, SIGNOFF PASS on
both).

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder,
in a fresh clone of commit d763ed1 that stood beside the locked limits, so the lock
check ran. It ended with exit status 0 in 98 minutes. The eight sign-off runs gave::

    SIGNOFF PASS ibc_rate: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_wrap: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_stall: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_fast_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_compact_leak: 31 passed; not applicable: antenna, rebuilt, levels

Excerpts of the derivative's recovery run, the derivative's delivered database::

    PASS  lock         3 of 3 items passed
    PASS  frozen       24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       21 of 21 items passed
    figures: bench_throughput_pct=105.42 bench_latency_margin_cycles=9
             setup_slack_ns=0.041297 hold_slack_ns=0.004862 power_mw=69.854

The layouts of releases 1.0 to 1.4 are unchanged. ``make layout-same`` compared the
release build with release 1.4's (commit 07837e5): the synthesized netlists of the
frozen, patched and twice-patched RTL and of the speed grade, the DEF and netlist of
the closed block and of the closed grade, the DEFs of the three ECOs and of the grade's
recovery are byte for byte the same, and their six GDS files are the same record by
record once the dates in their library and structure headers are blanked (18 of 18
files). The derivative's synthesized netlist, floorplan, final and recovered DEF, GDS,
netlist and abstract are those of the record build (8 of 8 files). Every
configuration's figures matched its record.

Every own check of the run passed, those of releases 1.3 and 1.4 as before and, on the
derivative: insertion and skew (295.4 / 26.3 ps at SS on both databases), the Vt shares
(SLVT 3.63 % closed; 3.62 %, RVT 30.00 % recovered), the floorplan check, the slot check
of the placed DEF and of the abstract, the equivalence of the synthesized, placed, final
and recovered netlists with the RTL, the hand-off read-back (within 0.6 ps) and model
checks (within 0.3 ps), and scan shift and four-state reset on both databases.

The CI command (``.ci/run``) passed its 25 steps in 15.3 minutes in a fresh clone of
commit d763ed1 with an empty home folder, the derivative's flow through placement,
floorplan and slot checks, equivalence and early sign-off among them.

Release 1.4
===========

Release 1.4 adds the 1.2 GHz speed grade (``signoff_fast.rst``) and its two
configurations, ``signoff/ibc_rate_fast.toml`` and ``signoff/ibc_rate_fast_leak.toml``.
Their figures were recorded by one ``--record`` run each on the layout of commit 7d24b62
(commit 229c5af, SIGNOFF PASS on both).

The first release run, in a fresh clone of commit f41c680, passed every sign-off and own
check but one: the planted fault of the grade's abstract, whose clean run found no
abstracts, because ``make signoff`` wrote the hand-off views after the sign-off runs::

    error moved_pin_abstract: the command fails without the fault: make[3]: ***
        [Makefile:678: lef-check] Error 1
    SIGNOFF FAIL ibc_rate_fast_leak (not signed off): 30 passed; failed: faults

``make signoff`` now writes the views first (commit 07837e5). The release run is ``make
signoff SIGNOFF_FLAGS=--release`` from an empty build folder, in a fresh clone of commit
07837e5 that stood beside the locked limits, so the lock check ran. It ended with exit
status 0 in 71 minutes. The six sign-off runs gave::

    SIGNOFF PASS ibc_rate: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_wrap: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_stall: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_fast_leak: 31 passed; not applicable: antenna, rebuilt, levels

Excerpts of the grade's recovery run, the grade's delivered database::

    PASS  lock         3 of 3 items passed
    PASS  frozen       24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       21 of 21 items passed
    figures: bench_throughput_pct=105.42 bench_latency_margin_cycles=9
             setup_slack_ns=0.016067 hold_slack_ns=0.006401 power_mw=79.077

The layouts of releases 1.0 to 1.3 are unchanged. ``make layout-same`` compared the
release build with release 1.3's (commit b90a4d1): the synthesized netlists of the
frozen, patched and twice-patched RTL, the DEF and netlist of the closed block and the
DEFs of the three ECOs are byte for byte the same, and their four GDS files are the same
record by record once the dates in their library and structure headers are blanked. The
grade's synthesized netlist, final and recovered DEF and GDS and abstract are those of
the record build. Every configuration's figures matched its record.

Every own check of the run passed, those of release 1.3 as before and, on the grade:
insertion and skew (308.7 / 34.6 ps at SS on both databases), the Vt shares (SLVT
8.50 % closed; 8.29 %, RVT 30.00 % recovered), the floorplan check against the slot,
the abstract against release 1.3's, the equivalence of the synthesized, placed, final
and recovered netlists with the RTL, the hand-off read-back (within 0.9 ps) and model
checks (within 0.3 ps), and scan shift and four-state reset on both databases.

The CI command (``.ci/run``) passed its 20 steps in 12.6 minutes in a fresh clone of
commit a9c9f61 with an empty home folder, the grade's function sign-off and its flow
through placement, floorplan check, equivalence and early sign-off among them.

Release 1.3
===========

Release 1.3 adds the stall ECO (``eco_stall.rst``) on the delivered database of release
1.1, its configuration ``signoff/ibc_rate_stall.toml``, the stall case, the write-window
probe and the tightened pace rules in the testbench and the pace search
(``stall_case.rst``, ``pace_review.rst``). The ECO's figures were recorded by ``make
signoff-stall SIGNOFF_FLAGS=--record`` on the layout of commit 539c69e (commit 34a1dbf,
SIGNOFF PASS with 30 checks passed). The rule changes after the record moved no bench
figure.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder,
in a fresh clone of commit b90a4d1 that stood beside the locked limits, so the lock check
ran. It ended with exit status 0 in 67 minutes. The four sign-off runs gave::

    SIGNOFF PASS ibc_rate: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_wrap: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_stall: 31 passed; not applicable: antenna, rebuilt, levels

Excerpts of the stall ECO's run::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       21 of 21 items passed
    figures: bench_cycles=8630 bench_throughput_pct=105.42 bench_latency_margin_cycles=9
             bench_throughput_mixed_pct=106.7 setup_slack_ns=0.012152
             hold_slack_ns=0.005854 power_mw=69.462 nets_rerouted=18

The layouts of releases 1.0 and 1.1 are unchanged. The DEFs of the closed block, the
leakage-recovery ECO and the generation-wrap ECO, the netlists written with them and the
synthesized netlists of the frozen and the patched RTL are byte for byte those of the
release 1.2 build (commit e1c01c6), compared with ``cmp``. The stall ECO's DEF and the
twice-patched synthesis are byte for byte those of the record build. The other three
configurations' figures are those of release 1.2.

Every own check of the run passed: insertion and skew of the four databases (308.0 /
233.1 / 193.7 ps, skew 44.2 / 33.2 / 28.0 ps for the delivered one), the Vt shares
(SLVT 2.90 %, RVT 30.00 % delivered), the floorplan and chains, the equivalence of each
functional ECO with its patched RTL, the narrow-picture fault and probe runs as in
release 1.2 (the probe now gives 5,856 cycles for ``narrow``), the stall case's stop on
release 1.2's RTL and the twelve probe runs of release 1.3 (no window, epoch or age
check error; the age check held issue in 683 cycles of the stall case), the pace search
(2,000 streams on each of releases 1.0, 1.2 and 1.3, no drop, no stall, queue at 16 in
1,441, 1,424 and 1,537 streams; the 1.3 search with rules 1 and 3 alone) and its six
runs beyond the rules, which dropped or stalled as expected, the hand-off views of
the stall ECO and their read-back (within 0.6 ps) and model checks (within 0.3 ps), and
scan shift and four-state reset on the final and both functional ECOs' netlists.

Release 1.2
===========

Release 1.2 changes no hardware, constraint or layout script: it changes the
testbench's stimulus, the cases, the documents and the bench figures of
``runs/signoff.csv``, which ``signoff run --record --only bench`` renewed on all three
configurations (commit 7f09c20, ``feedback_pace.rst``).

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder,
in a fresh clone of commit e1c01c6 that stood beside the locked limits, so the lock
check ran. It ended with exit status 0 in 49 minutes. The three sign-off runs gave::

    SIGNOFF PASS ibc_rate: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_leak: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_wrap: 31 passed; not applicable: antenna, rebuilt, levels

Excerpts of the generation-wrap ECO's run::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       21 of 21 items passed
    figures: bench_cycles=8630 bench_throughput_pct=105.42 bench_latency_margin_cycles=9
             bench_throughput_mixed_pct=106.7 setup_slack_ns=0.012401
             hold_slack_ns=0.005854 power_mw=69.459

The layouts are those of release 1.1. The layout stages of commit b994475 (release
1.1's record) were run again from another empty build folder on the same machine, and
the DEFs of the closed block, the leakage-recovery ECO and the generation-wrap ECO, the
synthesized netlist and the netlists written with each DEF are byte for byte those of
the release run. Slack, area, cell counts and wire length are those of release 1.1.
The power at the workload moved from 69.68 to 69.46 mW, since the traffic window of
the paced workload is longer (bench_traffic_end_ns 8,077.7).

Every own check of the run passed: insertion and skew of the three databases (308.0 /
233.1 / 193.6 ps, skew 44.2 / 33.2 / 28.0 ps for the delivered one), the Vt shares
(SLVT 2.90 %, RVT 30.00 % delivered), the floorplan and chains, the equivalence of the
ECO with the patched RTL, the narrow-picture fault of the frozen RTL (wrong beat 5 of
block 3, as expected) and the probe runs of the patched RTL (no bound broken in 5,822
and 240 cycles; the stress run reached a queue of 16 words with no word beyond the
rules), the pace search (2,000 streams on each release's RTL, no drop, no stall, queue
at 16 in 1,447 and 1,439 streams) and its two streams beyond rules 2 and 3, which
stalled as expected, the hand-off views and their read-back (within 0.4 ps) and model
checks (within 0.3 ps), and scan shift and four-state reset on the final and the
delivered netlists.

Release 1.1
===========

The sign-off figures of the generation-wrap ECO (``ibc_rate_wrap``) were recorded by
``signoff run signoff/ibc_rate_wrap.toml --record`` on the layout of commit cdf4f87,
whose flow and layout are those of the release: SIGNOFF PASS, 30 passed, faults 5 of 5.
``runs/signoff.csv`` holds its rows beside those of release 1.0.

A first ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder, in a fresh
clone of commit ce4822b, built the layout, passed all three sign-off runs with
``--release`` and every own check but the last. Its reset check of the delivered
netlist was given the patched design's description, which also changed the RTL that
release 1.0's layout is synthesized from, so make rebuilt that layout from the patched
RTL, and the ECO stage stopped on a tap whose driver had changed, as its guard is meant
to. The reset check now selects the patched RTL on its own (commit af70277).

The release run is the second ``make signoff SIGNOFF_FLAGS=--release``, from another
empty build folder in a fresh clone of commit af70277. It ended with exit status 0 in
74 minutes. Its ECO DEF is byte for byte that of the record run. The three
sign-off runs gave::

    SIGNOFF PASS ibc_rate: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_leak: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_wrap: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in a clone that has no lock folder beside it. It
passed in the record run and in every run in the checkout. Excerpts of the ECO's run::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       21 of 21 items passed
    figures: setup_slack_ns=0.0124 hold_slack_ns=0.005854 power_mw=69.678 ir_drop_pct=1.46
             cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=29

The own checks of the delivered database gave the results of the following table.

==============================  ===================================================
Check                           Result
==============================  ===================================================
Clock tree, generation-wrap     insertion 308.0 / 233.1 / 193.6 ps, skew 44.2 /
ECO                             33.2 / 28.0 ps at SS / TT / FF
Vt shares, generation-wrap ECO  SLVT 2.90 %, LVT 67.10 %, RVT 30.00 %
Equivalence with the patched    pass (the own equivalence check)
RTL
Narrow-picture fault, frozen    wrong beat 5 of block 3 and 381 cycles with the
RTL                             generation bound broken
Narrow-picture probe, patched   pass, no bound broken in 5,620 and 240 cycles, row
RTL                             starts waited 928 and 74 cycles
Scan shift, delivered netlist   PASS, 16 chains, 13,861 flip-flops
Four-state reset, patched RTL   PASS, 40 cycles, 6 macros, 128 clock gates
and delivered netlist
Hand-off read-back              within 0.4 ps of sign-off (``handoff_views.rst``)
Timing models against flat      within 0.3 ps (``handoff_views.rst``)
==============================  ===================================================

The own checks of release 1.0's databases gave the figures of the table in the release
1.0 section below, except the FF skew of the closed block, 27.9 ps.

Release 1.0
===========

The layout of release 1.0 was built by ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder on commit 83dd972 (RTL of 7cdcb90). Its final DEF was byte for byte
that of an earlier build of the same flow in another folder. The target took 46
minutes: synthesis to GDS and the leakage recovery in 6 minutes, the two sign-off runs
side by side at 7 jobs each, then the own checks and the hand-off views.

Both sign-off runs of that target wrote their figures to ``runs/signoff.csv`` and
failed one item, the Vt-share fault, whose planting script stopped on a held spare
gate instead of planting (``ODB-0368``, a crash and no catch). Every other check
passed. The script now skips held cells (commit 6475724). Then ``signoff run
--release`` was run on both configurations at commit bf05d18, side by side at 7 jobs,
in 44 minutes::

    SIGNOFF PASS ibc_rate: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ibc_rate_leak: 31 passed; not applicable: antenna, rebuilt, levels

Last, ``make signoff`` was run once more from another empty build folder, on commit
71961a0 (documents only after bf05d18). It rebuilt the same recovered DEF, byte for
byte, compared its figures with the record, and ended with exit status 0 in 53 minutes:
both configurations gave SIGNOFF PASS (30 and 31 passed, faults 5 of 5, record 21 of
21), and every own check, the hand-off read-back and the model check passed.

Sign-off
--------

Excerpts of the release run of the recovered block (``ibc_rate_leak``), whose layout is
the one delivered::

    slack setup/func/SS      0.037062 ns, u_lane_0.u_cost.least_bins[2] to u_lane_0.u_cost.result_cost[10]
    slack hold/func/FF       0.005854 ns, u_egress...fifo_entry[0].value[69]/QN to ...fifo_entry[2].value[76]/SI
    slack setup/shift/SS     0.37761 ns, rst_n to u_reset_sync.sync_first
    clocks port_skew/func/SS 0.023444 ns (at most 0.04715), 0 of 706 port registers over
    clocks slew/func/TT      28.543 ps (at most 60)
    ir drop/VDD              1.1676 % (at most 2), 8.17 mV at u_lane_1.u_map.u_mem
    ir drop/VSS              1.46 % (at most 2), 10.2 mV at u_lane_1.u_map.u_mem
    routing                  0 violations, 0 of 59556 signal nets open, 0 shorts
    lvs                      0 of 59558 nets open, 0 shorts, 0 of 490 ports unlabelled
    power total              69.68 mW on the run test=workload, mode func, corner TT
    mutants                  28 of 30 caught (2 proved equivalent); control 19 of 20
    coverage                 871 of 871 lines, 329 of 329 branches
    goals                    bench_throughput_pct 106.68, bench_latency_margin_cycles 9,
                             die_area_um2 25163 (at most 25200)
    faults                   5 of 5 caught (reset X, Vt share, scan shift, missing port, clock tree)
    frozen                   0 changes in ports, logic, clock tree, placement, pins, outline, M1 to M9
    record                   21 of 21 figures within 2% of runs/signoff.csv

The closed block's run gave the same slack within 0.02 ps, 70.01 mW and the same
figures elsewhere. The worst setup path is now inside a cost lane, where the earlier
layout's was the ``out_ready`` port path. The three surviving mutants are the ones listed in the
specification, section 9 (map read enable held on, bypass age check held true,
tile-full update that ignores a matching tag).

Own checks
----------

The own checks of ``make signoff`` passed on the release layout, as given in the
following table.

==============================  ===================================================
Check                           Result
==============================  ===================================================
Clock tree, final and ECO       insertion 308.0 / 233.1 / 193.6 ps, skew 44.4 /
                                33.3 / 28.1 ps at SS / TT / FF (13,867 sinks)
Vt shares, final                SLVT 3.61 %, LVT 96.16 %, RVT 0.22 % of 57,577
Vt shares, ECO                  SLVT 2.90 %, LVT 67.10 %, RVT 30.00 %
TT leakage of the cells         119.71 uW before, 99.80 uW after the ECO
Floorplan and chains            191.59 x 127.71 um core, 54.5 % placed, 16 chains
                                of 866 to 867 flip-flops
Scan shift, final netlist       PASS, 16 chains, 13,861 flip-flops
Four-state reset, RTL, netlist  PASS, 40 cycles, 6 macros, 128 clock gates
Hand-off read-back              within 0.4 ps of sign-off (``handoff_views.rst``)
Timing models against flat      within 0.3 ps (``handoff_views.rst``)
==============================  ===================================================

Sign-off accepts the spare cells as tied. An earlier build whose spare flip-flops had
their clock pins open (the LEF gives them the clock use, which the tie step first
skipped) failed two checks on exactly those 18 pins::

    fail undriven: 18 undriven nets and pins not listed under [[allow]] what = "undriven": spare_front0_17.CLK, ...
    fail clock/func: 18 register clock pins have no clock: spare_front0_17/CLK, ...

With the clock pins tied low like the other inputs, structure and constrained pass
with no entry for the spare cells.

The ECO swapped 17,146 cells to RVT and kept setup at 31.9 ps and hold at 5.4 ps in
the flow's own timing. It left the 153 held spare gates in LVT and moved the 18 spare
flip-flops to RVT.

Not checked
-----------

The DRC deck ran on 52 of the die's 260 windows, as every run draws them, and the kit
has no antenna rules and no LVS deck. The SRAM views are typical only, so every path,
power and drop figure that touches them is an estimate. Sign-off holds the trunk's
rule nets to the LEF's spacing, not to the rule's.
