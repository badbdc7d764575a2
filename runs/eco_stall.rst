.. ----------------------------------------------------------------------------
.. eco_stall.rst : run record of the stall ECO
.. ----------------------------------------------------------------------------

========================
Stall ECO (release 1.3)
========================

The ECO closes design review DR-33 on the delivered database of release 1.1
(``eco_wrap``) in metal alone. Eleven spare gates of the lane group ``lanes0`` are wired
into the feedback unit's age check, 32 existing pins are moved to their outputs, and the
changed nets are routed. No cell is added, moved, resized or removed. The stage is ``make
eco-stall`` (``flow/eco_stall.tcl``), its GDS ``make eco-stall-gds``, and its sign-off
configuration ``signoff/ibc_rate_stall.toml``. The figures below come from the layout
built on commit 539c69e and its sign-off run with ``--record`` on commit e41a004
(``make signoff-stall SIGNOFF_FLAGS=--record``), which gave SIGNOFF PASS with 30 checks
passed. The release run record (``signoff_release.rst``) repeats them from an empty
build folder.

1 Change
========

The patch (``eco/write_stall.patch``), applied after the generation-wrap patch, takes
the age of each bypass entry against ``age_limit = age_block + 1``, the block after the
one that may issue next, so that an unwritten entry of epoch e holds block e + 7
(specification 4.3 and 4.4). The cause and the case that shows the stall on release
1.2 are in ``stall_case.rst``.

The other side of the wait, the engine's window (``pick_lag < 8``), could have been
widened to take an entry while the last map read is e + 7. Its 4-bit compare then tells
a due entry from one that waits only while at most seven blocks lie between issue and
their last map read, one fewer than now, and its go signal drives about fifty loads
with 86 ps of setup slack at SS. The age check ends at a register with 313 ps of slack,
and holding it one epoch sooner only narrows the range of ages that its compare and the
lanes' bypass compare see, so the change was made there.

In the netlist the four bits of ``age_block`` are existing nets, each with nine loads:
the next-block register's input and one input of each of the eight entries' age
subtractors (an OR2, two MAJ2 and a full adder each). Their functions of the
next-block register and the issue register were read from the netlist over all 32
states, and each net is exactly its bit of ``age_block``. The change adds one to the
four bits in spare gates and moves the 32 subtractor pins to the sums:

    ``limit0 = !age0``, ``limit1 = age1 ^ age0``, ``limit2 = age2 ^ (age1 & age0)``,
    ``limit3 = age3 ^ (age2 & age1 & age0)``

The next-block register keeps the age bits. The spare cells used are given in the
following table.

================  ===========  =====================================================
Spare cell        Cell         Function
================  ===========  =====================================================
spare_lanes0_3    INVx2        bit 0 of the limit
spare_lanes0_16   XOR2x1       bit 1 of the limit
spare_lanes0_7    NAND2x1      carry into bit 2, inverted
spare_lanes0_5    INVx2        carry into bit 2
spare_lanes0_4    INVx2        bit 2 of the age, inverted
spare_lanes0_13   AO22x1       bit 2 of the limit
spare_lanes0_8    NAND2x1      carry into bit 3, inverted
spare_lanes0_10   NOR2x1       carry into bit 3
spare_lanes0_11   NOR2x1       bit 3 of the age, inverted (both inputs on one net)
spare_lanes0_14   AO22x1       bit 3 of the limit, at the group
spare_lanes0_6    BUFx4        bit 3 of the limit, driven back to the subtractors
================  ===========  =====================================================

The group holds one XOR2 and no tie to logic one, so the upper bits are sums of
products in an AO22 each. The other eight cells of the group (a NAND2, a NOR2, the
AOI21, two flip-flops and the three tie cells) stay as placed, the flip-flops and the
logic tied low. No spare flip-flop is used, so the clock tree and the 16 scan chains are
those of release 1.0.

2 Spare group and timing
========================

The age subtractors lie at x 98 to 103 um, y 82 to 87 um. The nearest group,
``lanes2`` (25 um), has only a buffer and an AOI21 left after release 1.1. The next
three lie about 62 to 66 um away: ``lanes0`` straight below at y 22 um, ``front1`` at
x 58 to 65 um, y 58 um, and ``front2`` at x 53 to 60 um, y 105 um. The path before the
change ends at the age-check register with 313.1 ps of setup slack at SS, so the new
path could cross that distance twice. The attempts are given in the following table,
from the sign-off command's slack run (``--only slack``) and its SS parasitics.

====  ==========================================  ==========  ======================================
Try   Mapping                                     Setup (ps)  Worst path through the change
====  ==========================================  ==========  ======================================
1a    ``lanes0``, ten gates                       +62.5       ``issue_reg`` to ``bypass_age_ok``:
                                                              the bit 3 AO22x1 drives 24.8 fF back
                                                              to the eight full adders (153 ps),
                                                              whose sum input then takes 147 ps
