.. ----------------------------------------------------------------------------
.. integration.rst : notes for chip integration of ibc_rate
.. ----------------------------------------------------------------------------

===============================================
Ullmannite-IBC integration notes (``ibc_rate``)
===============================================

1 Block
=======

``ibc_rate`` is a flat hard block with one clock, ``clk``, and one supply pair, ``VDD``
and ``VSS``, on M9. Its signals use M1 to M7, so the parent may route over it on M8 and
M9 only where its own grid leaves room. The encoder SoC has four encoder cores with one
instance each. The ports and their protocols are defined in the interface document
(Ullmannite-IBC interface), and the function in the specification.

2 Pins and neighbours
=====================

The pin sides follow the neighbours, as given in the following table.

=============================  =====  ==========================================
Ports                          Edge   Neighbour
=============================  =====  ==========================================
``in_*``                       west   hash-match unit, abutting
``out_*``                      east   block-vector refinement stage
``fb_*``                       north  mode decision, across the core
``clk``                        south  within 5 um of the southwest corner, where
                                      the core's clock spine ends
``rst_n``, ``scan_*``          south  east of the first candidate bank
=============================  =====  ==========================================

3 Timing budgets
================

The block is closed against the budgets of the following table in the functional mode.
They count from the mean clock arrival at the block's registers, and each interface's
budget applies in both directions. Ports are timed with a ``BUFx4_ASAP7_75t_R`` driver
and a 5 fF load.

=========  ==================================  ==================================
Interface  Input delay max, min (ps)           Output delay max, min (ps)
=========  ==================================  ==================================
``in_*``   376, 0                              376, 0
``out_*``  424, 0                              424, 0
``fb_*``   518, 0                              none
=========  ==================================  ==================================

``rst_n`` passes a two-stage synchronizer and is sampled on rising edges of ``clk``, so
``clk`` must run while ``rst_n`` is low, for at least two rising edges. A shorter pulse,
or a reset given while ``clk`` is stopped, may be lost, and no port shows it (interface,
section 8). In the shift mode (``scan_en`` = 1, 4.0 ns) the scan ports are timed as the
shift constraints state.

4 Requirements on the production SRAMs
======================================

The layout uses the kit's FakeRAM views (``fakeram7_64x256`` and
``fakeregfile_128x64``), whose Liberty is typical only, so every timing and power figure
that involves them is an estimate. The production macros must meet the following.

* A read that meets a write of the same word in one cycle returns the old word
  (``fakeregfile_128x64``). The map relies on it.
* Pins, sizes and pin sides as in the FakeRAM LEF views, so that the floorplan holds.
* Power of at most 4 mW for each 64 x 256 and 2 mW for each 128 x 64 macro, the
  figures of the static drop analysis.

5 Power
=======

The static drop limit of the specification is 2% of the supply on each rail, for this
block alone. The parent's own drop adds to it, so the parent's share must be budgeted
from the same supply tolerance.

6 Test
======

