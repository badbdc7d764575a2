.. ----------------------------------------------------------------------------
.. design_review.rst : review findings on the plan and their cover
.. ----------------------------------------------------------------------------

=========================
Design review of the plan
=========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it and read
only the requirements and the plan. Each finding below came with a failing case worked
through the plan. A second review of the same kind was made of the plan as fixed. The
findings, their severity, the fix and the test or run that covers each are listed here.
Test names are runs of the top-level testbench (``tb/runs.txt``) on the cases written by
``model/gen_cases.py``. Every testbench run named here passed in the release sign-off
runs of ``runs/signoff_release.rst``, and the floorplan check passed on the placed
design.

2 First review
==============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-1
     - serious
     - Back-to-back blocks of N = 4 with two result buffers held from issue to the last beat issue at 0, 2, 12, 14, 24, about half the required rate.
     - One ranking set; results move at once to a 20-beat egress FIFO reserved at issue (specification 4.4).
     - ``workload`` (N = 1 to 8), throughput_pct
   * - DR-2
     - serious
     - Blocks of N = 256, 4, 256 with one block per bank: the third block waits for a bank while the first is read, about 54%.
     - The banks form one 128-word ring, even and odd words alternating; reads first; a skipped word after an even-sized block (specification 4.2).
     - ``workload`` (N = 256, 4, 256 repeating), ``random1``
   * - DR-3
     - serious
     - Aligned 64 x 64 CUs with N = 4: four tile writes per CU against three cycles.
     - Tile-full bits set in one cycle; only partly covered tiles are written; eight bypass entries.
     - ``workload`` (64 x 64 and ternary-split sequences)
   * - DR-4
     - serious
     - A CU without a header (intra, or a 128 x 128 skip) is never marked coded, so a valid reference into it is dropped.
     - One feedback word for every coded CU, with a release flag before each block.
     - ``directed`` (intra 8 x 8, then (-8, 0))
   * - DR-5
     - serious
     - CTU 128, 8 x 8 block at (128, 64), vector (-64, -64): valid after a vertical first split, invalid after a quad split.
     - Four entered-region bits of the current CTU (specification 3.4, V6).
     - ``directed`` (both split orders)
   * - DR-6
     - serious
     - A row-start clear applied at block issue wipes the map under the previous block's last reads, and late writes of the old row land in reused slots.
     - All map and history changes come from feedback words in coding order; tiles carry a generation and lap tag, so no clear is needed (specification 3.1).
     - ``directed`` (row starts at widths 1152 and 1088)
   * - DR-7
     - serious
     - Deferring one copy's write while its lane reads the word has no bound and lets the copies differ.
     - All four copies are written in one cycle; a read that meets a write returns the old word, and the bypass holds the CU until the cycle after its last write.
     - ``directed`` (reads of the tile being written); macro model
   * - DR-8
     - serious
     - With a two-stage synchronizer only, a beat is accepted in the first reset cycle and lost, and in_ready is low in the first cycle after reset.
     - The synchronizer output clears the handshake registers; one more register gives the core reset.
     - ``reset`` (assertions on in_ready and out_valid, an access in the first cycle after reset)
   * - DR-9
     - serious
     - Four map copies with channels and halos need 77.4 um; the lanes region was 65 um.
     - Lanes region widened to 80 um.
     - ``make floorplan-check``; layout picture
   * - DR-10
     - minor
     - 9,000 scan flip-flops leave 0.066 um2 for each other cell; the start would be about 61%.
     - Estimate restated as 8,000 um2 of cells; outline fixed from the measured area.
     - ``runs/synth_first.rst``, ``runs/place_first.rst``

3 Second review
===============

The findings of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-11
     - serious
     - A release that arrives before its block's header was dropped as a stray, and the block then waited forever.
     - Releases are counted, not matched to a waiting block (interface 4.1); no release is dropped.
     - ``directed``, ``random1`` (early feedback)
   * - DR-12
     - serious
     - The first block of a CTU was checked against the previous CTU's entered bits and its reused map slot.
     - The entered-region register carries the CTU tag, and map tiles carry generation and lap tags, so stale state reads as uncoded.
     - ``directed`` (64 x 64 at (128, 0), vector (-64, 0))
   * - DR-13
     - serious
     - Holding later feedback words until the block's last map read forced four extra cycles between blocks.
     - History and entered-region updates take effect once the previous block has issued; map effects reach later blocks through the bypass with an epoch compare.
     - ``workload``, throughput_pct
   * - DR-14
     - serious
     - After reset, a first CU without a header made every later release one block early.
     - The header's ``first`` flag; every other block waits for its own release.
     - ``directed``, ``config`` (first CU without a header)
   * - DR-15
     - serious
     - A map read that met the first write to a cleared tile saw the new valid bit with the old word.
     - The tile state is sampled in the read cycle with the word; tiles are re-tagged rather than cleared.
     - ``directed`` (reads of the tile being written)
   * - DR-16
     - serious
     - Pruning before validity let 32 invalid vectors fill the list and displace valid ones.
     - Validity is checked before pruning, and only valid vectors enter the list.
     - ``directed`` (32 invalid, then 4 valid)

4 Findings during design
========================

