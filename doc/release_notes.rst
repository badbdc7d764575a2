.. ----------------------------------------------------------------------------
.. release_notes.rst : releases of ibc_rate and their figures
.. ----------------------------------------------------------------------------

============================================
Ullmannite-IBC release notes (``ibc_rate``)
============================================

1 Block
=======

``ibc_rate`` is the intra block-copy candidate rate estimator of a screen-content VVC
encoder, hardened flat in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) with about 50,000 cells,
four rate lanes and six SRAM macros. An RTL change needs a reason from a report, a
review or a failing test, written in its commit message. Releases 1.1 to 1.7 changed the
function by patches in ``eco/`` that the build applied to a copy of the RTL frozen at
commit 7cdcb90, built in metal on spare cells of an earlier release's layout. Release
1.8 repairs faults of the RTL that every build shared, so ``rtl/`` holds the changes of
releases 1.1 and 1.3 with the repairs, and every build is laid out anew from it, as
it is again in release 1.9. The generation-wrap and stall ECOs and their configurations
stay in the tree and run at commit a1c74cd.

2 Releases
==========

The releases are given in the following table. The release run named for each is
``make signoff`` from an empty build folder, except where the release section says
otherwise.

=======  ============================  ===================================  ==========================  ========
Release  Change                        Build                                Sign-off                    Release
                                                                            configurations              run
=======  ============================  ===================================  ==========================  ========
1.0      closed block and its          design of commit bf05d18, leakage    ``ibc_rate``,               bf05d18
         leakage recovery              recovery on the closed routed        ``ibc_rate_leak``
                                       database (``make eco-leak``)
1.1      generation wrap of the map    ``eco/generation_wrap.patch``,       those of 1.0 and            af70277
         (DR-21) closed in the         generation-wrap ECO in metal on      ``ibc_rate_wrap``
         feedback unit                 the layout of release 1.0
                                       (``make eco-wrap``)
1.2      feedback pace rules of        no hardware change, the layouts of   those of 1.1                e1c01c6
         interface 4.3 (DR-32)         release 1.1
1.3      write engine and issue can    ``eco/write_stall.patch`` after the  those of 1.1 and            b90a4d1
         no longer stall (DR-33)       first patch, stall ECO in metal on   ``ibc_rate_stall``
                                       the layout of release 1.1
                                       (``make eco-stall``)
1.4      1.2 GHz speed grade for the   release 1.3's RTL at 0.833 ns in     those of 1.3,               07837e5
         same slot                     the 1.06 GHz floorplan, with its     ``ibc_rate_fast``,
                                       leakage recovery (``make fast-``)    ``ibc_rate_fast_leak``
1.5      compact derivative for the    release 1.3's RTL at 0.943 ns in a   those of 1.4,               d763ed1
         smaller slot of the           20,850 um2 floorplan, with its       ``ibc_rate_compact``,
         cost-down part                leakage recovery                     ``ibc_rate_compact_leak``
                                       (``make compact-``)
1.6      low-power build of the        SRAM clock gates (third patch) on    those of 1.5,               51e4110
         1.06 GHz block for the cloud  release 1.3's RTL in the 1.06 GHz    ``ibc_rate_lp``,
         part                          floorplan, with its leakage          ``ibc_rate_lp_leak``
                                       recovery (``make lp-``)
1.7      derivative with register-     register-file banks (fourth patch)   those of 1.6,               4c2964a
         file banks                    in a 22,804 um2 floorplan, with its  ``ibc_rate_rf``,
                                       leakage recovery (``make rf-``)      ``ibc_rate_rf_leak``
1.8      seven faults of function and  the repaired ``rtl/``, every build   ten: those of 1.7 but       cd1eb98
         pace repaired in every build  laid out anew, each delivered as     ``ibc_rate_wrap`` and
         (DR-59 to DR-70)              its leakage recovery                 ``ibc_rate_stall``
1.9      scheduler's queue of 16       ``rtl/`` with the queue of 16,       the ten of 1.8              none
         entries in every build        every build laid out anew, each
         (DR-71 to DR-78)              delivered as its leakage recovery
=======  ============================  ===================================  ==========================  ========

3 Release 1.0
=============

3.1 Change
----------

Release 1.0 is the design of commit bf05d18 with the documents that follow it. It
contains the closed block (``ibc_rate``) and its leakage recovery (``ibc_rate_leak``),
an ECO on the closed routed database whose layout is the one delivered. The hand-off
views (``make handoff``) are described in the integration notes, sections 7 and 8.

3.2 Build and sign-off
----------------------

``make signoff`` from an empty build folder built the layout, passed every own check and
wrote ``runs/signoff.csv`` in its ``--record`` runs. Those runs failed one item, because
the planting script of the Vt-share fault stopped on a held spare gate. The script was
fixed before the release runs, and both configurations then gave SIGNOFF PASS with
``signoff run --release``. A last ``make signoff`` from another empty build folder
rebuilt the same layout and passed as a whole, with SIGNOFF PASS on both configurations
and every own check passed (``signoff_release.rst``).

3.3 Figures
-----------

The figures of release 1.0 are given in the following table.

==============================  ======================================  ==================================
Figure                          Release 1.0                             Run, commit
==============================  ======================================  ==================================
Setup slack (func, SS)          +37.1 ps                                ``signoff_release.rst``, 83dd972
Cells (synthesis)               49,694 (57,577 placed, 171 spare)       ``signoff_release.rst``, 83dd972
Starting utilization            54.0 % (54.5 % placed)                  ``floorplan_check.rst``, 83dd972
Outline                         191.6 x 127.7 um core                   ``floorplan_check.rst``, 83dd972
TT leakage, standard cells      119.7 uW before the recovery, 99.8      ``signoff_release.rst``, 83dd972
                                after
