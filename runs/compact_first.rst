.. ----------------------------------------------------------------------------
.. compact_first.rst : first floorplans of the compact derivative
.. ----------------------------------------------------------------------------

===================================================================
Run record: first floorplans of the compact derivative
===================================================================

1 Runs
======

The compact derivative (specification, section 11) has the RTL of release 1.3 (the
frozen RTL with both patches), synthesized at 0.943 ns by the unchanged synthesis script
(49,852 cells, 11,978 um2, as for release 1.3). Each run below went through the
floorplan (``flow/floorplan_compact.tcl``), placement at a global density of 0.72, scan
stitching, the clock tree with its repair, and the first global route, where the route
stage stopped (``FLOW_GLOBAL_ONLY=1``). Timing is at SS in the functional mode with scan
flip-flops, clock gates, 5% derates, OCV and 28 ps of uncertainty, with ideal clocks and
the placement estimate after placement, and with the built tree and the global routes'
estimate after global routing. ``flow/paths.tcl`` wrote one path for each endpoint down
to 150 ps of slack, and ``flow/path_classes.py REPORT 150`` grouped them.
``flow/congestion_regions.py`` read each run's route guides, congestion report and DEF
(``FLOW_GLOBAL_ONLY=1 make compact-route``, then ``python3 flow/congestion_regions.py
build/compact/route/first_global.guides build/compact/route/congestion.rpt
build/compact/cts/ibc_rate.def`` gives run 5's table again),
and gives the wire demand of each region named by the plan against its tracks, and the
global-route cells over capacity in it. Its demand does not take off the power grid, so
it compares regions and runs, and is no capacity.

The floorplan is that of plan section 15. The core is 430 rows of 3,225 sites
(174.15 x 116.10 um), the die 176.31 x 118.26 um (20,850 um2). Both banks are on the west
edge with their pins facing east, bank 0 at the south edge (y = 1.104 um, the first M4
track above the core's edge) and bank 1 at the north edge, so the ingress gap is
22.46 um (47.90 to 70.37 um). The lane region keeps 77.44 um (78.41 to 155.85 um), four
columns of a 9 um pin channel, a map copy and its 2 um keep-out, and the front end and
the ranker give up the rest in their shares of the delivered block. The 488 signal pins
were carried over from the 1.06 GHz floorplan, whose pins are those of release 1.0: each
keeps its edge, layer, shape and distance from the edge, and its place along the edge
follows a piecewise linear map between the regions of the two floorplans (the gap, the
lane region, the scan stripes and the core). On the east and north edges, which are
shorter, 82 pins were pushed on by a track to keep one track from the pin before them on
the same layer, so the order along every edge is release 1.0's. The netlist, its flops
as scan flops, taps and macros fill 65.3% of the core by the floorplan script's count
and 65.1% by the slot check's count on the floorplan DEF, which the slot file holds
(``signoff/compact_slot.json``).

2 Run 1: the plan's floorplan
=============================

Both banks mirrored (MY), as in the delivered block. Placed worst slack +11.9 ps
(ranker, ``u_rank.sort_entry[57]``), hold repaired later. After the tree and its
repair: setup +17.4 ps, hold +5.9 ps. At the first global route, before its repair:
setup +13.2 ps and hold -4.3 ps with the built tree, and two global-route cells over
capacity by one track each, both vertical, at bank 1's southeast corner, where the gap
ends (34.2 to 34.8 um, 69.5 to 70.7 um)::

    region                             box (um)                     horizontal  vertical  over
    bank 0 pin channel                 34.3 1.1 40.3 47.9                18.3%     61.4%     0
    bank 1 pin channel                 34.3 70.4 40.3 117.2              19.3%     43.7%     1
    ingress gap exit                   34.3 47.9 46.3 70.4               37.1%     61.4%     2
    pruning list                       64.7 14.3 123.6 54.3              33.5%     30.8%     0
    lane 0 column under its map        78.4 63.6 95.8 83.6               34.8%     18.5%     0
    lane 1 column under its map        97.8 63.6 115.1 83.6              25.2%     15.2%     0
    lane 2 column under its map        117.1 63.6 134.5 83.6             33.3%     25.7%     0
    lane 3 column under its map        136.5 63.6 153.9 83.6             38.6%     33.5%     0
    elsewhere                                                                                0

(The two cells straddle the bank 1 channel and the gap exit, so they are counted in
both.) The layout picture of the placement shows the planned macros, the gap full of
cells up to the banks' channels, the four maps on the north edge with cells in their
channels at half density, and a few empty patches in the middle of the core, none in the
gap or the lane columns. The vertical demand is highest along the banks' pin faces
(61%), about twice that of the pruning list and the lane columns.

3 Run 2: the banks' channel through the gap
===========================================

Cause read from run 1: the gap's exit at full density, where the ingress bus leaves the
gap. Fix: the 6 um half-density channel east of the banks continued across the gap.
Result: six cells over capacity (three in the bank 1 channel, three in the gap exit and
beside it), worse than run 1, with the demand of the regions within two points of
run 1's. The cells' nets, listed by the congestion report, were read: in the cells over
bank 1's corner they are bank 1's read outputs (``rd_out[18]`` to ``rd_out[40]``) and
write-data nets that drive the same ``wd_in`` bit of both banks. The kit's bank view has
its 256 read outputs in its lowest 12.3 um, its 256 write inputs from 19.5 to 31.8 um,
its address at 39 um and its controls at the top. Mirrored alone, bank 1 puts all its
read outputs at the gap's north end, where the ingress bus leaves the gap and the shared
write inputs run north along the pin face. The cause is the pin order of bank 1, not the
density of the gap, and the channel through the gap was taken out again (run 4).

4 Run 3: bank 1 turned upside down
==================================

Fix: bank 1 placed R180 (mirrored in both axes), so its pins still face east, its
address and controls face the gap and its read outputs leave at the north edge. Both
banks then face the gap with their address and control pins alone. Run 3 still had the
gap channel of run 2. Result: the corner at the gap cleared; one cell over capacity by
one track, in the pruning list (87.2, 29.1 um). Placed worst +59.8 ps (lane cost).

5 Run 4: without the channel through the gap
============================================

Bank 1 R180, without the channel through the gap. Result: no global-route cell over
capacity, setup +10.6 ps and hold -2.7 ps at the first global route before its repair,
placed worst +50.4 ps. The layout routed with no violation (flow report +28.6 ps setup,
+6.8 ps hold) and its first sign-off run passed every check but one planted fault:
the flow's placed-design check (``make compact-ci-flow``), run there without the fault,
found bank 1 12 nm over the core's north edge. Turned R180, a bank's pins are on the M4
tracks only when its lower edge stands half a pitch off the pitch's multiples, and the
macro placer had rounded the requested place up to 70.392 um. The floorplan now puts it
at 70.344 um and stops if a bank lies outside the core.

6 Run 5: the floorplan kept
===========================

Run 4 with bank 1 at 70.344 um, so the gap is 22.44 um. Result: no global-route cell
over capacity; setup +25.5 ps and hold +2.9 ps at the first global route before its
repair::

    region                             box (um)                     horizontal  vertical  over
    bank 0 pin channel                 34.3 1.1 40.3 47.9                17.3%     60.8%     0
    bank 1 pin channel                 34.3 70.3 40.3 117.1              22.7%     58.2%     0
    ingress gap exit                   34.3 47.9 46.3 70.3               37.5%     62.2%     0
    pruning list                       65.5 14.6 123.9 52.4              34.2%     30.5%     0
    lane 0 column under its map        78.4 63.6 95.8 83.6               39.7%     21.2%     0
    lane 1 column under its map        97.8 63.6 115.1 83.6              26.7%     15.4%     0
    lane 2 column under its map        117.1 63.6 134.5 83.6             32.9%     25.4%     0
    lane 3 column under its map        136.5 63.6 153.9 83.6             41.1%     33.9%     0
    elsewhere                                                                                0

The placed paths of run 5 by class, ideal clocks, the placement estimate (2,288
endpoints under 150 ps)::

    start unit                   end unit                      ends    worst   depth  wire %  macro %
    fb                           fb                             726     14.1  14-23      2.3      0.0
    prune.group_copy             prune                           38     20.7  18-24      1.0      0.0
    pred                         pred.g_fifo                     88     46.8  16-20      1.0      0.0
    lane.cost                    lane.cost                       72     47.0  18-27      0.5      0.0
    prune                        lane.cost                       73     60.8  16-20      1.1      0.0
    port out_ready               egress                          20     68.2   9-11      6.0      0.0
    rank                         rank                           438     68.2  20-25      1.7      0.0
    fb                           fb.g_bypass                     72     69.3  17-19      1.6      0.0
    lane.cost                    rank                           202     69.4  18-26      1.4      0.0
    sched                        lane.valid                      29     71.0  17-19      0.4      0.0
    fb                           lane.map                       512     77.8  16-17      3.5      0.0
    cfg                          cfg                              4     78.9  21-22      1.8      0.0

No class fails: the worst is the feedback unit's pick (+14.1 ps, ``u_fb.pick_sel[7]`` to
``u_fb.write_units[17]``, 22 cells and 28 ps of wire), then the pruning loop (+20.7 ps,
``group_copy`` to ``list_count``). Design review DR-43's ``out_ready`` path to the egress
FIFO count has +68.2 ps. The bank and map reads and the ``fb_*`` ports have more than
150 ps. Wire is a few percent of each class, so the derivative does not bind on wire at
placement, as the plan expected. The placed worst moved between +11.9 and +59.8 ps over
runs 1 to 5 with the macro and blockage changes, always within 5% of the period
(47 ps) or above it, so detailed routing could start from run 5.

7 Static drop at the floorplan
==============================

``flow/drop_estimate.tcl`` ran the flow's own grid analysis on the placed database of
run 4 with the grid of the specification, section 7, unchanged: cell power at SS with a
uniform input activity of 0.2, the macros at their Liberty power (29.4 mW of 73.2 mW),
and the M9 straps as sources. It gave 2.37% on VDD and 2.71% on VSS, worst in the pin
channel of lane 2's map (123 um, 95 to 102 um). The same estimate on the delivered
block's placed database gave 1.75% and 1.69%, where sign-off gave 1.17% and 1.46% with
the workload's activity and the specification's macro power. The estimate put the
derivative's drop at 1.4 to 1.6 times the delivered block's, near the 2% limit on VSS,
so the grid was kept for a first sign-off of the routed run 4 and its drop read there:
1.09% on VDD and 1.04% on VSS, worst at the maps of lanes 2 and 3, under the delivered
block's. The uniform activity of the estimate overstates the power of the dense logic
against the workload's, so the grid needed no change. The figures of the delivered
database are given in ``runs/signoff_compact.rst``.

8 Routed result of run 5
========================

The route stage went on from run 5: the repair on global routes left no cell over
capacity, and detailed routing ended with no violation. The flow's extracted report of
the final database gave setup +36.8 ps and hold +7.1 ps. The clock leaves its M7 pin at
the southwest corner, runs 34 um east on M6 along bank 0's lower edge to the tree's root
buffer and the first trunk buffer at the bank's southeast corner, and then north and
east to the root at (97.8, 53.5 um). The router took M6 for the horizontal run, since M7
runs north-south in this kit, and not M7 as the plan has it. Insertion delay and skew
are given in ``runs/signoff_compact.rst``.

The picture of the final layout shows the floorplan with the densest vertical wiring
(M5 and M7) in a column about 10 um wide just east of the banks, where both banks' buses
run north and south, and a second one in the ranker at the east edge.