The findings made while the specification was written and the design was verified are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-17
     - minor
     - The 24-bit saturation of the cost can never act (lambda below 256, at most 61 bins, 16-bit hash cost).
     - None needed: the largest cost is 81,150 (specification 3.7).
     - ``directed`` (largest cost)
   * - DR-18
     - serious
     - A CU of the previous picture still in the bypass matches a unit at the same position of the next picture.
     - Bypass entries and map tags hold the row generation, which every picture start advances.
     - ``random1`` (several pictures)
   * - DR-19
     - minor
     - Feedback words leave the queue one a cycle only after the previous block issues, so epochs of three or more words before a one-group block hold the next block back.
     - None; the limit is stated (specification 4.4, interface 9). Applying words ahead of the previous block's issue would need a history snapshot per epoch. With a word for every CU and headers on half of them, 154 epochs exceed the rate by 309 words and throughput_mixed_pct is 107.04. The held blocks wait in the candidate ring while the ingress goes on, and the extra single-cycle ring write stalls cost 43 of 7,785 cycles.
     - ``workload`` (about one word a block), ``mixed_feedback`` (``runs/workload_mixed.rst``)
   * - DR-20
     - serious
     - After a change of picture or CTU size, tile rows that the smaller pictures never write keep an old tag, which matches again after four row starts: an 8 x 8 block at (128, 0) with vector (72, 100) was accepted.
     - The first CU of each picture clears every tile's valid bit, in order with the map writes (specification 3.2).
     - ``config`` (256 x 128, three 256 x 32 pictures, 256 x 128)
   * - DR-21
     - serious
     - Pictures of one or two CUs a CTU row could leave four row starts waiting in the bypass, so the two-bit generation wraps while older tiles are still unwritten. The ``narrow`` case reaches it on release 1.0: a row-start block at (0, 160) of a 32-wide picture accepted four vectors into its own, uncoded area.
     - Release 1.1: a row-start word waits in the feedback queue while the write engine has an entry left to start and the entry that it started last is not of the current generation (specification 4.3). Built in metal on twelve spare cells (``runs/eco_wrap.rst``).
     - ``narrow`` on the patched design, ``make wrap-fault`` and ``make wrap-probe`` (``runs/wrap_fault.rst``)

5 Findings on the closed block
==============================

A read of the closed block before release (constraints, floorplan and flow scripts,
run records, the layout picture and the worst paths) gave the findings of the following
table. None of them eases a target of the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-22
     - minor
     - The floorplan derived the outline from the netlist it read, so a later functional change would have moved the die, both macro columns and every pin.
     - The core and die frozen at RTL freeze are numbers in the floorplan, which stops when a netlist fills the core to more than one point from 54%. The floorplan check holds the die, the rows and the placed utilization.
     - floorplan check (``runs/floorplan_check.rst``), sign-off goal ``die_area_um2``
   * - DR-23
     - minor
     - The clock trunk's double-width rule was not in the routed layout: the tree builder replaced it with its own spacing rule, and double width is not in the kit's width table, so the router wrote it as taper.
     - The rule is set after the tree, with the table's first wide widths (120 nm on M4 and M5, 160 nm on M6 and M7) and 72 nm spacing (specification 7).
     - router report and routed DEF (``runs/clock_trunk.rst``)
   * - DR-24
     - minor
     - The layout had no spare cells, so no fix after release could be made in metal alone.
     - Nine groups of 19 spare cells, inputs tied low, outputs open, placed before global placement (specification 7).
     - sign-off structure, placement and constrained checks (``runs/signoff_release.rst``)
   * - DR-25
     - serious
     - The hand-off constraints sourced the sign-off command's own Tcl file, so an integrator could not read them.
     - One stand-alone SDC per mode with plain numbers, read back with the delivered netlist and SPEF alone (integration notes, section 7).
     - ``make handoff-check`` (``runs/handoff_views.rst``)
   * - DR-26
     - serious
     - The Liberty models were written before the parasitics were read, so their arcs had no wire delay (the ``in_ready`` output was 177 ps optimistic at SS). The layout tool's own extraction also read 10% more capacitance than sign-off's.
     - The delivered SPEF comes from the extractor that sign-off runs, and the models are written after it is read.
     - ``make model-check`` (``runs/handoff_views.rst``)
   * - DR-27
     - minor
     - The placement, clock-tree, Vt-share, scan-shift and reset checks of the project had never been seen to fail.
     - Each has a planted fault in both sign-off configurations, run in every whole sign-off.
     - sign-off faults check (``runs/faults.rst``)
   * - DR-28
     - minor
     - The workload sends about one feedback word a block, so it never tested the feedback rate limit of DR-19.
     - A second workload with a word for every CU and headers for about half of them.
     - ``mixed_feedback``, throughput_mixed_pct 107.04 (``runs/workload_mixed.rst``)

6 Findings on release 1.1
=========================