Narrow pictures                 5,475 cycles on a copy that it passes   ``pace_review.rst``, 59a6246
Sign-off, both configurations   SIGNOFF PASS (release)                  ``signoff_release.rst``, bf05d18
==============================  ======================================  ==================================

3.4 Closed and open
-------------------

Closed in this release: the outline fixed at RTL freeze, the clock trunk's wide-wire
rule (``clock_trunk.rst``), 171 spare cells for changes in metal alone, stand-alone
hand-off constraints read back within 3 ps of sign-off, timing models within 0.3 ps of
the flat block (``handoff_views.rst``), planted faults for every own check
(``faults.rst``) and a workload with a feedback word for every CU
(``workload_mixed.rst``).

Open, and listed in the design review table and the specification, section 9:

* DR-19. An epoch with more feedback words than the previous block's groups plus one
  holds the next block back. The workload with a word for every CU still measures
  107.04 %, since the ingress sets the pace there.
* DR-21. Pictures one or two CUs wide per CTU row could wrap the generation tag. No case
  reached it then, and release 1.1 closes it.
* Three mutants survive, none of which a port can show.
* Every timing and power figure that involves the SRAMs rests on the kit's typical-only
  FakeRAM views, derated by 10 %.
* Sign-off holds nets with a non-default rule to the LEF's spacing, so the trunk's
  72 nm spacing is held by the router alone.

4 Release 1.1
=============

4.1 Change
----------

Release 1.1 closes design review DR-21 on the delivered layout. In pictures one or two
CUs wide per CTU row, several row-start feedback words could leave the queue while older
map writes waited. A block then read a tile written four row starts earlier as coded and
accepted vectors into its own uncoded area. The ``narrow`` case shows this on the RTL of
release 1.0, first at result beat 5 (``wrap_fault.rst``). A row-start word now waits
while the write engine has an entry left to start and the entry that it started last is
not of the current generation (specification 4.3).

The change is the patch ``eco/generation_wrap.patch``, built in metal on twelve spare
cells of the lane group nearest the feedback unit, on the layout of release 1.0. No cell
is added, moved, resized or removed (``eco_wrap.rst``). The first two mappings, of a rule
on the oldest entry's generation, missed setup by 68.5 and 46.0 ps across the 25 to
45 um to the spare group. The rule on a register met setup with 12.4 ps to spare. The
integration notes, section 9, give what changes for the integrator.

4.2 Build and sign-off
----------------------

``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder on commit af70277
built the layout, both ECOs and their GDS. It gave SIGNOFF PASS in the release sign-off
of ``ibc_rate``, ``ibc_rate_leak`` and ``ibc_rate_wrap``, and passed every own check of
both releases' databases and the hand-off views of the delivered block
(``signoff_release.rst``). A first such run, on ce4822b, had failed only its last step,
where the design file of the reset check made make rebuild the layout of release 1.0
from the patched RTL. ``runs/signoff.csv`` holds the record of ``ibc_rate_wrap`` from its
``--record`` run on commit cdf4f87.

4.3 Figures
-----------

The figures of release 1.1 are given in the following table.

==============================  ======================================  ==================================
Figure                          Release 1.1                             Run, commit
==============================  ======================================  ==================================
Setup slack (func, SS)          +12.4 ps                                ``signoff_release.rst``, af70277
Throughput, sustained workload  106.68 %                                ``signoff_release.rst``, af70277
Throughput, a word for each CU  107.04 %                                ``signoff_release.rst``, af70277
Narrow pictures                 5,628 cycles                            ``pace_review.rst``, 59a6246
Cells changed by the ECO        0 added, removed, moved or resized      ``eco_wrap.rst``, af70277
ECO nets rerouted               29, two of them neighbours              ``eco_wrap.rst``, af70277
Sign-off, three configurations  SIGNOFF PASS (release)                  ``signoff_release.rst``, af70277
==============================  ======================================  ==================================

4.4 Closed and open
-------------------

Closed in this release: the generation wrap (DR-21), with the narrow-picture case and a
probe in the feedback unit that checks the generation bound in every cycle, and the
four-state hang of the first version of the change (DR-29).

Open, and listed in the design review table and the specification, section 9:

* DR-32. An epoch of sixteen feedback words from CUs that each write several partly
  covered tiles fills the queue faster than the bypass empties it. Words are then
  dropped on both releases, although interface 4.2 promised none. A stress stream found
  this during the release, and it was not fixed in it.
* DR-31. The router moved two neighbouring nets by short jogs while routing the ECO's
  nets.
* DR-19. An epoch with more feedback words than the previous block's groups plus one
  holds the next block back (107.04 % with a word for every CU).
* In pictures one or two CUs wide per CTU row the row-start wait costs throughput and
  latency. The narrow-picture run takes 2.8 % more cycles, and 20 of its 294 blocks
  exceed the latency bound by up to 38 cycles (interface 9).
* Three mutants survive, none of which a port can show. The draw put none in the new
  logic. Of 21 made by hand there, seven survive that only hold a row start longer.
* Every timing and power figure that involves the SRAMs rests on the kit's typical-only
  FakeRAM views, derated by 10 %.
* Sign-off holds nets with a non-default rule to the LEF's spacing, so the trunk's
  72 nm spacing is held by the router alone.

5 Release 1.2
=============

5.1 Change
----------

Release 1.2 closes design review DR-32 without a change to the hardware. The word bounds
of release 1.1 counted words, while the write engine takes a cycle for each partly
covered tile of a CU. An epoch of sixteen ternary CUs therefore kept the bounds and still
dropped words. Interface 4.3 now gives three rules that mode decision keeps from its own
words, the cycle count, the first header and the result beats:

