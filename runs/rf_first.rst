.. ----------------------------------------------------------------------------
.. rf_first.rst : first runs of the register-file derivative
.. ----------------------------------------------------------------------------

============================================================
Run record: first runs of the derivative with register files
============================================================

1 Runs
======

The derivative with register-file banks (specification, section 13) has the RTL of the
low-power build with the fourth patch, ``eco/regfile_banks.patch`` (commit 2e1ae90),
synthesized at 0.943 ns by the unchanged synthesis script. Each run went through the
whole flow (``make rf-gds rf-eco-leak-gds``). Placed timing is at SS in the functional
mode with scan flip-flops, clock gates, 5% derates, OCV and 28 ps of uncertainty, with
ideal clocks and the placement estimate (``flow/paths.tcl``, one path for each endpoint
down to 150 ps of slack, grouped by ``flow/path_classes.py REPORT 150``), and the path
report ends with the clock-gating check at the enable of each of the 24 SRAM gates. The
first global route of each floorplan was read by region with
``flow/congestion_regions_rf.py`` (route stopped after it, ``FLOW_GLOBAL_ONLY=1``). The
clock tree was read with ``signoff/checks/clock_tree.tcl`` and ``flow/macro_clocks.tcl``
on the tree step's database with the placement estimate and on the final database
extracted, against the low-power build's tree of the same commit (``build/lp``).

Synthesis gave 49,709 cells, with the 24 ICGx8DC gates of the SRAM pins, 8 register
files of 64 x 64 and 4 of 128 x 64. At the first floorplan the netlist has 8,850 um2 of
standard cells with scan flip-flops, 131 um2 of taps and 2,996 um2 of macros. The 3:2
core in whole rows and sites whose fill is nearest 54% has 450 rows of 3,375 sites:
182.25 x 121.50 um, filled to 54.09% by the floorplan's count and 53.99% by the slot
check's, with a die of 184.41 x 123.66 um (22,804 um2). Cores of 448 and 452 rows would
be filled to 54.57% and 53.62%. The floorplan script sets this core and stops on a
netlist that fills it outside 54% plus or minus one point.

2 Run 1: the plan's floorplan
=============================

The floorplan of the plan (``flow/floorplan_rf.tcl``): bank 0's four slices in a column
at the west edge with their pins facing east (MY), bank 1's column facing it with its
pins facing west (R0), both flush with the north edge, slices stacked at 28.032 um (584
M4 pitches, DR-57). The strip between the columns is 21.99 um wide, the banks' region
ends at 41.79 um, and the front end (41.71 um), the lane region (77.44 um, four columns
of a 9 um channel, a map copy and its 2 um keep-out) and the ranker and egress
(22.39 um) share the rest. The clock enters at the southwest corner and runs east in
the 9.4 um under the columns, as in the delivered block. The 488 pins of release 1.0
keep their edges and order, 75 of them pushed on by a track. The 258 west pins stand
over bank 0's column, whose slices block M1 to M4, so all are M6 pins (149 were M4 in
release 1.0).

The clock step gives each slice its own leaf driver (DR-56). A BUFx4f stands between
the slice's read and write gates, which stand 3 um out from the slice's clock pins, and
hangs on the net that feeds the leaf driver nearest to it. All eight drivers took the
same net, the one that feeds leaves 23 to 25, whose leaf drivers stood 9.1 to 35.8 um
from the slices. Every branch carries two gates, within 0.9 um of their driver.

Placed worst slack +53.8 ps. The first global route had five edges over their adjusted
capacity, all with free tracks, and no overflow, with setup +8.8 ps and hold +0.4 ps
before its repair. On M6, 249 nets crossed bank 0's column and 291 bank 1's, of 1,752
tracks over each, against the plan's 258 and about 470. Detailed routing left six
violations, all M4 spacing between two slices of one column::

    violation type: Metal Spacing
        srcs: inst:u_cand_buf.u_bank0.u_slice0 inst:u_cand_buf.u_bank0.u_slice1
        bbox = (1.1800, 38.4640) - (9.3400, 38.4960) on Layer M4

Each slice's view obstructs M4 over its whole height, so at a pitch of 28.032 um the
obstructions of neighbouring slices stand 32 nm apart, under the layer's spacing. The
pitch must stay a multiple of the 48 nm M4 pitch for the pins, so the next one, 28.080
um (585 pitches, 80 nm between the obstructions), is taken. A column is then 112.24 um
tall and still fits under the north edge with 9.2 um below it.