The change of DR-21, its ECO and the narrow-picture runs gave the findings of the
following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-29
     - minor
     - The generation of the last started bypass entry had no reset, so in a four-state simulation a row-start word behind a slow first block made the queue's pop unknown, and the run hung (a first block of 256 candidates followed by row starts of one CU each).
     - The generation bits of that register are reset with the generation counter, two more spare cells in the ECO.
     - ``narrow_first`` in ``make wrap-probe`` (``runs/wrap_fault.rst``)
   * - DR-30
     - minor
     - The first rule of the change (the generation of the oldest entry still to start) missed setup at SS on the spare cells by 68.5 ps and then 46.0 ps, because the nearest group lies 25 to 45 um from the pop logic and the mapped paths crossed that distance twice.
     - The rule compares a register (the generation of the last started entry) with the counter, and the hold enters the early input of the pop's AO21. Setup +12.4 ps.
     - sign-off slack of ``ibc_rate_wrap`` (``runs/eco_wrap.rst``)
   * - DR-31
     - minor
     - In the ECO the router moved two neighbouring nets by a short jog to clear spacing to the new wires, so not only the changed nets were rerouted.
     - None; listed. The jogs are 0.5 um and 0.144 um long, and the sign-off goal on rerouted nets counts them.
     - sign-off frozen check, ``nets_rerouted`` 29 (``runs/eco_wrap.rst``)
   * - DR-32
     - serious
     - A legal stream drops feedback words on release 1.0 and 1.1 alike: a 1920 x 128 picture at CTU 64, every CTU split into CUs of 16 x 64, 32 x 64 and 16 x 64, with a block of four candidates every sixteen CUs, sends sixteen words in each epoch as early as interface 4.2 allows, and five words were dropped with six wrong result beats. Entries of such CUs take two to four write cycles each, so the queue does not empty before the next sixteen words arrive.
     - Fixed in release 1.2 by the pace rules of interface 4.3, derived in specification 4.4, which count each word's partly covered tiles. The hardware is unchanged.
     - ``directed`` (stress stream under the rules, no drop), ``overflow`` (the stream beyond the rules and one word past them, with the predicted drops), ``make pace-search`` (``runs/feedback_pace.rst``); the bench and pace-search runs of the release 1.2 sign-off (``runs/signoff_release.rst``)

7 Findings on release 1.2
=========================

The pace rules, the search on the RTL and an independent review of the rules, made
from the requirements, the specification and the interface alone, gave the findings of
the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-33
     - serious
     - On both releases the write engine writes an entry of epoch e only while the last block to finish its map reads is at most e + 6, and block e + 8 issues only once no entry of epoch e is left. With one costly word for each block of four candidates, released up to sixteen blocks ahead as the word bounds allowed, the engine fell eight epochs behind and both waited for good: in pace search seed 159 the entry of epoch 17 was unwritten when block 24 made its last map read, and block 25 never issued.
     - Rule 2 of interface 4.3 (a release only after the block eight before it has finished) keeps a sender to releases 1.0 to 1.2 out of it. Release 1.3 removes it in hardware: a block issues only while no entry is seven or more epochs older, so the engine's window always holds an unwritten entry (specification 4.4), built in metal on eleven spare gates (``runs/eco_stall.rst``). Rule 2 is then not needed.
     - ``stall`` case (stops release 1.2 for good, ``make stall-fault``; passes on release 1.3), the write-window probe in every run of the release 1.3 list (``make stall-probe``), ``make pace-search`` (release 1.3 with rules 1 and 3 alone: no drop or stall in 2,000 and 20 pattern streams), ``make pace-search-fault`` (the stall of release 1.2 without rule 2), the sign-off of ``signoff/ibc_rate_stall.toml`` (``runs/signoff_release.rst``, release 1.3)
   * - DR-34
     - serious
     - Rule 3 as first written read the pace count at the start of the cycle, so a release sent in the cycle after its block finished went before that block's held costs were counted. Eight words of cost 8 and six one-word epochs held behind a block, then the release of the block eight ahead, stalled the block as in DR-33.
     - Rule 3 adds the held costs that fall due in a cycle before the count is compared.
     - pattern streams of ``make pace-search`` (no stall) and ``make pace-search-fault`` (20 of 20 stall with the first reading, 17 of 20 before the streams were made steady, DR-37)
   * - DR-35
     - serious
     - With ``first`` = 1 block 1 has no release, so the word bound after a release did not cover the words sent while block 1 was in flight: 17 words behind a first block of 256 candidates drop the last.
     - Block 1 counts as released before the first word. The testbench sender already counted it so.
     - stimulus monitor of the testbench, every run with a first block
   * - DR-36
     - minor
     - The third word bound (16 words after the last release whose header has not arrived) needs the headers, which mode decision does not see, and is implied by the bound after the release of an unfinished block. Specification section 2 named a free bypass entry as a condition of issue, where the condition is the bypass age.
     - The bound was removed from interface 4.3 and section 2 corrected.
     - none needed

8 Findings on release 1.3
=========================