1. the word bounds,
2. a release only after the block eight before it has finished,
3. a pace count of the partly covered tiles of each word.

The specification, section 4.4, derives them, and the integration notes, section 10,
give the state that the sender needs in port terms (``feedback_pace.rst``). The
delivered block keeps the rules as built.

The testbench keeps the rules in every run, and a monitor checks every word against
them at the ports. The ``directed`` case ends in a stress stream (the ternary picture of
DR-32, the costliest CUs, long blocks ahead of short ones) that fills the queue to 16
words with no drop. The ``overflow`` case holds a burst beyond the rules and a word one
past them, whose drops the queue model predicts and ``FB_DROPS`` counts. Random streams
under the rules (``make pace-search``) dropped no word on either release.

5.2 Build and sign-off
----------------------

``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder on commit e1c01c6
gave SIGNOFF PASS on all three configurations with the lock check run, and every own
check passed. Its DEFs are byte for byte those that the layout stages of release 1.1
build, so the layouts and their figures are those of release 1.1
(``signoff_release.rst``). CI passed from a fresh clone of commit 1f2a329 with an empty
HOME in 14 min 50 s, beside a release build.

5.3 Figures
-----------

The figures that release 1.2 changed are given in the following table.

==============================  ======================================  ==================================
Figure                          Release 1.2                             Run, commit
==============================  ======================================  ==================================
Throughput, sustained workload  105.42 % under the pace rules           ``signoff_release.rst``, e1c01c6
Narrow pictures                 5,830 cycles                            ``pace_review.rst``, 59a6246
Sign-off, three configurations  SIGNOFF PASS (release)                  ``signoff_release.rst``, e1c01c6
==============================  ======================================  ==================================

5.4 Closed and open
-------------------

Closed in this release: DR-32, with the stress and beyond-the-rule streams and the
monitor, and DR-34 and DR-35, two faults of the first text of the rules found by their
review. Six of the seven surviving hand-made mutants of the row-start rule are now
caught by a check of the rule in every cycle in the wrap probe. The seventh is
equivalent.

Open, and listed in the design review table and the specification, section 9:

* DR-33. The write engine and the issue of blocks can wait on each other for good when
  the engine falls eight epochs behind the map reads, on both releases. Rule 2 keeps a
  sender out of it. A hardware check at seven epochs is left to a hardware release.
* The limit of 4 on the pace count is the largest that the derivation covers. Random
  streams found no drop up to 15.
* DR-31, DR-19, the narrow-picture cost, the three surviving drawn mutants, the
  typical-only SRAM views and the trunk's spacing, as in release 1.1.

6 Release 1.3
=============

6.1 Change
----------

Release 1.3 closes design review DR-33 in hardware. The write engine starts an entry of
epoch e only while the last block to make its last map read is at most e + 6. A block
issued while no entry was eight or more epochs older than it, so an entry still
unwritten when block e + 7 made its last map read stopped both for good. A block now
issues only while no entry is seven or more epochs older. The window of the engine
therefore always holds an unwritten entry, and no wait-for cycle remains (specification
4.4).

The change is a second patch, ``eco/write_stall.patch``, applied after the first. It is
built in metal on eleven spare cells of the group ``lanes0`` on the delivered database
of release 1.1, with no cell added, moved, resized or removed and 18 nets rerouted
(``eco_stall.rst``). Release 1.3 needs no release spacing, and a sender to it keeps
rules 1 and 3 of interface 4.3. The integration notes, section 11, give what changes for
the integrator and the state of the sender.

The ``stall`` case releases one costly word for each block of four candidates up to
sixteen blocks ahead. It stops release 1.2 for good (``make stall-fault``, where the
entry of epoch 4 left the window of the engine in cycle 47) and passes on release 1.3,
whose age check held issue in 683 of its 1,013 cycles. A probe checks the window, the
epochs and the age register in every cycle of every run of the release 1.3 list
(``make stall-probe``). With rules 1 and 3 alone, 2,000 random and 20 pattern streams
gave no drop and no stall (``stall_case.rst``). With rule 2 kept no figure moves.

An independent review of the rules, made from the requirements, the specification and
the interface alone, found three faults (DR-37, DR-38, DR-39). Rules 1 and 3 as written
let row-start words of a picture one CU wide per CTU row drop words from release 1.1 on.
A word sent just after the first header dropped one on every release, and a lost
release stopped the block. The testbench then found configuration packets ahead of the
first header delaying it further. The rules now charge a row-start word at least 2,
count the first header two cycles after its beat or after the last response to the
packets ahead of it, and count from the end of the core reset. The testbench and the
pace search keep and check them, and show the earlier readings failing
(``pace_review.rst``). No hardware changes for them, and they hold for every release.

6.2 Build and sign-off
----------------------

The layout of the stall ECO was first built on commit 539c69e. Its figures were recorded
by its sign-off run with ``--record`` (commit 34a1dbf). ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder on commit b90a4d1 then built every
layout, gave SIGNOFF PASS on ``ibc_rate``, ``ibc_rate_leak``, ``ibc_rate_wrap`` and
``ibc_rate_stall`` with the lock check run, and passed every own check, in 67 minutes.
Its DEFs of releases 1.0 and 1.1 are byte for byte those of the build of release 1.2, so
those layouts are unchanged since commits 83dd972 and af70277 (``signoff_release.rst``).
CI passed from a fresh clone of commit b90a4d1 with an empty HOME in 9 min, with the
three function sign-offs side by side.

6.3 Figures
-----------

The figures of release 1.3, the delivered stall ECO, are given in the following table.
Figures that involve the SRAMs rest on their typical-only views and are estimates.

