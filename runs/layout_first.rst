.. ----------------------------------------------------------------------------
.. layout_first.rst : first layout to GDS, clock tree to finish
.. ----------------------------------------------------------------------------

=====================================
Run record: clock tree, routing, GDS
=====================================

The design of commit 7cdcb90 (RTL with the picture-start clear) was taken from
synthesis to GDS with ``make final gds`` at 8 threads. Two builds in separate folders
gave the same final DEF, byte for byte.

Clock tree
==========

The trunk carries ``clk`` from the pin near the southwest corner east along the strip
under bank 0 and north to the root at the sinks' centroid (103.7, 56.3 um) through
three ``BUFx24`` buffers. The tree builder added 941 buffers below the root. Two
changes from the plan came out of the first trees:

* Hung straight on a leaf net, an SRAM's 25 fF clock pins made that leaf about 100 ps
  late (423 ps of insertion at SS). Each SRAM now has its own ``BUFx16f`` on the branch
  net of the nearest leaf.
* Chains stitched by location crossed clock leaves at 7,225 scan inputs, which took
  10,516 hold buffers. The chains are relinked by clock leaf after the tree (same flops
  in each chain, 866 to 867), which cut the hold buffers to 3,698 at the tree and 937
  after global routing.

Routing
=======

Global routing left 6 gcell edges over by 6 tracks at the southeast corner of bank 1,
all with free tracks beside them. The first detailed routes ended with 585 to 623
violations that no longer fell, all within 0.1 um of the pin edge of the map SRAMs::

    Violations left: 280 Metal Spacing on M4, 153 Short on M4, 101 Lef58EolKeepOut on M4, ...
    [WARNING DRT-9910] 623 violations are left after 4 rounds; this layout does not close.

The map pins are 24 nm squares on M4. Where the router dropped a via from M5 onto a
pin, the M4 piece was below the minimum area, and the patch that it added grew east
into the view's M4 supply stripe that starts 48 nm inside the macro. Which maps
suffered depended on where the M5 tracks fell, so moving the maps only moved the
violations. A V4 obstruction over each map's pin column, from 30 nm west of the edge,
makes the router reach every pin on M4 from the west. Detailed routing then ended with
no violation, and sign-off's routing check passed with no marker.

Final figures
=============

The final figures of the closed block are given in the following table (flow reports
with extracted parasitics; the sign-off figures are in ``signoff_block.rst``).

==========================  ===================================
Figure                      Value
==========================  ===================================
Core                        191.6 x 127.7 um (24,468 um2)
Utilization                 54% at the start, 57% at the end
Placed standard cells       57,378 (scan, tree and repair incl.)
Setup WNS, func SS          +21.0 ps
Hold WNS, FF                +5.2 ps
Insertion delay SS/TT/FF    292.6 / 223.3 / 187.5 ps
Skew SS/TT/FF               30.0 / 23.4 / 20.0 ps
Vt shares                   SLVT 3.6%, LVT 96.2%, RVT 0.2%
Router violations           0
==========================  ===================================

Open: the trunk's double width and spacing is written by the router as taper at
minimum width, and sign-off holds it to normal spacing.