3 Run 2: the kept floorplan
===========================

Run 1's floorplan with the slices at 28.080 um (commit ca3b9d2). Placed worst slack
+45.2 ps, with no class failing. The worst classes were the lane cost (+45.2 ps), the
pruning unit's group copy (+52.2 ps) and the ``out_ready`` path of DR-43 (+70.2 ps).
The clock-gating checks of the 24 SRAM gates::

    gates                                   enable              slack (ps)
    u_cand_buf.u_bank0..1.u_write_gate0..3  bank write enable   255.5 to 354.8
    u_cand_buf.u_bank0..1.u_read_gate0..3   bank read enable    429.1 to 535.3
    u_lane_0..3.u_map.u_write_gate          write_tile          541.6 to 553.7
    u_lane_0..3.u_map.u_read_gate           s3_read             625.1 to 710.5

The first global route had no cell over capacity, with setup +0.8 ps and hold -4.0 ps
before its repair and +27.4 and +7.9 ps after it. Demand by region, as a share of the
tracks after the router's adjustments, with the power grid not taken off::

    region                       horizontal  vertical  over capacity
    bank 0 column                       4.9%      0.8%      0
    bank 1 column                       6.4%      0.9%      0
    strip between the columns          19.3%     18.6%      0
    west edge                           3.5%      0.8%      0
    lane 0 to 3 columns under maps  22.5 to 36.8  13.5 to 35.2  0

On M6, 244 nets crossed bank 0's column and 306 bank 1's, 13.9% and 17.4% of the 1,754
tracks over each (DR-58). A net is counted where one of its M6 route guides spans the
column from side to side, so an ingress net that changes track over the column is not
counted. The strip and the crossings are far from their capacity, so the second
floorplan of the plan (both columns facing east) was not needed. Detailed routing ended
with no violation, and the final report gave +29.6 ps setup and +5.6 ps hold.

The tree against the low-power build's, in ps (rising slew as FF to SS)::

                                  low-power build         run 2
    tree step, estimated
      insertion SS / TT / FF      326.2 / 252.2 / 213.4   320.2 / 252.2 / 217.4
      skew SS / TT / FF            48.2 /  41.6 /  38.6    43.1 /  41.4 /  42.0
      hold at the macro inputs, FF    6.0                     8.4
    final, extracted
      insertion SS / TT / FF      309.1 / 236.0 / 197.7   307.2 / 235.4 / 200.7
      skew SS / TT / FF            43.9 /  37.3 /  34.5    40.9 /  34.8 /  34.9
      SRAM clock slew             15.7 to 31.8            15.0 to 31.0
      slice pin arrival SS        bank pins 322 and 331   321.8 to 326.4
      hold at the macro inputs, FF   12.0                     9.5

At the final database the 16 slice pins arrive within 4.6 ps of each other at SS, in
the range of the map copies' pins (322.1 to 334.1 ps), and their rising slew is 28.8
to 29.4 ps at SS. The latest sink at SS is lane 2's map, and at TT and FF bank 0's
slice 0. Hold at the 1,712 macro inputs was repaired to the flow's 5 ps margin at the
tree step, and the final database had 9.5 ps at FF, worst at a map copy's write
address. The 1,136 slice inputs alone had 8.4 ps at FF at the tree step and 14.2 ps at
the final database (86.8 ps at SS).

The picture of the final layout shows the two columns along the west edge with the
strip between them filled, and the map copies along the north edge over their lanes.
The leakage recovery kept 17,591 swaps and reached 30.0% RVT and 2.8% SLVT, with TT
leakage of the standard cells from 127.71 to 110.11 uW. The picture of the final layout
is ``layout_rf.png``. Both levels were then signed off (``signoff_rf.rst``).

The runs are summed up in the following table.

=====  ==================================  ============  ============  =======  ====
Run    Change                              Placed,       Final setup,  Router   Kept
                                           first GR      hold (ps)     faults
                                           setup (ps)
=====  ==================================  ============  ============  =======  ====
1      plan's floorplan, 28.032 um pitch   +53.8, +8.8   +6.5, +6.4    6        no
2      slices at 28.080 um                 +45.2, +0.8   +29.6, +5.6   0        yes
=====  ==================================  ============  ============  =======  ====

Run 1's final figures are of a layout with router faults and are given only for the
comparison.