1b    ``front1``, ten gates                       +62.1       the same path
1c    ``front2``, ten gates                       +61.4       the same path
2     ``lanes0``, the group's BUFx4 after the     +143.8      ``issue_reg`` to ``bypass_age_ok``
      bit 3 AO22                                              through bit 2's AO22x1 (15.8 fF,
                                                              117 ps)
====  ==========================================  ==========  ======================================

The three groups gave the same path and slack within 1.1 ps, so the group was chosen by
distance and slack: ``lanes0``. The buffer of the second try took the long wire off the
weakest driver on the path that enters the subtractors last, through their full
adders' slow sum input, and gained 81 ps. The worst paths through the new gates in the
recorded sign-off are given in the following table (functional mode).

=====================  ================  ===============  ==========================================
Through                Setup SS (ps)     Hold FF (ps)     Setup path
=====================  ================  ===============  ==========================================
limit bit 0 (INV)      +197.7            +179.8           ``issue_reg`` to ``bypass_age_ok``
limit bit 1 (XOR)      +178.2            +180.6
limit bit 2 (AO22)     +143.8            +173.8
limit bit 3 (BUF)      +155.0            +146.4
=====================  ================  ===============  ==========================================

The worst setup path of the block is still release 1.1's, ``queue_read_sel[6]`` to
``history_entry[3][13]`` through the head-row AND3x1, at +12.2 ps (+12.4 in release
1.1). Its 0.2 ps loss comes from coupling of the new wires in extraction, as the path
does not cross the change. Hold is +5.9 ps at FF, as before.

3 Routing
=========

The changed nets were routed by an incremental global and detailed route of the
delivered database, after their old wires were removed. The router finished with no
violation, and the antenna check found none. The routed DEF was compared with the start,
net by net. Eighteen nets changed, as given in the following table, and no component
changed.

=========================  =====  =========================================================
Nets                       Count  Change
=========================  =====  =========================================================
New nets of the spare      11     ``eco_stall_*``
cells
Tapped nets                4      ``_036398_``, ``_036402_``, ``_036404_``, ``_036406_``
                                  (the age bits): a new load at the group, eight
                                  subtractor pins moved off each
Tie nets of the group      3      ``spare_lanes0_tie0`` to ``tie2``, loads removed
Neighbours                 0
=========================  =====  =========================================================

4 Figures before and after
==========================

The figures of the delivered database of release 1.1 and of the ECO database are given
in the following table, from their sign-off runs.

==============================  =======================  =======================
Figure                          Release 1.1              ECO
==============================  =======================  =======================
Setup, func, SS                 +12.4 ps                 +12.2 ps
Hold, FF                        +5.9 ps                  +5.9 ps
Age check, setup SS             +313.1 ps                +143.8 ps
Insertion delay SS, TT, FF      308.0, 233.1, 193.6 ps   308.0, 233.1, 193.7 ps
Skew SS, TT, FF                 44.2, 33.2, 28.0 ps      44.2, 33.2, 28.0 ps
Static drop, worst rail         1.46 %                   1.46 %
Vt shares SLVT, RVT             2.90 %, 30.00 %          2.90 %, 30.00 %
Power at the workload, TT       69.46 mW                 69.46 mW
Wire length                     421,808 um               422,331 um
Die                             25,163 um2               25,163 um2
Mutants caught (sign-off draw)  93.3 %                   96.7 %
Cells added, removed, moved,    0, 0, 0, 0 (of release   0, 0, 0, 0
resized                         1.1)
Nets rerouted                   29 (of release 1.1)      18
==============================  =======================  =======================

The insertion delay at FF differs by 0.1 ps because the new wires couple to the tree's
leaf nets in extraction. The sign-off draw of mutants now catches the bypass age check
held true, which the stall case reaches (``stall_case.rst``, section 7). The other two
survivors are those of release 1.1. Every other check of the configuration passed:
structure, crossings, frozen, equivalence with the synthesized twice-patched RTL, the
RTL check, routing, DRC, LVS, grid, static drop, parasitics, electrical limits, the
corners and the planted faults of the own checks, which ran on the new database with the
twice-patched RTL in the reset check. The own checks passed there too: insertion delay
and skew, Vt shares, scan shift of the 16 chains and the four-state reset of the RTL and
the netlist. The equivalence of the ECO netlist with the twice-patched RTL was also
proven by ``make equivalence-stall``.

5 Hand-off views
================

From release 1.3, ``make handoff`` writes the views from the stall ECO's database, and
the read-back takes the reference slack from ``build/signoff/ibc_rate_stall/report.json``.
Run on the recorded database (commit 34a1dbf), the read-back of each mode's SDC with the
delivered netlist and SPEF came within 0.6 ps of sign-off at both corners, and the
model check within 0.3 ps of the flat block on every interface. ``model_diff.py``
compared the models with those of release 1.1 arc by arc: all 899 arcs are in both, the
port arcs differ by at most 0.02 ps at SS and at FF, and the SS model's minimum period
is 0.25 ps longer, as the internal setup slack fell by that much. The LEF abstract keeps
its pins, and the SDC of each mode is unchanged.