==============================  ======================================  ==================================
Figure                          Release 1.3                             Run, commit
==============================  ======================================  ==================================
Setup slack (func, SS)          +12.2 ps                                ``signoff_release.rst``, b90a4d1
Hold slack (FF)                 +5.9 ps (func and shift)                ``signoff_release.rst``, b90a4d1
Throughput, sustained workload  105.42 % under the pace rules,          ``signoff_release.rst``, b90a4d1;
                                105.85 % without rule 2                 ``stall_case.rst``, 6541adc
Latency margin                  9 cycles, with and without rule 2       ``signoff_release.rst``, b90a4d1
Throughput, a word for each CU  106.70 %, 106.53 % without rule 2       ``signoff_release.rst``, b90a4d1
Narrow pictures                 5,864 cycles under the pace rules       ``pace_review.rst``, 59a6246
Feedback drops, interface 4.3   0 in the testbench list and in 6,000    ``pace_review.rst``, 1d40902
                                random streams (narrow pictures and
                                packets ahead of the first header
                                among them)
Write engine and issue stall    none with rules 1 and 3 alone (stall    ``stall_case.rst``, 6541adc
                                case, 2,000 random and 20 pattern
                                streams)
Spare cells in use              23 of 171 (12 of release 1.1, 11 of     ``eco_wrap.rst``, af70277;
                                release 1.3)                            ``eco_stall.rst``, 539c69e
Die area                        25,163 um2                              ``signoff_release.rst``, b90a4d1
Clock insertion delay           308.0 ps SS, 233.1 TT, 193.7 FF         ``signoff_release.rst``, b90a4d1
Clock skew                      44.2 ps SS, 33.2 TT, 28.0 FF            ``signoff_release.rst``, b90a4d1
Static IR drop                  1.17 % VDD, 1.46 % VSS                  ``signoff_release.rst``, b90a4d1
SLVT share                      2.9 %                                   ``signoff_release.rst``, b90a4d1
RVT share                       30.0 %                                  ``signoff_release.rst``, b90a4d1
Power at the workload, TT       69.5 mW (45.6 mW in the SRAMs)          ``signoff_release.rst``, b90a4d1
Cells changed by the ECO        0 added, removed, moved or resized      ``eco_stall.rst``, 539c69e
ECO nets rerouted               18, none of them neighbours             ``eco_stall.rst``, 539c69e
Sign-off, four configurations   SIGNOFF PASS (release)                  ``signoff_release.rst``, b90a4d1
==============================  ======================================  ==================================

6.4 Closed and open
-------------------

Closed in this release: DR-33, with the stall case, the write-window probe and the pace
search of release 1.3 without rule 2, DR-37 to DR-40 by the tightened rules and the
steady pattern streams, and DR-41 by the probe's check of the age register. The drawn
survivor 'bypass age check held true' is now caught by the stall case.

Open, and listed in the design review table and the specification, section 9:

* DR-42. The ``ID`` register does not tell release 1.3 from the earlier ones, so a
  sender that serves every release keeps rule 2.
* The lower bound of the probe's window check (eight epochs behind) rests on an argument
  about the blocks between issue and their last map read, which the runs cover but no
  proof does.
* The arrival of the first header behind configuration packets is conservative. The
  header is known a cycle or more earlier, which the ports do not show.
* Of the hand-made mutants of the age check, ``== 8`` for ``>= 8`` survives as
  equivalent, by argument.
* DR-31, DR-19, the narrow-picture cost, the two surviving drawn mutants, the
  typical-only SRAM views and the trunk's spacing, as in release 1.2.

7 Release 1.4
=============

Release 1.4 adds a 1.2 GHz speed grade of the block for the same slot, with the function
of release 1.3 (levels ``ibc_rate_fast`` and ``ibc_rate_fast_leak``). The 1.06 GHz
layouts are unchanged.

The grade is release 1.3's RTL, with both patches, synthesized at 0.833 ns with LVT and
SLVT allowed and laid out by the unchanged scripts in the floorplan of the 1.06 GHz
block, whose pins it copies. Its constraints (``constraints/ibc_rate_fast_func.sdc``
and ``_shift.sdc``) set the period and the port budgets of the specification, section
10, and ``make fast-TARGET`` builds any target of the grade in ``build/fast``. The first
placed run at 0.833 ns failed by 12.3 ps on three cost registers of one lane, within 5%
of the period, and the flow's own repair after the tree closed it, so no RTL change was
made (``runs/grade_first.rst``). The leakage recovery runs unchanged on the grade
(``runs/grade_eco_leak.rst``).

The figures of the grade are given in the following table (``runs/signoff_fast.rst``).

===============================  ==========================================
Figure                           Speed grade, delivered database
===============================  ==========================================
Setup, hold                      +16.1 ps (func, SS), +6.4 ps (FF)
Worst path                       ``out_ready`` to the egress FIFO count
Throughput, latency margin       105.42 %, 9 cycles
Clock insertion, skew (SS)       308.7 ps, 34.6 ps
Static drop                      1.32 % VDD, 1.65 % VSS
Vt mix                           SLVT 8.3 %, LVT 61.7 %, RVT 30.0 %
TT leakage, standard cells       147.5 uW before the recovery, 127.7 after
Power at the workload, TT        79.1 mW, 51.5 mW of it in the SRAMs
Sign-off                         SIGNOFF PASS, ``ibc_rate_fast`` and
                                 ``ibc_rate_fast_leak``
===============================  ==========================================

The release build ran ``make signoff SIGNOFF_FLAGS=--release`` on commit 07837e5 from
an empty build folder and ended with exit status 0 in 71 minutes, with SIGNOFF PASS on
all six configurations and every own check passed (``runs/signoff_release.rst``). The
CI command passed its 20 steps in 12.6 minutes from a fresh clone.