The stall case, the write-window probe, the hand-made mutants of the age check and an
independent review of release 1.3's rules, made from the requirements, the
specification and the interface alone, gave the findings of the following table. The
review built streams that keep rules 1 and 3 as they then read and ran them on the RTL
of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-37
     - serious
     - A picture one CU wide per CTU row makes every feedback word a row start. Cost-1 words sent at one a cycle, which rule 3 allowed, fill the queue because each row-start word waits until the engine has started the entry before it, so they leave one in two cycles: 85 of 200 words were dropped at CTU 32 and 15 of 60 at CTU 128. Where the dropped word was a release, its block never issued and the block stopped for good. Every release from 1.1 has the wait.
     - Rule 3 charges a row-start word at least 2 (interface 4.3, derived in specification 4.4). The hardware is unchanged.
     - narrow streams of ``make pace-search`` (no drop), ``make pace-search-fault`` (drops with the cost of 1), ``runs/pace_review.rst``
   * - DR-38
     - serious
     - Sixteen words before a first header with ``first`` = 0, then a 17th in the cycle after the header's beat was taken: the 16 words leave only once the scheduler has the header, in the second cycle after its beat, so the 17th found a full queue and was dropped. With the header counted two cycles after its beat, the testbench then found that configuration packets ahead of the header delay it further: with 14 or more ID reads ahead the 17th word sent two cycles after the beat was dropped, and with 28 packets and the output held, even 190 cycles after it.
     - The first header counts as arrived two cycles after the cycle in which its beat is taken, or, with configuration packets ahead of it, two cycles after the later of that cycle and the cycle in which the last of their responses leaves the output (interface 4.3).
     - first-header streams of ``make pace-search``, with and without packets ahead, and ``make pace-search-fault`` (both earlier readings drop), ``runs/pace_review.rst``
   * - DR-39
     - minor
     - The rules did not say from which cycle after reset they count. A word sent before the core reset ends is ignored (interface 8), and a lost release stops the block for good.
     - The rules count from the first cycle after the core reset ends, and say that a word sent earlier is lost.
     - testbench sender and monitor, which start after the reset edges
   * - DR-40
     - minor
     - The pattern streams of the pace search set their output and header-hold percentages before drawing them again, so they were not the steady streams that their description gave.
     - The percentages are set after the draws. The corrected streams stall release 1.2 in all 20 runs with the first reading of rule 3 and without rule 2, and pass with the rules.
     - ``make pace-search``, ``make pace-search-fault`` (``runs/stall_case.rst``)
   * - DR-41
     - minor
     - Of sixteen hand-made mutants of the age check, two (the issue lookahead removed or swapped) let a block issue one epoch early beside an entry seven epochs older, and no run of the testbench list showed it at the ports, because the engine wrote the entry before the block's last map read.
     - The stall probe checks the age register against the rule of release 1.3 in every cycle and catches both. The ports alone do not show them.
     - ``make stall-probe``, ``tests/stall_mutants.sh`` (``runs/stall_case.rst``, section 7)
   * - DR-42
     - minor
     - The ``ID`` register reads 0x4942_0104 on every release, so a sender cannot tell release 1.3, which needs no release spacing, from the earlier ones.
     - Open. A change of the constant in metal was not made. A sender that serves every release keeps rule 2 (integration notes, section 11).
     - none

9 Review of the speed grade
===========================

The plan of the 1.2 GHz speed grade (specification, section 10) was reviewed in the same
way before the grade was built, from the requirements and the plan alone. The findings
are given in the following table. No change of the architecture followed from the
grade's runs, so no further review was needed.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-43
     - serious
     - The 1.06 GHz block's worst path, ``out_ready`` through the egress FIFO count, needs about 491 to 507 ps inside the block. Under the grade's ``out_*`` budget of 375 ps it gets 458 ps and would fail by 33 to 49 ps, and a ready input should go straight into a register.
     - Named first among the grade's binding paths, with an output skid buffer as the fix if its report asked for one. Synthesized and placed for 0.833 ns, the path passed at placement (+30.1 ps) and is the grade's worst path at sign-off (+16.0 ps at SS, ``out_ready`` to ``u_egress.fifo_count[4]``), so no RTL change was made. The ready input still reaches the count through logic, as in the 1.06 GHz block.
     - first placed run (``runs/grade_first.rst``), sign-off timing of ``ibc_rate_fast`` and ``ibc_rate_fast_leak`` (+16.1 ps on the recovered database, ``runs/signoff_fast.rst``)
   * - DR-44
     - minor
     - The plan quoted the closed block's routed slack wrongly, and a path at the 1.06 GHz block's placed worst (+64 ps) would sit at -46 ps at 0.833 ns, beyond 5% of the period (42 ps).
     - Quote corrected in the plan. The first placed run at 0.833 ns with SLVT allowed decided the RTL changes (none): its worst slack was -12.3 ps, and the grade's own placement +29.4 ps, both within 42 ps before detailed routing.
     - ``runs/grade_first.rst``
   * - DR-45
     - serious (not adopted in the limits)
     - The scaled SRAM estimates total 18.1 mW, while the workload run gives several times more in the SRAMs. With the workload figure the drop grows to about 2.9% on VSS.
     - The limit keeps the specification's estimates scaled with the clock (4.53 and 2.26 mW), because the workload figure rests on typical-only views of placeholder macros. The sign-off drop analysis turned out to compute the drop with the workload's SRAM power already: it adds each estimate to the power that the SRAM's view gives at the workload, 51.5 mW for the six macros, and gives 1.32% on VDD and 1.65% on VSS, not the 2.9% that scaling the 1.06 GHz figure suggested. The figure, an estimate, and the margin of 0.35 points are given to the integrator.
     - sign-off drop of ``ibc_rate_fast`` and ``ibc_rate_fast_leak`` (``runs/signoff_fast.rst``, integration notes, section 12)
   * - DR-46
     - minor
     - Holding the grade to 54% starting utilization inside the fixed outline fails for any netlist a little larger than the 1.06 GHz one.
     - The grade keeps the outline, pins and macro places of the 1.06 GHz block, and its utilization is only reported (54.2% at the floorplan, 54.9% placed). The floorplan check of the grade compares every pin and macro with the 1.06 GHz floorplan and fails on a moved pin.
     - ``make fast-floorplan-check`` in CI, and the abstract check ``make fast-lef-check``, each with a planted moved pin
   * - DR-47
     - minor
     - Scaling the ``fb_*`` budget to 458 ps would take 60 ps from a route across the core that does not get faster with the clock.
     - ``fb_*`` keeps 518 ps, leaving 315 ps inside the block, where its paths end at the feedback unit's input register.
     - sign-off port budgets and timing of ``ibc_rate_fast`` and ``ibc_rate_fast_leak``

