.. ----------------------------------------------------------------------------
.. clock_trunk.rst : routed clock trunk and its wide-wire rule
.. ----------------------------------------------------------------------------

====================================
Run record: clock trunk wiring rule
====================================

The trunk carries ``clk`` from the pin near the southwest corner along the clock strip
and north to the root, about 150 um in three nets between ``BUFx24`` buffers. It was
meant to run at double width and double spacing. The routed layout of the first sign-off
(``layout_first.rst``) did not have that rule on any long run.

Cause
=====

The routed segments of the first layout were read from its DEF. Two causes showed.

* The trunk rule was assigned before clock tree synthesis. The tree builder added its
  own root buffer beside the pin and put its own rule (minimum width, double spacing)
  on every trunk net, which replaced the trunk rule. Only the 2 um stub from the pin to
  that buffer kept the trunk rule, and it was all pin access, so it came out as taper.
* Double width is not a legal width in the kit. The width tables of the technology LEF
  allow 24, 120, 216 nm and up on M4 and M5, and 32, 160, 288 nm and up on M6 and M7.
  With the rule put back on the trunk nets, the router reported::

      [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width
      and are written as taper, without the rule's spacing, since the cuts under them
      have to be as wide as the metal, or the layer's table of widths lacks theirs.

Fix
===

The rule is now created and assigned after the tree is built, on every net from the
tree builder's buffer at the pin to the root (``flow/cts.tcl``). It takes the first wide
width of each table, 120 nm on M4 and M5 and 160 nm on M6 and M7, with the kit's
wide-metal spacing of 72 nm, which is at least twice the minimum spacing. The 2 um stub
from the pin stays at minimum width, because a wide wire on the M7 pin left one
rectangle-only violation that the router could not remove in 16 rounds. With that, the
router ended with no violation, and only the pin access at each end is taper, as given
in the following table (um of wire, from the routed DEF).

======================  ============================  ============================
Trunk net               Before: rule kept, taper      After: rule kept, taper
======================  ============================  ============================
pin buffer to stage 1   none (spacing rule only)      56.8 (M5, M6), 0.06 (M2, M3)
stage 1 to stage 2      none (spacing rule only)      49.0 (M4 to M7), 0.03
stage 2 to root         none (spacing rule only)      52.0 (M4 to M7), 0.02
======================  ============================  ============================

Clock figures
=============

The clock-tree check (``make check-clock-tree``) read the routed block with spare cells
before and after the change, both on the flow of commit 804e36e apart from the rule.
The wider trunk is faster at every corner, and the skew below the root is almost
unchanged, as given in the following table.

========  ===============================  ===========================
Corner    Insertion delay before, after    Skew before, after
========  ===============================  ===========================
SS        304.5 ps, 301.0 ps               38.9 ps, 37.4 ps
TT        233.6 ps, 229.2 ps               29.1 ps, 28.5 ps
FF        197.0 ps, 191.6 ps               27.1 ps, 26.5 ps
========  ===============================  ===========================

The skew of the layout without spare cells was 30.0 ps at SS. The spare cells moved the
placement of the flip-flops, and the skew of this layout is 37 ps, well within the limit
of 80 ps. The figures of the released layout are in ``signoff_release.rst``.

Sign-off still reads rule nets against the LEF's spacing only, as its routing check
notes, so the wider spacing is the router's and is not checked by sign-off.
