.. ----------------------------------------------------------------------------
.. eco_wrap.rst : run record of the generation-wrap ECO
.. ----------------------------------------------------------------------------

==================================
Generation-wrap ECO (release 1.1)
==================================

The ECO closes design review DR-21 on the recovered database of release 1.0 in metal
alone. Twelve spare gates of the lane group ``lanes2`` are wired into the feedback unit's
pop logic and in front of two register pins, three existing pins are moved to new nets,
and the changed nets are routed. No
cell is added, moved, resized or removed. The stage is ``make eco-wrap``
(``flow/eco_wrap.tcl``), its GDS ``make eco-wrap-gds``, and its sign-off configuration
``signoff/ibc_rate_wrap.toml``. The figures below come from the layout built on commit
cdf4f87 and its whole sign-off run; the release run record (``signoff_release.rst``)
repeats them from an empty build folder.

1 Change
========

The patch (``eco/generation_wrap.patch``) holds a row-start feedback word in the queue
while the write engine has an entry left to start and the entry that it started last
(``write_tag[2:1]``, reset with the generation counter) is not of the current
generation (specification 4.3). In gates:

    ``hold = head_row & pick_valid & (write_tag[2:1] != generation)``

The pop of the queue is one AO21 (``_052932_``), ``pop_n = (A1 & A2) | B``, whose B
input is the early term that no word may leave (queue empty, bypass full or no first
header). B now takes ``B | hold`` from a spare AO22, so the late epoch inputs of the pop
keep their path. The two generation bits of ``write_tag`` take the patch's synchronous
reset in front of their D pins. The taps are existing nets, named in the stage with the cell pin that
drives them, which the stage checks before it changes anything. They were found by
matching the functions of the netlist's nets, over random register states, with the
patch's signals, and the equivalence checks prove the result against the patched RTL.

The spare cells used are given in the following table. The group lies at x 105.2 to
112.0 um, y 63.45 um, about 25 um from the pop logic (x 86 to 100 um, y 84 to 89 um).
It is the nearest of the nine groups. No spare flip-flop is used, so the clock tree and
the 16 scan chains are those of release 1.0.

================  ===========  =====================================================
Spare cell        Cell         Function
================  ===========  =====================================================
spare_lanes2_16   XOR2x1       bit 0 of the tag and the generation differ
spare_lanes2_3    INVx2        bit 1 of the tag
spare_lanes2_7    NAND2x1      bit 1 of the generation set, of the tag clear
spare_lanes2_8    NAND2x1      bit 1 of the tag set, of the generation clear
spare_lanes2_9    NAND2x1      bit 1 differs
spare_lanes2_10   NOR2x1       tag and generation equal
spare_lanes2_4    INVx2        tag and generation differ
spare_lanes2_11   NOR2x1       head word starts a row and an entry is left to start
spare_lanes2_13   AO22x1       B input of the pop: no pop, or hold
spare_lanes2_14   AO22x1       bit 0 of the tag's next value, cleared by reset
spare_lanes2_5    INVx2        bit 1 of the tag's next value, inverted
spare_lanes2_12   NOR2x1       bit 1 of the tag's next value, cleared by reset
================  ===========  =====================================================

The other seven cells of the group (one buffer, one AOI21, two flip-flops and their
three tie cells) stay tied low, with each tie cell still driving one of them.

The sign-off configuration keeps base layers, placement, clock tree, ports, pins, pin
order and outline frozen against the recovered DEF. Wiring the spare cells in changes
none of these items, so the frozen check passed with no ``except`` entry, and the
configuration names none.

2 Routing
=========

The changed nets were routed by an incremental global and detailed route of the
recovered database, after their old wires were removed. The router finished with no
violation after one repair pass, and the antenna check found none. The routed DEF was
compared with the start, net by net. Twenty-nine nets changed, as given in the
following table, and no component changed.