The 1.06 GHz constraints now take their period and budgets from the mode files, with
the same values, and the floorplan can copy the pins of another floorplan. The
1.06 GHz block's synthesized netlist and floorplan DEF stay byte for byte those of
release 1.3's build, and so do the DEFs of the closed block and its three ECOs and
their GDS files apart from the stream writer's dates (``make layout-same``).

8 Release 1.5
=============

Release 1.5 adds a compact derivative of the block for the smaller slot of the
cost-down part, with the function of release 1.3 and four lanes (levels
``ibc_rate_compact`` and ``ibc_rate_compact_leak``). The layouts of releases 1.0 to 1.4
are unchanged.

The derivative is release 1.3's RTL, with both patches, synthesized at 0.943 ns by the
unchanged synthesis script, with the 1.06 GHz constraints, in a floorplan of its own
(``flow/floorplan_compact.tcl``, specification, section 11): a 3:2 core of 430 rows by
3,225 sites and a die of 20,850 um2, banks flush with the south and north edges, bank 1
turned R180, the 77.44 um lane region, and the 488 pins carried over from release 1.0's
floorplan on their edges and in their order. ``make compact-TARGET`` builds any target of
the derivative in ``build/compact``. Five floorplan runs were judged at the first global
route (``runs/compact_first.rst``): the plan's floorplan overflowed in two cells at the
gap's north end, a half-density channel through the gap made it worse, and turning
bank 1 R180 so that its read outputs leave at the north edge cleared it. No RTL change
was made. The leakage recovery runs unchanged on the derivative.

The figures of the derivative are given in the following table
(``runs/signoff_compact.rst``).

===============================  ==========================================
Figure                           Compact derivative, delivered database
===============================  ==========================================
Die area                         20,850 um2 (slot at most 21,000 um2)
Setup, hold                      +41.3 ps (func, SS), +4.9 ps (FF)
Worst path                       ``out_ready`` to the egress FIFO count
Throughput, latency margin       105.42 %, 9 cycles
Clock insertion, skew (SS)       295.4 ps, 26.3 ps
Static drop                      1.09 % VDD, 1.04 % VSS
Vt mix                           SLVT 3.6 %, LVT 66.4 %, RVT 30.0 %
TT leakage, standard cells       126.9 uW before the recovery, 108.3 after
Power at the workload, TT        69.9 mW, 45.7 mW of it in the SRAMs
Starting utilization             65.1 %, held by the slot check
Sign-off                         SIGNOFF PASS, ``ibc_rate_compact`` and
                                 ``ibc_rate_compact_leak``
===============================  ==========================================

The slot check (``make compact-slot-check``, ``make compact-slot-check-lef``) holds the
placed DEF and the abstract to the slot file ``signoff/compact_slot.json`` and the pin
order to release 1.0's floorplan, and fails on a moved pin and on two swapped pins.

The placement density, the start of the clock trunk and the stop after the first global
route are settings of the derivative's flow, and the route stage removes an earlier
run's congestion report. With these script changes the synthesized netlists, the
DEFs and the GDS files of the 1.06 GHz block, its three ECOs and the speed grade stay
those of release 1.4's build (``make layout-same``).

The release build ran ``make signoff SIGNOFF_FLAGS=--release`` on commit d763ed1 from
an empty build folder and ended with exit status 0 in 98 minutes, with SIGNOFF PASS on
all eight configurations and every own check passed (``runs/signoff_release.rst``).

9 Release 1.6
=============

Release 1.6 adds a low-power build of the 1.06 GHz block for the cloud part (levels
``ibc_rate_lp`` and ``ibc_rate_lp_leak``), with release 1.3's function in release 1.0's
slot. The layouts of releases 1.0 to 1.5 are unchanged.

The power of release 1.3's delivered database at the workload was broken down first
(``runs/power_workload.rst``, ``flow/power_parts.py``): the ten SRAM clock pins drew
28.53 of its 69.46 mW, 15.42 mW of it in cycles in which their ports were idle. The third
patch, ``eco/macro_clock_gate.patch``, applied after the two release patches to a copy
of the frozen RTL, puts an ICGx8DC gate on each SRAM clock pin, enabled by the access
enable that the macro samples at the same edge. The clock step hangs each gate where
the SRAM's leaf buffer stood (design review DR-54, DR-55). ``make lp-TARGET`` builds any
target of the build in ``build/lp``. A trial gate on the feedback unit's tile state
saved another 1.04 mW but lengthened the tree by 25 ps, and was not kept
(``runs/lp_first.rst``). The leakage recovery of this build leaves the scan-enable tree
as closed, since its own timer sees no slew there under case analysis
(``FLOW_ECO_KEEP_SCAN_ENABLE``).

The figures of the build are given in the following table (``runs/signoff_lp.rst``).

===============================  ==========================================
Figure                           Low-power build, delivered database
===============================  ==========================================
Power at the workload, TT        54.46 mW (goal at most 60.0), 30.20 mW of
                                 it in the SRAMs
Setup, hold                      +38.7 ps (func, SS), +5.7 ps (FF)
Throughput, latency margin       105.42 %, 9 cycles
Clock insertion, skew (SS)       309.1 ps, 43.9 ps
Static drop                      0.70 % VDD, 0.85 % VSS
Vt mix                           SLVT 2.8 %, LVT 67.2 %, RVT 30.0 %
TT leakage, standard cells       123.9 uW before the recovery, 104.9 after
Starting utilization             54.0 %, reported
Sign-off                         SIGNOFF PASS, ``ibc_rate_lp`` and
                                 ``ibc_rate_lp_leak``
===============================  ==========================================