All flip-flops are scan flip-flops in 16 chains, ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` = 1 at up to 250 MHz. The macros are not scanned. Clock gates
open while ``scan_en`` is 1.

7 Delivered views
=================

``make handoff`` writes the views of the delivered block under ``build/handoff/``, as
the following table lists. The delivered block is the leakage recovery ``ibc_rate_leak``
on the closed block ``ibc_rate`` (section 8).

=======================  ==============================================================
File                     Content
=======================  ==============================================================
``ibc_rate.gds``         layout, with the SRAMs as black boxes of their LEF outline
``ibc_rate.lef``         abstract
``ibc_rate.v``           netlist, without tap, decap and filler cells
``ibc_rate.spef``        parasitics, valid at SS and FF (the kit has one set of rules)
``ibc_rate_ss.lib``      timing model at SS, functional mode
``ibc_rate_ff.lib``      timing model at FF, functional mode
``ibc_rate_func.sdc``    stand-alone constraints of the functional mode
``ibc_rate_shift.sdc``   stand-alone constraints of the shift mode
``eco_leakage.txt``      leakage and Vt shares before and after the recovery
=======================  ==============================================================

The SPEF is extracted by the same open extractor and rules as in sign-off, so the
netlist, the SPEF and an SDC give the slack of the sign-off report. The SRAM paths
remain estimates, as section 4 states.

Each SDC can be read alone. It holds plain numbers in ps and fF and no sourced file,
variable or procedure. The clock is propagated through the block's tree. The budgets
of section 3 count from the mean clock arrival at the registers, and the file expresses
that reference as ``-reference_pin`` on the clock pin of one register, named in its
header. That register is the one whose propagated latency lies nearest the mean at SS
and at FF together. The timer then counts every budget from that pin's latency at
whichever corner is loaded, so one file serves both corners, whereas a fixed latency
figure would hold at one corner only. In a flat timing run of the parent, the pin name
takes the instance path in front.

The timing models are written from the delivered SPEF, one corner a session and
without the port driver. The clock is taken as ideal at the ``clk`` pin, and the arcs
include the internal clock latency. The delay arcs are nominal and take the parent's
own cell derates. The setup and hold arcs already include the block's 5% derates, so
the parent must not add a check derate (``-cell_check``) to the model. The models are
of the functional mode (``scan_en`` at 0), so scan shift across the boundary must be
timed flat with the shift SDC. Bits of ``out_data`` that the block holds at 0 are
driven by a tie cell and have no arcs.

``make handoff-check`` reads each SDC back with the netlist and SPEF alone, one corner
a session, and fails when its setup or hold WNS is more than 3 ps from the sign-off
report, or when the SDC sources a file or uses a variable. ``make model-check`` times
the ports through each model in a wrapper of one instance and flat on the netlist and
SPEF, both against the clock at the ``clk`` port, and fails when the worst slack of an
interface differs by more than 3 ps. Both checks pass on the views of every build
(``runs/queue_depth.rst``).

8 Delivered block
=================

The delivered block is the leakage recovery ``ibc_rate_leak`` on the closed block
``ibc_rate``, laid out from the RTL of release 1.9. Its figures are given in the
following table. They come from its sign-off run and the project's own checks
(``runs/queue_depth.rst``).

===============================  ==========================================================
Figure                           Value
===============================  ==========================================================
Die                              193.752 x 129.870 um (25,163 um2), core 191.592 x
                                 127.71 um at a margin of 1.08 um
Pin file                         ``ibc_rate.lef`` (abstract with every pin, its layer and
                                 the blockages of M1 to M9)
Placed cells                     58,822 standard cells (taps, fill and decap left out),
                                 of which 171 are spare cells, none of them wired in,
                                 and six SRAM macros
Scan                             16 chains of 864 and 865 flip-flops, 13,832 in all
Vt mix                           SLVT 2.7%, LVT 67.3%, RVT 30.0%
TT leakage                       104.3 uW in the standard cells (122.5 uW before the
                                 recovery), 773.4 uW in the SRAM views
Power at the workload            71.49 mW at TT (0.7 V, 25 C) and 1.06 GHz, of which
                                 45.74 mW in the SRAMs and 5.45 mW in the clock tree
Static drop of the block         1.17% on VDD and 1.46% on VSS, with ideal supplies on
                                 the M9 pins
Clock insertion delay, skew      301.2 and 29.9 ps at SS, 193.0 and 23.1 ps at FF
===============================  ==========================================================

The parent inherits the following limits.

* The static drop limit of section 5 is 2% of the supply on each rail for the block
  alone, and the block uses up to 1.46% of it with ideal supplies at its pins. The
  parent's grid and bumps must hold their own drop within the rest of the supply
  tolerance.
* The production SRAMs must meet section 4. Every figure above that involves them
  rests on their typical-only views.
* The clock pin must be driven so that the tree's insertion delay of the table holds.
  The timing models and the SDC take the block's own tree into account.

Nine groups of spare cells lie in the front end, the lanes and the ranker (specification
section 7). Each group holds three ``INVx2``, one ``BUFx4``, three ``NAND2x1``, three
``NOR2x1``, two ``AO22x1``, one ``AOI21x1``, one ``XOR2x1``, two ``SDFHx1`` and three
``TIELOx1`` that tie every input low. Outputs are open, and the spare flip-flops are on
no clock and in no chain. The spare gates are LVT and the spare flip-flops RVT after the
recovery. A change in metal alone disconnects the needed inputs from their tie net and
connects the spare cell, and a spare flip-flop takes its clock from the nearest leaf net
of the tree.

9 Release 1.1
=============

Release 1.1 closes design review DR-21, a wrap of the map's two-bit generation tag in
pictures one or two CUs wide per CTU row, which let a block accept vectors into units not
yet coded. The change is a rule in the feedback unit: a word with ``row_start`` = 1 waits
in the feedback queue while the write engine has a bypass entry left to start and the
entry that it started last is not of the current generation (specification 4.3). The
frozen RTL stays as released, and the build applies the change as a patch
(``eco/generation_wrap.patch``). The layout is the recovered database of release 1.0
with twelve of its spare gates wired in, in metal alone (``runs/eco_wrap.rst``).

The following table lists what changes for the integrator.

=======================  ===============================================================
Item                     Change
=======================  ===============================================================
Results                  the function of the specification, section 3, and its
                         reference model are unchanged. Release 1.0 departed from it in
                         pictures of one or two CUs a CTU row (DR-21), release 1.1 does
                         not
Throughput and latency   unchanged in pictures wider than two CUs a CTU row (every run
                         of the testbench list has release 1.0's cycle count). In
                         narrower pictures a row start can wait for the previous row's
                         map writes: a narrow-picture run takes 2.8% more cycles, and
                         20 of its 294 blocks exceed the latency bound of the interface,
                         section 9, by up to 38 cycles (``runs/wrap_fault.rst``)
Pins, outline, LEF       the same die, pins and pin order (sign-off frozen check), and
                         the same 490 pins in the LEF abstract. Its routing
                         obstructions differ where the new wires run
Netlist                  twelve spare cells of the group ``lanes2`` now carry logic; no
                         cell was added, moved, resized or removed, and 29 nets were
                         rerouted
Scan and clock           unchanged: no spare flip-flop is used, the 16 chains and the
                         tree are release 1.0's
Timing models            port arcs within 0.05 ps of release 1.0 at SS and 0.03 ps at
                         FF. The SS model's minimum period is 24.5 ps longer, since the
                         worst internal setup path lost that much slack (+12.4 ps
                         left)
=======================  ===============================================================

One limit found during this release stayed open in it: an epoch of sixteen feedback
words from CUs that each write several partly covered tiles can fill the queue faster
than the bypass empties, so the word bounds of release 1.1 did not prevent drops there
(design review DR-32). Release 1.2 closes it with the pace rules of section 10.

10 Release 1.2
==============

Release 1.2 changes no hardware: the RTL, the layouts, the constraints and the views of
release 1.1 stand. It replaces the no-drop bound of the feedback link by the three rules
of the interface, section 4.3, which the delivered block keeps as built. Mode decision,
or the logic in the parent that forwards its words to ``fb_valid`` and ``fb_data``, must
keep them. A sender that breaks them can lose words (DR-32) or, with releases more than
eight blocks ahead and costly CUs, stop the block for good (DR-33), which only a reset
clears.

The rules need the following state at the sender, all of it from the feedback words it
sends, the first header and the result beats at the output port. A block has finished in
the cycle in which its last result beat is taken (``out_valid``, ``out_ready``,
``out_data[3:0]`` = 1 and ``out_data[4]`` = 1).

=====================  ========  ===========================================================
State                  Width     Use
=====================  ========  ===========================================================
released - finished    4 bits    blocks whose release was sent (block 1 counts when its
                                 header has ``first`` = 1) and which have not finished; a
                                 release may go only while it is at most 7
block record           8 x 13    one entry for each such block, oldest first: the words
                       bits      sent since its release (5 bits, at most 16 for the oldest)
                                 and the cost of the words of the next epoch (8 bits). The
                                 entry is removed when the block finishes
P                      8 bits    pace count of rule 3, at most 4 + 16 x 8
=====================  ========  ===========================================================

In each cycle the sender first adds to P the cost recorded for the block that finished
in the previous cycle, if any. It may then send a word if P is at most 4, the oldest
block's word count is below 16 and, for a release, at most 7 blocks are in flight. A
word's cost is the number of 32 x 32 tiles, aligned to multiples of 32 luma samples,
that its CU overlaps without covering them, or 1. A word sent while the block before its
epoch is in flight (the newest entry's block) adds its cost to that entry, any other
word to P. At the end of the cycle P falls by one unless it is zero. Before the first
header has arrived the sender may send at most 16 words, whose costs are held in the
same way until the header arrives.

The block still flags and counts a dropped word in ``STATUS.fb_overflow`` and
``FB_DROPS``. A parent that keeps the rules can check both at the end of a picture.


11 Release 1.3
==============

Release 1.3 closes design review DR-33 in hardware. A block now issues only while no
bypass entry is seven or more epochs older than it, one epoch sooner than before, so the
write engine and the issue of blocks can no longer wait on each other for good
(specification 4.3 and 4.4). The frozen RTL stays as released, and the build applies the
change as a second patch (``eco/write_stall.patch``) after the generation-wrap patch. The
layout is the delivered database of release 1.1 with eleven more spare gates wired in,
in metal alone (``runs/eco_stall.rst``).

The following table lists what changes for the integrator.

=======================  ===============================================================
Item                     Change
=======================  ===============================================================
Feedback pace            rules 1 and 3 of the interface, section 4.3. Rule 2 (release
                         spacing) is needed by releases 1.0 to 1.2 only; a sender that
                         keeps it works with every release. Rules 1 and 3 were also
                         tightened for every release: a row-start word costs at least
                         2, the first header counts as arrived two cycles after its
                         beat or after the last response to the packets ahead of it,
                         and the counts start when the core reset ends
Results                  unchanged: every run of the testbench list gives release
                         1.2's beats and cycle counts with rule 2 kept
Throughput and latency   unchanged with rule 2 kept. Without it the workload measures
                         105.85% (105.42% with it), with the same latency margin of 9
                         cycles, and the workload with a word for every CU 106.53%
                         (106.70%) (``runs/stall_case.rst``)
Pins, outline, LEF       the same die, pins and pin order (sign-off frozen check)
Netlist                  eleven spare cells of the group ``lanes0`` now carry logic;
                         no cell was added, moved, resized or removed, and 18 nets
                         were rerouted
Scan and clock           unchanged: no spare flip-flop is used, and the 16 chains and
                         the tree are release 1.0's
Timing models            port arcs within 0.02 ps of release 1.1 at SS and FF. The SS
                         model's minimum period is 0.25 ps longer (+12.2 ps of
                         internal setup slack left)
Identification           ``ID`` still reads 0x4942_0104, so the block does not tell
                         release 1.3 from the earlier ones. A sender that must serve
                         every release keeps rule 2
=======================  ===============================================================

A sender to release 1.3 needs the state of the following table. It drops the count of
blocks in flight and the release check of section 10, but without rule 2 up to 17 blocks
can be released and not finished (16 words after the release of the oldest, each of
them a release), so its block record is deeper.

=====================  ========  ===========================================================
State                  Width     Use
=====================  ========  ===========================================================
block record           17 x 13   one entry for each block whose release was sent (block 1
                       bits      counts when its header has ``first`` = 1) and which has
                                 not finished, oldest first: the words sent since its
                                 release (5 bits, at most 16 for the oldest) and the cost
                                 of the words of the next epoch (8 bits). The entry is
                                 removed when the block finishes
P                      8 bits    pace count of rule 3, at most 4 + 16 x 8
packets ahead          8 bits    configuration packets taken before the first header after
                                 reset whose responses have not left; the header counts as
                                 arrived two cycles after its beat and after this count
                                 reaches zero
=====================  ========  ===========================================================

The cycle is that of section 10 without the check of blocks in flight: the sender adds
to P the cost recorded for the block that finished in the previous cycle, and may then
send a word if P is at most 4 and the oldest block's word count is below 16. A word
with ``row_start`` = 1 adds at least 2. The counts start in the first cycle after the
core reset ends (section 8 of the interface), and a sender to an earlier release keeps
the same packet count and row-start cost beside the state of section 10.

12 Speed grade at 1.2 GHz
=========================

The speed grade of release 1.4 is the same block closed at 0.833 ns (specification,
section 10). It has the function, ports, register map, macros, outline and pin positions
of the 1.06 GHz block, so it drops into the same slot of the core. Its delivered
database is the leakage recovery ``ibc_rate_fast_leak`` on the closed grade
``ibc_rate_fast``, and ``make fast-handoff`` writes its views under
``build/fast/handoff/`` with the file names of section 7. The grade is closed against
the budgets of the following table, in the functional mode and counted as in section 3.

=========  ==================================  ==================================
Interface  Input delay max, min (ps)           Output delay max, min (ps)
=========  ==================================  ==================================
``in_*``   332, 0                              332, 0
``out_*``  375, 0                              375, 0
``fb_*``   518, 0                              none
=========  ==================================  ==================================

The clock period is 0.833 ns at SS with the uncertainty of the 1.06 GHz block. The shift
mode is unchanged (4.0 ns). ``fb_*`` keeps its budget, because its route from mode
decision across the core does not get faster with the clock.

The following table lists what differs from the 1.06 GHz block of section 8. Figures
come from the sign-off runs of both grade levels and the project's own checks
(``runs/queue_depth.rst``).

=======================  ===============================================================
Item                     Speed grade
=======================  ===============================================================
Pins, outline, LEF       identical: every pin shape, the size and the macro class of
                         the abstract equal the 1.06 GHz block's (``make
                         fast-lef-check``)
Netlist                  synthesized anew at 0.833 ns, 50,596 cells (58,332 placed
                         standard cells with the scan, repair and spare cells)
Timing models            ``ibc_rate_ss.lib`` and ``ibc_rate_ff.lib`` hold the libraries
                         ``ibc_rate_fast_ss`` and ``ibc_rate_fast_ff``
Worst slack              +23.9 ps setup at SS, +5.9 ps hold at FF
Vt mix                   SLVT 7.5%, LVT 62.5%, RVT 30.0%
TT leakage               130.3 uW in the standard cells (150.2 uW before the
                         recovery), 773.4 uW in the SRAM views
Power at the workload    80.81 mW at TT and 1.2 GHz, of which 51.67 mW in the SRAMs
                         and 6.35 mW in the clock tree
Static drop              1.32% on VDD and 1.65% on VSS, with ideal supplies on the M9
                         pins
Clock insertion, skew    297.1 and 29.1 ps at SS, 187.7 and 20.7 ps at FF
Scan                     16 chains of 864 and 865 flip-flops on the same ports; the
                         chains hold the grade's own flip-flops in their own order
Spare cells              the nine groups of section 8, none in use
Identification           ``ID`` reads 0x4942_0104, as on the 1.06 GHz block
=======================  ===============================================================

Software cannot tell the grades apart, since the ``ID`` register reads the same in
both. The integrator tells them apart by the view set: the grade's Liberty libraries
are named ``ibc_rate_fast_ss`` and ``ibc_rate_fast_ff``, against ``ibc_rate_ss`` and
``ibc_rate_ff`` for the 1.06 GHz block. The feedback sender keeps pace rules 1 and 3 of
the interface, section 4.3, for both.

The drop limit is judged with the specification's SRAM estimates scaled to 1.2 GHz
(4.53 and 2.26 mW). The sign-off drop analysis adds each estimate to the power that the
SRAM's own view gives at the workload, 33.6 mW for the six macros, so the drop above is
computed with the workload's SRAM power and the estimates together, 51.7 mW in all. It
leaves 0.35 points of the 2% limit on VSS and 0.68 on VDD. The SRAM views are typical
only, so the figure is an estimate. A production SRAM that draws more than the
workload figure and the estimate together uses up that margin.

13 Compact derivative for the smaller slot
==========================================

The compact derivative of release 1.5 is the 1.06 GHz block in the smaller slot of the
cost-down part (specification, section 11): a 3:2 die of 176.31 x 118.26 um
(20,850 um2, against a slot of at most 21,000 um2), with the function, ports, register
map, macros, clock, modes and port budgets of the 1.06 GHz block and its four lanes. Its
delivered database is the leakage recovery ``ibc_rate_compact_leak`` on the closed
derivative ``ibc_rate_compact``, and ``make compact-handoff`` writes its views under
``build/compact/handoff/`` with the file names of section 7. The budgets and modes are
those of section 3, and the clock period is 0.943 ns at SS.

The slot is given in the following table, in um from the die's lower left corner. Every
pin is on its edge of release 1.0 (section 2), in the order of the 1.06 GHz block's pins
of the same release along that edge, and on the same layer with the same shape and the
same distance from the edge. Only the places
along the edges move, since the edges are shorter and the gap between the banks lies
lower. ``signoff/compact_slot.json`` holds every pin's shape, and the derivative's LEF
abstract gives the same.

==========================  =====================================================
Item                        Compact derivative
==========================  =====================================================
Die, core                   176.31 x 118.26 um; core 174.15 x 116.10 um at a
                            margin of 1.08 um, 430 rows of 3,225 sites
``in_*`` (258 pins, west)   M4 and M6, from 47.87 to 70.38 um, across the 22.44
                            um gap between the banks (47.90 to 70.34 um)
``out_*`` (130 pins, east)  M4 and M6, from 19.98 to 61.71 um
``fb_*`` (65 pins, north)   M5 and M7, from 78.42 to 155.86 um, over the lanes
``clk`` (south)             M7 at x = 2.576 um, within 5 um of the southwest
                            corner, as in release 1.0
``rst_n``, ``scan_*``       M5 and M7, from 38.35 to 171.42 um, east of the first
(34 pins, south)            bank
Supply                      VDD and VSS on the M9 straps of the grid, as in the
                            1.06 GHz block
Banks, maps                 banks on the west edge, 0 at the south edge and 1 at
                            the north edge, with no routing of the parent over
                            M1 to M4 there; maps in a row on the north edge
==========================  =====================================================

The following table lists what else differs from the 1.06 GHz block of section 8.
Figures come from the sign-off runs of both derivative levels and the project's own
checks (``runs/queue_depth.rst``).

=======================  ===============================================================
Item                     Compact derivative
=======================  ===============================================================
Netlist                  the 1.06 GHz block's RTL synthesized at 0.943 ns, 50,597 cells
                         (58,747 placed standard cells with the scan, repair and spare
                         cells)
Timing models            ``ibc_rate_ss.lib`` and ``ibc_rate_ff.lib`` hold the libraries
                         ``ibc_rate_compact_ss`` and ``ibc_rate_compact_ff``
Worst slack              +24.0 ps setup at SS, +5.7 ps hold at FF
Vt mix                   SLVT 4.3%, LVT 65.7%, RVT 30.0%
TT leakage               107.6 uW in the standard cells (126.1 uW before the
                         recovery), 773.4 uW in the SRAM views
Power at the workload    71.38 mW at TT and 1.06 GHz, of which 45.90 mW in the SRAMs
                         and 5.17 mW in the clock tree
Static drop              1.09% on VDD and 1.05% on VSS, with ideal supplies on the M9
                         pins
Clock insertion, skew    295.6 and 29.0 ps at SS, 186.3 and 21.4 ps at FF
Scan                     16 chains of 864 and 865 flip-flops on the same ports
Spare cells              the nine groups of section 8, none in use
Identification           ``ID`` reads 0x4942_0104, as on the 1.06 GHz block
=======================  ===============================================================

Software cannot tell the derivative from the other views, since the ``ID`` register
reads the same in every build. The integrator tells them apart by the view set: the
derivative's LEF abstract is 176.31 x 118.26 um, against 193.75 x 129.87 um for the
1.06 GHz block, the grade and the low-power build and 185.22 x 124.20 um for the
register-file derivative, and its Liberty libraries are named ``ibc_rate_compact_ss``
and ``ibc_rate_compact_ff``. The feedback sender keeps pace rules 1 and 3 of the
interface, section 4.3.

The drop limit is judged with the specification's SRAM estimates (4 and 2 mW). As in
section 12, the sign-off drop analysis adds each estimate to the power that the SRAM's
own view gives at the workload, so the figure above already holds the workload's SRAM
power, 45.9 mW for the six macros. It leaves 0.91 points of the 2% limit on VDD and
0.95 on VSS, against 0.83 and 0.54 for the delivered block. Where the maps stand
against the M9 straps of the smaller grid was not analysed. The SRAM views are typical
only, so the figure is an estimate.

14 Low-power build
==================

The low-power build of release 1.6 is the 1.06 GHz block with a clock gate on each SRAM
clock pin (specification, section 12). It has the function, ports, register map, macros,
clock, modes, port budgets, outline and pin positions of the 1.06 GHz block, so it drops
into the same slot, and its LEF abstract has release 1.0's footprint and the pins of
the 1.06 GHz block of the same release (``make
lp-lef-check``). Its delivered database is the leakage recovery ``ibc_rate_lp_leak`` on
the closed block ``ibc_rate_lp``, and ``make lp-handoff`` writes its views under
``build/lp/handoff/`` with the file names of section 7.

The following table lists what differs from the 1.06 GHz block of section 8. Figures
come from the sign-off runs of both levels and the project's own checks
(``runs/queue_depth.rst``).

=======================  ===============================================================
Item                     Low-power build
=======================  ===============================================================
Netlist                  the 1.06 GHz block's RTL with the clock-gate patch, synthesized
                         at 0.943 ns, 50,834 cells (58,923 placed standard cells with
                         the scan, repair and spare cells)
SRAM clocks              each SRAM clock pin behind its own ICGx8DC gate, open only in
                         the cycles in which its port is accessed, and open while
                         ``scan_en`` is 1
Timing models            ``ibc_rate_ss.lib`` and ``ibc_rate_ff.lib`` hold the libraries
                         ``ibc_rate_lp_ss`` and ``ibc_rate_lp_ff``
Worst slack              +34.3 ps setup at SS, +6.5 ps hold at FF
Vt mix                   SLVT 4.3%, LVT 65.7%, RVT 30.0%
TT leakage               113.8 uW in the standard cells (132.6 uW before the
                         recovery), 773.4 uW in the SRAM views
Power at the workload    57.24 mW at TT and 1.06 GHz, of which 31.46 mW in the SRAMs
                         and 5.53 mW in the clock tree
Static drop              0.71% on VDD and 0.89% on VSS, with ideal supplies on the M9
                         pins
Clock insertion, skew    334.2 and 60.3 ps at SS, 209.7 and 36.9 ps at FF
Scan                     16 chains of 864 and 865 flip-flops on the same ports
Spare cells              the nine groups of section 8, none in use
Identification           ``ID`` reads 0x4942_0104, as on the 1.06 GHz block
=======================  ===============================================================

The saving at the workload against the delivered 1.06 GHz block of section 8 is given
by part in the following table. The SRAM part holds the power of the SRAM views and the
specification's estimates, and the other standard cells are the rest of the total.

====================================  ===========  ===========  ==========
Part                                  1.06 GHz     Low-power    Change
====================================  ===========  ===========  ==========
SRAM views and estimates              45.74 mW     31.46 mW     -14.28 mW
Clock tree                            5.45 mW      5.53 mW      +0.08 mW
Other standard cells                  20.30 mW     20.25 mW     -0.05 mW
Total                                 71.49 mW     57.24 mW     -14.25 mW
====================================  ===========  ===========  ==========

The SRAM part of the saving rests on the kit's views, which charge the full clock
energy of 1.345 pJ on each edge of the clock pin, whether the port is accessed or not.
A production SRAM that stops its own clock when it is not selected already saves part
of that, so it saves less from the outer gate, and every power figure that touches the
SRAMs is an estimate. A production SRAM for this build must also hold its read data and
its state while its clock is stopped between accesses, and accept a clock that stops
and starts at any cycle boundary (the gate passes whole pulses only).

Software cannot tell the low-power build from the other views, since the ``ID``
register reads the same in every build. The integrator tells them apart by the Liberty
libraries' names, ``ibc_rate_lp_ss`` and ``ibc_rate_lp_ff``, since the abstract is the
same size as the 1.06 GHz block's.

15 Derivative with register-file banks
======================================

The derivative of release 1.7 is the low-power build of section 14 with each candidate
bank built from four 64 x 64 two-port register files (specification, section 13), for
the parts of the SoC whose memory library has no 64 x 256 SRAM. It has the function,
ports, register map, clock, modes and port budgets of the low-power build, cycle for
cycle at the ports, and a smaller outline of its own. Its delivered database is the
leakage recovery ``ibc_rate_rf_leak`` on the closed derivative ``ibc_rate_rf``, and
``make rf-handoff`` writes its views under ``build/rf/handoff/`` with the file names of
section 7.

The outline and pins are given in the following table, in um from the die's lower left
corner. Every pin is on its edge of release 1.0 (section 2), in the order of the
1.06 GHz block's pins of the same release along that edge, with the shape of release
1.0's pins on its layer. The west pins are all on
M6, since the slices under the west edge block M1 to M4. ``signoff/rf_slot.json`` holds
every pin's shape, and the derivative's LEF abstract gives the same.

==========================  =====================================================
Item                        Derivative
==========================  =====================================================
Die, core                   185.22 x 124.20 um (23,004 um2); core 183.06 x
                            122.04 um at a margin of 1.08 um, 452 rows of 3,390
                            sites
``in_*`` (258 pins, west)   M6, from 12.82 to 120.91 um, over bank 0's column
``out_*`` (130 pins, east)  M4 and M6, from 20.94 to 64.85 um
``fb_*`` (65 pins, north)   M5 and M7, from 84.05 to 161.49 um, over the lanes
``clk`` (south)             M7 at x = 2.96 um, within 5 um of the southwest corner
``rst_n``, ``scan_*``       M5 and M7, from 43.79 to 180.20 um, east of the banks
(34 pins, south)
Supply                      VDD and VSS on the M9 straps of the grid
Macros                      two columns of four register files on the west edge,
                            from x = 1.08 to 39.79 um and y = 10.85 to 123.09 um,
                            with no routing of the parent over M1 to M4 there; map
                            copies in a row on the north edge
==========================  =====================================================

The macros are listed in the following table.

==============================  ======================  =========  =============
Instance                        Macro                   Count      Size (um)
==============================  ======================  =========  =============
``u_cand_buf.u_bank0`` and      ``fakeregfile_64x64``   8          8.36 x 28.00
``u_bank1``, ``u_slice0`` to 3
``u_lane_0`` to ``3.u_map``     ``fakeregfile_128x64``  4          8.36 x 33.60
==============================  ======================  =========  =============

The following table lists what else differs from the low-power build. Figures come
from the sign-off runs of both levels and the project's own checks
(``runs/queue_depth.rst``).

=======================  ===============================================================
Item                     Derivative
=======================  ===============================================================
Netlist                  the low-power build's RTL with the register-file patch,
                         synthesized at 0.943 ns, 50,530 cells (59,404 placed standard
                         cells with the scan, repair and spare cells)
SRAM clocks              each of the 24 register-file clock pins behind its own ICGx8DC
                         gate, open only in the cycles in which its port is accessed,
                         and open while ``scan_en`` is 1
Timing models            ``ibc_rate_ss.lib`` and ``ibc_rate_ff.lib`` hold the libraries
                         ``ibc_rate_rf_ss`` and ``ibc_rate_rf_ff``
Worst slack              +15.9 ps setup at SS, +6.5 ps hold at FF
Vt mix                   SLVT 3.0%, LVT 67.0%, RVT 30.0%
TT leakage               106.6 uW in the standard cells (124.8 uW before the
                         recovery), 1,546.8 uW in the register-file views
Power at the workload    70.54 mW at TT and 1.06 GHz, of which 44.74 mW in the macros
                         and 5.51 mW in the clock tree
Static drop              0.83% on VDD and 0.81% on VSS, with ideal supplies on the M9
                         pins
Clock insertion, skew    317.6 and 45.1 ps at SS, 199.2 and 30.7 ps at FF
Scan                     16 chains of 864 and 865 flip-flops on the same ports
Spare cells              the nine groups of section 8, none in use
Identification           ``ID`` reads 0x4942_0104, as on the 1.06 GHz block
=======================  ===============================================================

The power at the workload by part is given in the following table, counted as in
section 14.

====================================  ===========  ===========
Part                                  Low-power    Derivative
====================================  ===========  ===========
Macro views and estimates             31.46 mW     44.74 mW
Clock tree                            5.53 mW      5.51 mW
Other standard cells                  20.25 mW     20.29 mW
Total                                 57.24 mW     70.54 mW
====================================  ===========  ===========

The macros' part is by the kit's views, which charge 2.69 pJ for each cycle in which a
clock pin is clocked, whatever the macro's size, so a beat written into four slices
costs four times a beat written into one SRAM. A production register file's access
energy falls with its size, so the macros' part is an estimate that a production
register file would lower. The static drop is judged with 1 mW for each 64 x 64
register file and 2 mW for each map copy, the plan's estimates. A production register
file for this derivative must hold its read data between reads and its state while its
clocks are stopped, and accept clocks that stop and start at any cycle boundary.

The derivative's power goal of at most 69.5 mW, the power of the delivered 1.06 GHz
block before release 1.8, is missed and listed, so the derivative is not signed off.
On the same workload it draws 0.95 mW less than the delivered 1.06 GHz block of
section 8.

Software cannot tell the derivative from the other views, since the ``ID`` register
reads the same in every build. The integrator tells it apart by the view set: its LEF
abstract is 185.22 x 124.20 um, against 193.75 x 129.87 um for the 1.06 GHz block, the
grade and the low-power build and 176.31 x 118.26 um for the compact derivative, and its
Liberty libraries are named ``ibc_rate_rf_ss`` and ``ibc_rate_rf_ff``.

The derivative's timing models agree with flat timing of the delivered netlist and SPEF
within 0.5 ps on every interface at SS and within 0.1 ps at FF (``make
rf-model-check``).

16 Release 1.8
==============

Release 1.8 repairs seven faults of the RTL that every earlier build shared (design
review, section 13), and every build is laid out anew from the repaired RTL. The ports,
the register map and the pin edges and order stay as they were, and the feedback sender
keeps pace rules 1 and 3 of the interface, section 4.3, as for release 1.3. The
following table lists what changes for the integrator.

=======================  ===============================================================
Item                     Change
=======================  ===============================================================
Results                  differ from release 1.7 wherever a repair applies. 4-pel
                         predictors round ties toward zero, only the newest history
                         entry is pruned against A1 and B1, the reach to the left is 3
                         CTUs with CTU 64 and 15 with CTU 32, a 4 x 4 CU leaves the
                         history table as it is, and each feedback word is written
                         into the map with its own picture's CTU size
Register writes          the writes of ``CTU``, ``PIC_W`` and ``PIC_H`` for a picture
                         must be taken after the last block of the previous picture,
                         and their responses must have left before the picture's first
                         feedback word is sent, also when CU (0, 0) has no header
                         (interface, section 6)
Throughput and latency   the sustained workload measures 116.31% against 105.42%, with
                         a latency margin of 9 cycles. Ring bank conflicts no longer
                         stall the ingress. A block of 128 or 256 candidates followed
                         by eight or more blocks of one candidate still falls below
                         100% in release 1.8. Section 17 gives what release 1.9 keeps
Power                    71.66 mW at the workload for the delivered 1.06 GHz block,
                         against 69.5 mW for release 1.7's, because the same work ends
                         9.4% sooner. The other builds' figures are in sections 12 to
                         15
Views                    every build has a new GDS, netlist, SPEF, LEF abstract,
                         timing models and stand-alone SDC. The 1.06 GHz block, the
                         grade and the low-power build keep their die and macros, and
                         their pins keep their edges and order; take each pin's place
                         from the new abstract
Compact derivative       the same die and macros. The pins keep their edges, order,
                         layers and shapes and move along the edges (section 13)
Register-file            a die of 185.22 x 124.20 um (23,004 um2) against 184.41 x
derivative               123.66 um (22,804 um2). The pins keep their edges and order
                         and move along the edges (section 15)
Spare cells              none in use in any build. The generation-wrap and stall
                         changes of releases 1.1 and 1.3 are in the RTL, and their
                         ECOs are no longer delivered
Identification           ``ID`` still reads 0x4942_0104, so software cannot tell release
                         1.8 from the earlier ones (DR-42)
=======================  ===============================================================

17 Release 1.9
==============

Release 1.9 repairs the scheduler's queue, which every earlier build shared (design
review, section 14), and every build is laid out anew. The ports, the register map
and the results stay as they were, and the feedback sender keeps pace rules 1 and 3 of
the interface, section 4.3, as for release 1.8. The following table lists what changes for the
integrator.

=======================  ===============================================================
Item                     Change
=======================  ===============================================================
Results                  unchanged: every result beat equals that of release 1.8 for
                         the same streams
Throughput and latency   the sustained workload measures 116.63% with a latency margin
                         of 9 cycles. Every case of uneven blocks keeps at least
                         103.56%, a block of 128 or 256 candidates followed by up to
                         fifteen blocks of one candidate among them (107.12% to
                         118.87%), and long or costly epochs keep margins of 6 to 9
                         cycles (``runs/queue_depth.rst``)
Input rules              the throughput of interface section 9 is promised with no
                         configuration packet between the blocks, because a packet
                         waits until every earlier block is ranked, as in every
                         release. Bits [127:120], [191:173] and [255:237] of
                         ``in_data`` are read in no beat, and the interface still
                         requires every reserved bit to be 0
Power                    71.49 mW at the workload for the delivered 1.06 GHz block, of
                         which 45.74 mW in the SRAMs, against 71.66 mW in release 1.8
Views                    every build has a new GDS, netlist, SPEF, LEF abstract,
                         timing models and stand-alone SDC. The 1.06 GHz block, the
                         grade and the low-power build keep their die, macros and pin
                         edges, and their pins move along the edges and change their
                         order there, so each pin's place must be taken from the new
                         abstract. The compact and register-file derivatives keep
                         their die, macros and pin edges, and their pins move along
                         the edges in the order of the 1.06 GHz block of release 1.9,
                         so each pin's place must be taken from the new abstract
Identification           ``ID`` still reads 0x4942_0104, so software cannot tell release
                         1.9 from the earlier ones (DR-42)
=======================  ===============================================================