=========================  =====  =========================================================
Nets                       Count  Change
=========================  =====  =========================================================
New nets of the spare      12     ``eco_wrap_*``
cells
Tapped nets                12     a new load: ``_010964_``, ``_010965_`` (tag QN),
                                  ``_010452_``, ``_010453_``, ``_036137_`` (generation),
                                  ``_036516_`` (entry left), ``_034614_`` (head row,
                                  inverted), ``net1201``, ``net1207`` (reset); a pin
                                  moved off: ``_016259_`` (the AO21's B input),
                                  ``_036992_`` and ``_036997_`` (the tag's D pins)
Tie nets of the group      3      ``spare_lanes2_tie0`` to ``tie2``, loads removed
Neighbours                 2      ``_047176_`` hops over a new wire on M6 and M7 for
                                  0.5 um, and one M4 segment of ``_049926_`` ends 0.144 um
                                  further east
=========================  =====  =========================================================

The two neighbours were moved by the router to clear spacing to the new wires. The
stage cannot hold them in place, so the goal on ``nets_rerouted`` counts them.

3 Timing
========

Two mappings of the first rule of the change (the generation of the oldest entry that
the write engine has still to start) missed setup at SS on the spare cells, and a third
mapping, with the rule on a register, met it. The reset of the register's generation
bits was added to the third mapping afterwards (design review DR-29) and left its slack
unchanged. They are given in the following table.

====  ==============================================  ==========  ========================================
Try   Mapping                                         Setup (ps)  Worst path
====  ==============================================  ==========  ========================================
1     first rule, eight cells, the AO22 drives the    -68.5       ``pick_sel[0]`` to ``queue_count[4]``:
      pop's six loads                                             the generation mux (OR3x1) drives 40 um
                                                                  to the group (104 ps), four spare gates,
                                                                  43 um back to the loads
2     first rule, two AO22 stages so the mux output   -46.0       ``queue_read_sel[6]`` to the scheduler's
      passes one gate, spare BUFx4 on the way back                clock gate: the head-row inverter
                                                                  (INVx1, 17 fF) and five spare gates;
                                                                  the mux path still -33.3
3     tag register instead of the mux, head row       +12.4       ``queue_read_sel[6]`` to
      from its inverted source, hold into the AO21's              ``history_entry[3][13]``: the head-row
      B input                                                     AND3x1 now drives 14.9 fF (6.2 before)
====  ==============================================  ==========  ========================================

The cause of the misses was the 25 to 45 um between the pop logic and the nearest
group, which the pop path crossed twice. The third mapping keeps the pop's late inputs
off the new wires, and compares a register with the generation, so that only the head
row (from the queue's one-hot read) arrives late at the group. The rule that it
implements holds a row-start word slightly longer than the first, in the cycles between
the end of an older entry and the start of the next, and closes the wrap as well
(specification 4.3). The fallback of new cells in free sites was not needed.

The worst paths through the new gates are given in the following table, from the
sign-off parasitics, functional mode.

================  ================  ===============  ===========================================
Through           Setup SS (ps)     Hold FF (ps)     Setup path
================  ================  ===============  ===========================================
tag compare       +114.7            +126.6           ``generation[1]`` to ``queue_count[4]``
(7 cells)
row and hold      +36.2             +123.4           ``queue_read_sel[6]`` to the scheduler's
(NOR2, AO22)                                         clock gate enable
tag reset         +126.2            +84.1            the tag's next value to its D pin
(3 cells)
================  ================  ===============  ===========================================

4 Figures before and after
==========================

The figures of the recovered database (release 1.0) and of the ECO database are given in
the following table.

==============================  =======================  =======================
Figure                          Release 1.0              ECO
==============================  =======================  =======================
Setup, func, SS                 +37.1 ps                 +12.4 ps
Hold, FF                        +5.9 ps                  +5.9 ps
Insertion delay SS, TT, FF      308.0, 233.1, 193.6 ps   308.0, 233.1, 193.6 ps
Skew SS, TT, FF                 44.4, 33.3, 28.1 ps      44.2, 33.2, 28.0 ps
Static drop VDD, VSS            1.17 %, 1.46 %           1.17 %, 1.46 %
Vt shares SLVT, RVT             2.90 %, 30.00 %          2.90 %, 30.00 %
Power at the workload, TT       69.7 mW                  69.7 mW
Die                             25,163 um2               25,163 um2
Cells added, removed, moved,    n/a                      0, 0, 0, 0
resized
Nets rerouted                   n/a                      29
==============================  =======================  =======================

The skew differs by 0.2 ps or less because the new wires couple to the tree's leaf nets
in extraction. Every other check of the configuration passed: structure, crossings,
frozen, equivalence with the synthesized patched RTL, the RTL check, routing, DRC, LVS,
grid, static drop, parasitics, electrical limits and the corners.