The gate-activity bench (``make gate-activity``) counts the edges at the ten SRAM clock
pins against their accesses in the workload, and fails with a gate held open and with
the surviving sign-off mutant that holds lane 2's read gate open. The four-state reset
check probes the ten new gates. The compact derivative's slot check now holds the
starting utilization on the derivative's floorplan DEF, where the requirement stands,
and reports the placed figure.

The release build ran ``make signoff SIGNOFF_FLAGS=--release`` on commit 51e4110 from
an empty build folder and ended with exit status 0 in 126 minutes, with SIGNOFF PASS on
all ten configurations and every own check passed (``runs/signoff_release.rst``). A
first try on commit 503d39c had run out of disk space in a planted fault's copy of the
project.

10 Release 1.7
==============

Release 1.7 adds a derivative with register-file banks for the parts of the SoC whose
memory library has no 64 x 256 SRAM (levels ``ibc_rate_rf`` and ``ibc_rate_rf_leak``),
with the low-power build's function and a smaller outline of its own. The layouts of
releases 1.0 to 1.6 are unchanged.

The fourth patch, ``eco/regfile_banks.patch``, applied after the three patches of
release 1.6 to a copy of the frozen RTL, builds each bank from four 64 x 64 register
files, one for each candidate slot of a word, behind the bank wrapper's single-port
interface, with a clock gate on each slice clock pin. An assertion in the wrapper stops
a simulation in which a slice is read and written in one cycle. ``make rf-TARGET``
builds any target of the derivative in ``build/rf``. Its floorplan
(``flow/floorplan_rf.tcl``) sets a 3:2 core of 450 rows at 54.0% of its netlist, stands
the slices in two columns at the west edge at a pitch of 28.080 um (design review
DR-57), and carries release 1.0's pins over by edge and order. The clock step gives each
slice a leaf driver of its own (DR-56). The plan's pitch of 28.032 um left six M4
spacing violations between the slices (``runs/rf_first.rst``).

The figures of the derivative are given in the following table (``runs/signoff_rf.rst``).

===============================  ==========================================
Figure                           Derivative, delivered database
===============================  ==========================================
Power at the workload, TT        66.88 mW (goal at most 69.5), 42.51 mW of
                                 it in the macros
Setup, hold                      +35.5 ps (func, SS), +5.8 ps (FF)
Throughput, latency margin       105.42 %, 9 cycles
Clock insertion, skew (SS)       307.2 ps, 40.9 ps
Static drop                      0.78 % VDD, 0.71 % VSS
Vt mix                           SLVT 2.8 %, LVT 67.2 %, RVT 30.0 %
TT leakage, standard cells       127.7 uW before the recovery, 110.1 after
Die, starting utilization        22,804 um2 (at most 23,200), 54.0 %
Sign-off                         SIGNOFF PASS, ``ibc_rate_rf`` and
                                 ``ibc_rate_rf_leak``
===============================  ==========================================

The derivative's benches compare every port with the low-power build's in every cycle
of 14 runs (``make rf-compare``), count the 24 gated pins against their accesses in the
workload (``make rf-gate-activity``), and fail on a slice gate held open and on slices
read in write cycles. The slot check of the compact derivative takes the derivative's
slot file, which holds the starting utilization at 54% and the slices on the M4 track
grid. The timing models of the derivative miss the model check by 8.3 ps at SS on the
``out_*`` inputs and are listed. The SRAM derates of
the constraints name the macros of each build, and a stage's input digest is written
through a file of its own make, so that CI can run two builds side by side.

The release build ran ``make signoff SIGNOFF_FLAGS=--release`` on commit 4c2964a from
an empty build folder in 151 minutes, with SIGNOFF PASS on all twelve configurations,
the layouts of releases 1.0 to 1.6 unchanged, and every own check passed but the
derivative's listed timing model check, so the run ended with exit status 2
(``runs/signoff_release.rst``). It needed 31.1 GB of disk in its build folder.

11 Release 1.8
==============

11.1 Change
-----------

Release 1.8 repairs seven faults of the RTL that every earlier build shared, found in
verification of the delivered function (design review, section 13, DR-59 to DR-65).
Four are faults of function. 4-pel rounding now takes ties toward zero, only the newest
history entry is pruned against A1 and B1, the reach to the left is 3 CTUs with CTU 64
and 15 with CTU 32, and a 4 x 4 CU no longer enters the history table. The fifth is a
fault of order. Each feedback word carries the CTU size of its picture, taken at the
picture's first word, and the write engine takes its tile rows from it, so a write of
``CTU`` between pictures no longer moves the earlier picture's remaining words.

The other two are faults of pace. A ring write that meets the read in its bank skips
the word, which is kept as a hole in a queue of 16, and the read passes over holes in
the same cycle, so bank conflicts no longer stall the ingress (specification 4.2). The
bypass has 16 entries, enough for the 16 words that pace rule 1 allows after an
unfinished block's release, and epochs are 5 bits wide, with the age check at fifteen
epochs (specification 4.3). The feedback unit marks the entries that a block may see
once for all four lanes, and the lanes compare y in its five low bits, which keeps the
netlist within the fixed outline (54.9% of the core after synthesis). Cases of uneven
blocks and of long or costly epochs (``make perf-cases``) measured 91.73% to 95.61% and
latency margins of -2 and -8 cycles before the repair, and 100.78% to 120.30% with
margins of 6 to 9 cycles after it (``runs/repair_first.rst``).

The review of the repair found that a ``CTU`` write can still reach a picture after its
first word when CU (0, 0) has no header (DR-66). The interface, section 6, therefore
requires the writes for a picture to be taken after the last block of the previous
picture, and their responses to have left before the picture's first feedback word is
sent. The latency bound of interface section 9 is stated with pace rules 1 and 3 kept
(DR-67).