10 Review of the compact derivative
===================================

The plan of the compact derivative (specification, section 11) was reviewed once before
the derivative was built, by one review that read only the requirements and the plan
with the delivered block's measured figures, and looked for faults in the budgets and
geometry of the smaller slot. The findings were checked against the plan, and the plan
was fixed where they held. They are given in the following table. No change of the
architecture followed from the derivative's runs, so no further review was needed.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-48
     - serious
     - With a 7 um clock strip under bank 0 the ingress gap shrinks from 20.1 to 15.9 um, so the 258 ingress wires need 26% more tracks per um of gap at the exit that was already over capacity in seven global-route cells of the delivered block, now among 30% more cells.
     - Bank 0 flush with the south edge, the clock over bank 0 to the first trunk buffer at its southeast corner, and a gap of 22.46 um. At the first global route the gap's exit was over capacity in two cells, at bank 1's corner; the cause was bank 1's read outputs at the gap's end, and with bank 1 turned R180 no cell was over capacity. The router runs the clock's 34 um on M6 along bank 0's lower edge, where the plan named M7.
     - congestion by region at the first global routes (``runs/compact_first.rst``); insertion delay and skew of ``ibc_rate_compact`` and ``ibc_rate_compact_leak`` (``runs/signoff_compact.rst``)
   * - DR-49
     - serious
     - 9,200 um2 of placed cells over about 13,700 um2 of free area is 67%, above the delivered global placement density of 0.62, which holds only about 8,500 um2 there.
     - A density of 0.72, judged at the first global route: the kept floorplan placed and routed globally with no cell over capacity, and its detailed route ended with no violation. The fallback of three lanes was not adopted, because it cuts the block's candidate rate by a quarter; the fallback after three missed floorplans, the smallest outline that closes, was not needed.
     - first placement and global route records (``runs/compact_first.rst``)
   * - DR-50
     - serious
     - The plan called the outline the one change, but the requirements' outline target also sets 54% starting utilization, which only the delivered outline gives.
     - The outline target is named as the one that changes, with both its parts: the core stays 3:2, and the starting utilization that the slot gives (65.1% on the floorplan DEF) is reported and held within one point by the slot check. The delivered block keeps 54%. Until release 1.6 the slot check held the placed DEF's utilization to that point (66.13% against 65.14%, met with 0.01 points). Since the requirement stands on the starting utilization, the check now holds the floorplan DEF's and reports the placed one.
     - ``make compact-slot-check`` and ``make compact-floorplan-check`` in CI; specification, section 11
   * - DR-51
     - minor
     - A 116.5 um core is 431.5 rows; rounding up to 432 rows gives a 21,042 um2 die, over the slot.
     - Core of 430 rows by 3,225 sites (174.15 x 116.10 um, exactly 3:2), die 20,850 um2.
     - slot check (outline) and the sign-off goal ``die_area_um2`` of both derivative levels
   * - DR-52
     - minor
     - Four map copies with 9 um channels and 2 um halos need 77.4 um, while the lane region scaled with the core is 76.0 um.
     - The lane region keeps 77.44 um, and the front end and ranker give up the 17.4 um. The lane columns under the maps used 15 to 36% of their vertical tracks at the first global route, and none was over capacity.
     - ``runs/compact_first.rst``
   * - DR-53
     - minor (not adopted)
     - The derivative keeps release 1.3's path from ``out_ready`` through the egress FIFO count, against the plan's rule that a ready input goes straight into a register.
     - Not adopted. The path keeps release 1.3's logic (DR-43 stays listed) and is timed in every sign-off; it had +52.2 ps at placement.
     - sign-off timing of ``ibc_rate_compact`` and ``ibc_rate_compact_leak`` (``runs/signoff_compact.rst``)

Found sound on review: the pin capacity of every edge, the banks' fit in height, the
insertion delay and skew, the static drop, the SLVT cap, the scan chain lengths and the
spare cells.

The outcome of DR-45 at release 1.4 stands as given in section 9: the finding was wrong
as stated, since the sign-off drop already adds the estimates to each SRAM's own power
at the workload. The derivative's drop is computed in the same way.

11 Review of the low-power build
================================