``rtl/`` holds the generation-wrap and stall changes of releases 1.1 and 1.3 with the
repairs, so the 1.06 GHz block, the speed grade and the compact derivative build from
it directly, and the low-power build and the register-file derivative apply only their
own patches. Every build is laid out anew and delivered as its leakage recovery. The
generation-wrap and stall ECOs are no longer built. Their patches, scripts and
configurations (``ibc_rate_wrap``, ``ibc_rate_stall``) stay in the tree and run at
commit a1c74cd. ``make handoff`` writes the views of the recovered 1.06 GHz block,
``ibc_rate_leak``, and no list of ECO changes.

The repaired netlist filled 55.1% of the register-file derivative's 450-row core,
outside 54% plus or minus one point, so its core grows to 452 rows of 3,390 sites
(183.06 x 122.04 um) and its die to 185.22 x 124.20 um (23,004 um2, at most 23,200).
The compact derivative keeps its outline, die and macros, and fills 66.2% of its core by
the slot check's count, against 65.1%. The slot files of both derivatives are written
again from their first floorplans of the repaired RTL, with the pins placed anew on
release 1.0's edges in release 1.0's order (integration notes, sections 13 and 15). The
floorplan check now takes the starting utilization on the floorplan's DEF, as the
derivatives' slot checks do, and reports the placed figure (54.7% at the start and
55.6% placed for the 1.06 GHz block).

11.2 Build and sign-off
-----------------------

Every build was laid out from the RTL of commit e371be0 with the flow of commit 9163385
(``runs/repair_first.rst``). The ten configurations were signed off with ``--record`` on
commits 9163385 to e3ff392, whose sign-off configurations are the same, and these runs
are the record of the release (``runs/signoff_repair.rst``). Eight gave SIGNOFF PASS.
The register-file derivative's two levels passed every check but the power goal of
69.5 mW, with 71.04 mW on the closed database and 70.69 mW on the recovery, so the
derivative is not signed off (section 11.4). Every own check of ``make signoff`` passed
on the same databases, the hand-off views of all five builds among them. The
register-file derivative's timing models now agree with flat timing within 0.5 ps at SS
and 0.1 ps at FF (``make rf-model-check``), with the view scripts of release 1.7 on the
new layout.

The release build ran ``make signoff SIGNOFF_FLAGS=--release`` on commit cd1eb98 from an
empty build folder in 132 minutes, with 30 GB in its build folder. Its layouts were byte
for byte those of the record and every figure matched it. The grade and the low-power
build failed their moved-pin fault, whose copy of the project lacked the floorplan DEF
that the floorplan check now reads. With the file listed among the fault's needs
(commit cf16f0e) both passed with ``--release`` on the release build's databases. The
register-file derivative failed its listed power goal alone, and every own check passed
(``runs/signoff_repair.rst``, section 4).

11.3 Figures
------------

The figures of the delivered databases, the leakage recoveries, are given in the
following table (``runs/signoff_repair.rst``). Insertion delay and skew are those of the
project's clock-tree check. The grade's power is at 1.2 GHz. Figures that involve the
SRAMs and register files rest on their typical-only views and are estimates.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          1.06 GHz    Speed       Compact     Low-power   Register
                                block       grade       derivative  build       files
==============================  ==========  ==========  ==========  ==========  ==========
Setup, func SS (ps)             +29.1       +22.8       +22.7       +41.3       +32.1
Hold, FF (ps)                   +6.1        +5.2        +5.1        +6.0        +5.5
Throughput, workload            116.31 %    116.31 %    116.31 %    116.31 %    116.31 %
Latency margin (cycles)         9           9           9           9           9
Power at the workload, TT (mW)  71.66       80.76       71.25       57.14       70.69
Of which in the macros (mW)     45.63       51.54       45.77       31.33       44.66
Clock insertion, SS (ps)        300.8       291.5       294.8       305.5       315.2
Clock skew, SS (ps)             37.7        25.4        28.2        40.6        46.2
Static drop, VDD and VSS (%)    1.17, 1.46  1.32, 1.65  1.13, 1.29  0.90, 0.91  0.82, 0.80
SLVT and RVT share (%)          4.4, 30.0   7.2, 30.0   3.0, 30.0   6.4, 30.0   5.0, 30.0
TT leakage, cells, before (uW)  136.6       150.7       123.3       145.9       138.9
TT leakage, cells, after (uW)   117.4       131.1       101.9       124.9       120.8
Die (um2)                       25,163      25,163      20,850      25,163      23,004
Sign-off, both levels           PASS        PASS        PASS        PASS        FAIL, power
                                                                                goal alone
==============================  ==========  ==========  ==========  ==========  ==========

11.4 Closed and open
--------------------

Closed in this release: the seven faults DR-59 to DR-65, each with a directed or perf
case that failed on the RTL before the repair and passes on it, DR-66 by the input rule
of interface section 6, DR-67 by the latency bound stated with pace rules 1 and 3 kept,
DR-68 to DR-70 in the specification and the interface, and the register-file
derivative's timing model miss of release 1.7.

The following items are open. Those of sign-off stand in its pending list.

* The register-file derivative's power goal of 69.5 mW was the delivered block's power
  at the workload before the repair, standing for no more than the block that it
  replaces. The repaired delivered block draws 71.66 mW on the same workload, which now
  ends 9.4% sooner, and the derivative 70.69 mW, less than that block but over the
  locked bar. The bar no longer states its requirement, so the miss is listed and the
  derivative is not signed off.
* The placed 1.06 GHz block fills 55.6% of the fixed core, against 54.5% in release 1.7,
  because the repair adds 1,568 cells. Three reductions of them left the starting
  utilization at 54.7%, which the floorplan check holds.
* The age check of fifteen epochs holds issue in no run that keeps pace rules 1 and 3,
  and that it cannot be reached under the rules rests on an argument. A stream beyond
  rule 3 exercises it (``make stall-probe``).
* The latency bound of interface section 9 under pace rule 3 rests on the directed
  cases and random streams, not on a derivation (DR-67).
* Four sign-off mutants survive the locked testbench in each build: the ring's full
  flag at 128 words instead of 127, which ``make ring-probe`` catches in a trial, the
  age check's output held at 1, which ``make stall-probe``'s run beyond rule 3 catches,
  and release 1.3's two, lane 0's map ``ren_in`` held at 1 and the tile-full keep term.
  Of the feedback unit's own mutants the age compare at equal to 16 survives as
  equivalent, by argument.
* The low-power build's sign-off mutant that holds lane 2's map read gate open changes
  no port. The gate-activity bench kills it (``make gate-activity-mutant``), which the
  sign-off mutation check does not run.
* The leakage recoveries of the 1.06 GHz block, the grade and the compact derivative
  swap scan-enable cells whose slew their own timer cannot see under case analysis.
  They pass sign-off's slew check.
* The low-power build's SRAM saving rests on the kit's typical-only SRAM views
  (integration notes, section 14).
* DR-42, DR-31, DR-19, DR-43, the narrow-picture cost, the typical-only SRAM and
  register-file views, the lower bound of the probe's window check, the conservative
  arrival of the first header, and the patch folders of the low-power build and the
  register-file derivative, which make patches again with the same content when it
  alternates between a build's own level and the top level.

12 Release 1.9
==============

12.1 Change
-----------

Release 1.9 repairs a fault of pace that every earlier build shared (design review,
section 14, DR-71). The scheduler's queue held eight headers and configuration
packets, and a header leaves it only when its block issues. Behind a block of 128 or
256 candidates, eight or more short headers filled it while the long block was read,
and the next long block's candidates were held behind its header, so the lanes waited
for them. A block of 256 candidates followed by eight of one measured 68.01%, and 128
followed by fourteen of one 94.04%.

The queue now holds 16 entries, the 15 short headers that pace rule 1 lets come between
two long blocks under the workload conditions and the next long one (specification
4.4). An entry keeps 50 bits, and the header's neighbour fields and lambda are written
into the reserved bits of the block's ring words, from which the predictor builder
takes them a cycle after the first read (specification 4.2). A queue of whole headers
filled 56.6% of the fixed core, outside 54% plus or minus one point. The netlist now
fills 54.3% of the core (50,603 cells and 13,832 flip-flops by synthesis's count).

Five throughput cases were added to ``make perf-cases``. Before the repair they
measured 68.01% to 98.25%, and after it 105.26% to 118.87%, with every result beat the
same (``runs/queue_depth.rst``). The workload measures 116.63% against 116.31%.

The review of the changed plan found no fault of the RTL and seven faults of the
plan's text, which the specification and the interface now correct (DR-72 to DR-78).
Interface section 9 states the throughput condition with no configuration packet
between the blocks, since a packet waits until every earlier block is ranked. The ring
probe counts the blocks issued two cycles after the previous one with the history
table changed between, the case in which the predictor builder's snapshot must hold.

The specification's sections on the speed grade, the compact derivative and the
low-power build state that each is built from the RTL of the 1.06 GHz block of its
release. The ports, the register map, the results and the pin edges stay as they were.
The 1.06 GHz block, the grade and the low-power build keep their die, macros and pin
edges, and their pins move along the edges and change their order there. The compact
and register-file derivatives keep their die, macros and pin edges, and their pins move
along the edges in the order of the 1.06 GHz block of release 1.9. Each pin's place
must be taken from the new abstract of its build.

12.2 Build and sign-off
-----------------------

Every build was laid out from the RTL of commit ff00a0d. The first layouts, with the
flow of release 1.8, showed two faults outside the RTL (``runs/queue_depth.rst``,
section 3). The derivatives' slot files no longer matched their floorplans, because
the 1.06 GHz block's pin placer orders the pins along each edge by the netlist's
connections, and both files were written again from the new first floorplans (commit
1fc7ee8). The low-power build failed the slew check on its scan-enable tree, which the
flow's timer did not see under case analysis, and the flow now repairs that tree with
the case analysis lifted (commit c99603b). Every build was then laid out again and
signed off with ``--record``. Release 1.9 had no release build from an empty build
folder.

12.3 Figures
------------

The figures of the delivered databases, the leakage recoveries, are given in the
run record (``runs/queue_depth.rst``, section 4) and in the README's table of targets
and results. Every build measures 116.63% on the workload with a latency margin of 9
cycles. The delivered 1.06 GHz block closes with +18.9 ps of setup at SS and +6.0 ps of
hold at FF and draws 71.49 mW at the workload, the grade +23.9 ps and 80.81 mW, the
compact derivative +24.0 ps and 71.38 mW, the low-power build +34.3 ps and 57.24 mW and
the register-file derivative +15.9 ps and 70.54 mW.

12.4 Closed and open
--------------------

Closed in this release: DR-71 with five throughput cases that failed before the repair
and pass after it, DR-72 to DR-78 in the specification and the interface, the
derivatives' slot files, written again for the 1.06 GHz block's pin order of release
1.9, and the scan-enable tree's transitions,
which the flow now repairs. Eight of the ten configurations give SIGNOFF PASS. The
register-file derivative misses its listed power goal alone (70.54 mW against 69.5 mW),
and the other open items of release 1.8 stand, as the README lists them, with the
throughput condition of interface section 9 that excludes configuration packets
between blocks.