The plan of the low-power build (specification, section 12) was reviewed once before
the build was made, by one review that read only the requirements and the plan with
the delivered block's measured figures, the kit's SRAM and clock-gate views and the
flow's clock step, and looked for faults against the budgets. Both findings held, and
the plan was fixed. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-54
     - serious
     - The block's own gate (ICGx1 of RVT) driving an SRAM clock pin of about 28 fF with its wire gives about 400 ps of rising slew at SS against the views' 227 ps, and 246 ps at TT against sign-off's 60 ps clock slew limit, on all ten pins. A buffer after each gate adds to the delay of DR-55.
     - Each SRAM gate is an ICGx8DC of SLVT, sized like the BUFx16f leaf buffer that it replaces. The ten pins had 30 to 32 ps of rising slew at SS at the final database of the first run, against 24 to 37 ps behind the buffers of the delivered tree, and both levels passed sign-off's slew checks.
     - first clock tree run (``runs/lp_first.rst``); electrical and clock checks of ``ibc_rate_lp`` and ``ibc_rate_lp_leak`` (``runs/signoff_lp.rst``)
   * - DR-55
     - serious
     - The clock step takes the SRAM clock pins off the clock net and hangs each behind a leaf buffer. Behind gates the pins are no longer on that net, so the tree builder clocks each gate as a plain sink and the pin arrives a gate later: 437 to 481 ps at SS, at least 173 ps of skew, and 67 ps less hold at FF at the 1,104 macro inputs.
     - The gates take the place of the leaf buffers: the clock step finds each SRAM pin through its gate, takes the gate off the clock net while the tree is built, and hangs it on the branch of the leaf nearest to its pin, where the buffer stood. The final database had 309.1 ps of insertion delay and 43.9 ps of skew at SS, against 308.0 and 44.2 ps in the delivered tree, the SRAM pins arriving at 286 to 305 ps at SS as before, and 12.0 ps of hold at FF at the macro inputs against 12.4 ps.
     - first clock tree run (``runs/lp_first.rst``); insertion and skew check and hold at FF in both modes in sign-off (``runs/signoff_lp.rst``)

Found sound on review: the table of power by part, the saving of about 15 mW, the
clock-gating checks of the three enables, setup from the macro outputs, the static drop,
and the area, starting utilization and Vt shares, which ten gates hardly move. Two of the
figures that the review took as sound were not borne out by the counts of the workload
(``runs/power_workload.rst``). The map copies read in 64.8, 60.7, 55.9 and 51.9% of
cycles, not about 61% in each lane, and write in 22.6% (1,945 writes for 1,607 feedback
words), not in at most 19%. The bank gates' enables had 270 to 295 ps of slack at
placement, not over 500 ps, since the bank enable comes from the ring pointers through
an 8-bit subtract. None of these moves a target: the saving was 15.42 mW, and the
enables keep over a quarter of the period.

A trial gate on the feedback unit's tile state moved the SRAM gates off their nearest
leaves, and was not kept (specification, section 12.2). This is recorded in the run
record and does not change the review's findings.

12 Review of the derivative with register-file banks
====================================================

The plan of the derivative with register-file banks (specification, section 13) was
reviewed once before the derivative was built, by one review that read only the
requirements and the plan with the low-power build's measured figures, the kit's
register-file views and the flow's clock step, and looked for faults against the
budgets. Its three findings are given in the following table, with what the first runs
found (``runs/rf_first.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-56
     - serious
     - The clock step hangs an SRAM gate on the branch of the nearest ungated leaf. In the strip nearly every register sits behind the ingress, skid or slot gate, so about 31 ungated flip-flops remain there, one or two leaves, and slice j of both banks stands at one height. Four to eight slice gates would share a branch, as in the low-power build's trial with four gates on one branch (334.2 ps of insertion delay and 64.7 ps of skew at SS, arrivals up to 49 ps late, taken from hold at FF at the slice inputs). A gate behind the skid gate would also lose writes.
     - The clock step gives each slice a leaf driver of its own in the strip, a BUFx4f between the slice's two gates on the net that feeds the nearest leaf driver, so that a branch carries that slice's read and write gates alone. At the first tree every branch had two gates within 0.9 um of its driver. The final database had 307.2 ps of insertion delay and 40.9 ps of skew at SS, against 309.1 and 43.9 ps in the low-power build, the 16 slice pins arriving at 321.8 to 326.4 ps at SS, and 14.2 ps of hold at FF at the 1,136 slice inputs (9.5 ps at all 1,712 macro inputs, worst at a map copy).
     - first clock tree run (``runs/rf_first.rst``); insertion and skew check and hold at FF in both modes in sign-off (``runs/signoff_rf.rst``)
   * - DR-57
     - minor
     - A slice is 28.000 um tall, 583.33 M4 pitches, so abutted slices have their pins 16 and 32 nm off the track grid.
     - The plan stacked the slices at 28.032 um (584 pitches). At that pitch the slices' M4 obstructions, which cover their whole height, stand 32 nm apart, and detailed routing left six M4 spacing violations, one between each pair of neighbouring slices. The slices stand at 28.080 um (585 pitches, 80 nm apart), and the columns are 112.24 um tall. The router then left no violation, and the slot check holds every slice on the 48 nm grid in y.
     - slot check of the derivative (``make rf-slot-check``); router violations at detailed route (``runs/rf_first.rst``, runs 1 and 2)
   * - DR-58
     - minor
     - The plan said only the ingress pins and the read word cross a column. The ingress register's header and configuration fields and the ring control also cross bank 1's column, about 470 nets against the 180 bits named.
     - Counted as M6 crossings at the first global route: 244 nets over bank 0's column and 306 over bank 1's, of 1,754 M6 tracks over each (13.9 and 17.4%), with no global-route cell over capacity and the strip at 19.3% of its horizontal and 18.6% of its vertical tracks. The west pins are M6 pins, since the slices block M4 under the west edge.
     - congestion by region at the first global route (``flow/congestion_regions_rf.py``, ``runs/rf_first.rst``)

Found sound on review and borne out by the runs: the area and the outline (8,850 um2 of
cells, 131 um2 of taps, 2,996 um2 of macros, a 182.25 x 121.50 um core and a 22,804 um2
die), the regions' widths, the strip's capacity, the power estimate (67.05 mW by part
against 66.88 mW measured on the delivered database), the static drop with 1 mW a
slice, the bank read and write timing and the clock-gating checks of the slice enables
(255.5 to 535.3 ps at placement). The count of crossings over bank 1's column came out
lower than the plan's 470, because the route guides count only the nets that cross on
M6 from side to side.

13 Repair of the function and pace
==================================

Verification of the delivered function found seven faults in the RTL shared by every
build. Their repair changed the candidate ring and the feedback unit, and the changed
plan (specification, sections 4.2 to 4.4) was reviewed once more by one review that
read only the requirements, the specification and the interface. The seven faults and
the review's six findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-59
     - serious
     - A1 = (-58, 2) rounds to R0 = (-60, 4): ties of the 4-pel rounding went away from zero, where H.266 8.5.2.14 takes them toward zero.
     - A non-negative component adds 1 and a negative one 2 before the floor.
     - ``directed`` case, block 289; model unit tests
   * - DR-60
     - serious
     - History Z, X, Y with A1 = X gave the merge list X, Y, Z: the two newest history entries were pruned against A1 and B1, where H.266 8.6.2.4 prunes the newest alone.
     - Only the newest entry is compared.
     - ``directed`` case, block 290
   * - DR-61
     - serious
     - With CTU 64 a vector 256 samples to the left was valid: the reach was 7 CTUs with CTU 64 and 31 with CTU 32.
     - The reach is 3 and 15 CTUs, the IBC reference buffer of H.266.
     - ``directed`` case, blocks 291 and 292
   * - DR-62
     - serious
     - A 4 x 4 IBC CU entered the history table, where H.266 8.6.2.1 updates it only for CUs larger than 16 samples.
     - A 4 x 4 CU leaves the table as it is.
     - ``directed`` case, block 293
   * - DR-63
     - serious
     - Blocks of 64, 1, 1 and 1 candidates in turn measured 91.73%: a ring write that met the read in its bank was refused, and the ingress has one cycle to spare a block.
     - The write skips the word as a hole in the other bank, and the read passes holes in the same cycle (specification 4.2). Conflicts no longer stall the ingress; a queue of 16 holes, against 8, took the mixed case from 99.77% to 100.78%.
     - ``make perf-cases`` (five cases of uneven blocks); ring probe
   * - DR-64
     - serious
     - Sixteen words of cost 1 behind a block of 256 candidates: the 9th to 16th waited for bypass entries that the engine frees only after that block's last map read, and the next block missed its bound by 2 cycles. An epoch of 33 write cycles ahead of sixteen small blocks missed it by 8.
     - 16 bypass entries and 5-bit epochs, with the age check at fifteen epochs; the entries' generation and epoch are checked once for all lanes, and y is compared in its five low bits (specification 4.3), which keeps the area within the fixed outline.
     - ``long_epoch`` and ``costly_epoch`` cases (``make perf-cases``); stall probe
   * - DR-65
     - serious
     - After a write of ``CTU`` between pictures, words of the previous picture still waiting were written under the new size, and the next picture's first block read them as its own.
     - Each word carries the CTU size of its picture, taken at the picture's first word, and the engine writes with it. Interface section 6 gives the rule in port terms.
     - ``config`` case, blocks 374 to 381
   * - DR-66
     - serious
     - A picture whose CU (0, 0) has no header: a ``CTU`` write sent after the previous picture's last block but after that CU's word leaves the picture on the old size, and its first block reads tile rows of the other size.
     - Interface section 6 requires a picture's writes to have their responses out before its first feedback word is sent, also when that CU has no header. The repaired rule needs it, and the hardware cannot tell which picture a write is meant for.
     - interface section 6 (input rule)
   * - DR-67
     - minor
     - An epoch of 42 write cycles sent against rule 3 fills the bypass past the next block's release, which then misses the latency bound by 5 cycles, with the bound's other conditions kept.
     - The bound of interface 9 is stated with rules 1 and 3 kept. Under rule 3 the wait of a release for a free entry is bounded by the due work, which the cases measure rather than derive.
     - ``long_epoch``, ``costly_epoch``; ``make pace-search``
   * - DR-68
     - minor
     - A dropped first word of a picture: the plan did not say whether it still sets the picture's CTU size.
     - The size is taken from the port register, whether the word then enters the queue or is dropped. Interface section 6 says so. A drop happens only when the pace rules are broken.
     - interface section 6
   * - DR-69
     - minor
     - Words received after reset before any picture's first word: the plan did not say when they take the CTU size.
     - Each takes the value in force when it is received (interface section 6).
     - interface section 6
   * - DR-70
     - minor
     - The plan gave no area for the change and no figures for the age check.
     - Specification 4.4 gives the cells, registers and the fill of the fixed core, and the age check's cycles in the workload and the ``stall`` case.
     - floorplan check; stall probe

Found sound by the review: the hole bookkeeping at the ring's wrap, at 126 and 127
words in use and at block boundaries; holes never adjacent; the 5-bit windows of the
age check, the write gate and the marks (entries span epochs b - 14 to b + 4 while a
block reads); no wait cycle between the engine, the issue, the queue and the bypass;
the five-bit y compare across generation wraps, CTU 32 and pictures one CTU row high;
and the plan's recomputed figures.

14 Scheduler's queue
====================

A block of 256 candidates followed by eight blocks of one candidate, repeated under
the workload conditions of interface 9, measured 68.01% in every build: the short
headers filled the scheduler's queue of eight while the long block was read, and the
next long block's candidates were held behind its header. The queue now holds 16
entries of 50 bits, and the header's neighbour fields and lambda travel in the reserved
bits of the ring words (specification, sections 4.2 and 4.4). The changed plan was
reviewed by one review that read only the requirements, the specification and the
interface. The fault and the review's seven findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 21

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-71
     - serious
     - Blocks of 256 candidates, each followed by eight blocks of one, measured 68.01%, and 128 followed by fourteen of 1 94.04%: eight short headers filled the queue of eight, and the ingress stopped in front of the next long header until the short blocks had issued.
     - A queue of 16 entries, the 15 short headers that rule 1 of interface 4.3 lets come between two long blocks and the next long one. An entry keeps 50 bits, and the header's other 74 bits ride in the ring words' reserved bits, since 16 whole headers filled 56.6% of the fixed core.
     - ``alternate_256_1x8``, ``alternate_256_1x14``, ``alternate_256_1x15``, ``alternate_128_1x14``, ``alternate_mixed_long`` (``make perf-cases``)
   * - DR-72
     - serious
     - The plan said the ingress stalls while sixteen headers and packets wait. Read as a stall of every beat, the sixteenth header's own candidates wait in ``alternate_256_1x15`` (85% by the review's model).
     - Only a header or packet beat waits for the queue, and candidate beats pass, as the RTL does (specification 4.2).
     - ``alternate_256_1x15``, 109.68%, with 16 entries in use
   * - DR-73
     - serious
     - The plan held the history snapshot through E + 2 on an issue spacing that its feedback-rate bullet gave as ``E(k-1) + m + 1``, where its own premises give ``E(k-1) + m``. Two one-word blocks could then issue a cycle apart, and the first would build its merge list from the second's snapshot.
     - The scheduler issues no block in the cycle after an issue, because the issued header leaves the queue's head only at the end of that cycle. The bullet now gives ``E(k-1) + m`` and ``E(k-1) + 2``, and an RTL assertion stops a simulation with issues in consecutive cycles (seen to fire with the spacing removed).
     - ring probe's issue count: 1,683 blocks in 26 runs issued two cycles after the previous with the history table changed between, 412 of them in ``workload``, with every result beat right (``make ring-probe``)
   * - DR-74
     - minor
     - Configuration packets take queue entries and wait until every earlier block is ranked, and the throughput condition of interface 9 did not exclude them. A block of one candidate and a packet in turn runs at about 21% with any queue size, by the review's model.
     - Interface 9 states the throughput condition with no packet between the blocks, as the latency bound already did. Packets are written between pictures.
     - interface section 9 (input rule)
   * - DR-75
     - minor
     - The plan named the new cases as measuring the queue bound, but its verification section did not list them or give their figures.
     - Specification 4.4 gives their figures and section 9 lists every perf case.
     - ``make perf-cases``
   * - DR-76
     - minor
     - The 12,045 um2 of 4.4 did not agree with the 8,918 um2 of standard cells in section 7.
     - The figure is the synthesized netlist with the six SRAMs, and 4.4 says so.
     - specification 4.4 and section 7
   * - DR-77
     - minor
     - A 50-bit entry cannot hold a packet with the 4-bit kind, and the plan did not give the entry's fields.
     - An entry keeps bits [1:0] of the kind, which tell the three kinds apart, and 4.4 gives every field with its bits.
     - specification 4.4
   * - DR-78
     - minor
     - The plan gave no mapping of the 74 header bits into the slots' reserved bits, nor what the ring probe compares there.
     - Specification 4.2 gives the mapping in a table. The ring probe compares each word read with the word written, header fields included.
     - ``make ring-probe``; ring faults

Found sound by the review: the bit counts (74 bits in 4 x 19 reserved bits, the
``valid`` bit untouched), the bound of 15 short blocks between two long ones under rule
1 and the workload conditions (16 entries measure as an unbounded queue in the review's
model, and 15 entries give 84%), freedom from deadlock with a full queue, the
overwritten reserved bits, which no port and no reader of the ring other than the
predictor builder sees, the first word of a block, which is always a written word since
holes are passed in the cycle in which the read reaches them, the loading of the header
fields behind the skid buffer, the section 7 figures and the latency budget.
