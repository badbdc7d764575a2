.. ----------------------------------------------------------------------------
.. grade_first.rst : first placed run of the 1.2 GHz grade
.. ----------------------------------------------------------------------------

===========================================
Run record: first placed run at 0.833 ns
===========================================

1 Run
=====

The first run of the speed grade changed nothing but the clock. A copy of commit 77429fe
(release 1.3) had the period set to 833 ps, the ``in_*`` and ``out_*`` budgets to 332
and 375 ps and the reset bound to 416 ps, by hand in the constraints, and the 54%
utilization bound of the floorplan opened. The RTL of release 1.3 (both patches) was
synthesized at 0.833 ns with LVT and SLVT allowed, placed in the release 1.0 floorplan
by the unchanged scripts, and timed at SS in the functional mode with scan flip-flops,
clock gates, 5% derates, 28 ps of uncertainty, ideal clocks and the placement's wire
estimate. ``flow/paths.tcl`` wrote one path for each endpoint and
``flow/path_classes.py`` grouped the failing ones.

The synthesis gave 50,003 cells and 12,017 um2 (release 1.3's RTL at 0.943 ns: 49,852
cells, 11,978 um2). The netlist fills 54.2% of the fixed core at the floorplan. After
placement, scan stitching and electrical repair the design held 13,416 um2 with 5.6%
SLVT (2,928 of 52,237 cells; release 1.0 closed with 3.6%).

2 Failing endpoints
===================

Three endpoints failed, all in one class::

    endpoints listed 3, failing 3, total negative slack -27.1 ps

    start unit     end unit       ends    worst   depth  wire %  macro %
    lane.cost      lane.cost         3    -12.3  21-22      0.4      0.0

    lane.cost -> lane.cost
       -12.3  u_lane_1.u_cost.least_bins[3] -> u_lane_1.u_cost.result_cost[16]
       -12.0  u_lane_1.u_cost.least_bins[3] -> u_lane_1.u_cost.result_cost[15]
        -2.7  u_lane_1.u_cost.least_bins[3] -> u_lane_1.u_cost.result_cost[14]

The path is the product of lambda and the bin count, 22 cell outputs deep through five
full adders and four majority gates, with 3 ps of wire. It is logic depth alone, and
the timing repair after the clock tree reaches it by sizing and SLVT.

The paths expected to bind (specification, section 10) were read by class with the same
wire estimate, as given in the following table.

=====================================  =========  ==========================================
Class                                  Worst      Worst path
=====================================  =========  ==========================================
``out_ready`` (design review DR-43)    +30.1 ps   ``out_ready`` to ``u_egress.fifo_count[4]``
Ranker                                 +32.6 ps   ``kept_entry[115]`` to ``kept_entry[257]``
Pruning loop                           +43.7 ps   ``group_copy[1].bv[89]`` to ``list_count[3]``
Feedback unit                          +18.1 ps   ``pick_sel[2]`` to ``write_addr[4]``
Scheduler                              +72.9 ps   ``queue_read_pointer[2]`` to ``read_beat[0]``
``fb_*`` ports                         +170.2 ps  ``fb_valid`` to ``u_fb.port_valid``
Bank read                              +426.8 ps  ``u_bank0.u_mem/rd_out[140]`` to ``slots_reg[102]``
Map read                               +230.1 ps  ``u_lane_3.u_map.u_mem/rdata_out[48]`` to ``valid_ok``
=====================================  =========  ==========================================

DR-43's path passes at placement with 30 ps. The review's estimate of a 33 to 49 ps miss
was scaled from the signed-off 1.06 GHz block, whose netlist was synthesized and sized
for 0.943 ns. This run synthesized it for 0.833 ns.

3 Decision
==========

The placed worst (-12.3 ps) is within 5% of the period (42 ps), and no class fails by
more than its cells can be sized for, so no RTL change was made. The run went on to the
clock tree, routing and the final database with the unchanged scripts: +20.5 ps setup at
SS and +7.0 ps hold at FF by the flow's extracted report, and the sign-off command's
timing, electrical, clock and constraint checks all passed on that database.

4 Second run, the grade's build
===============================

The grade's own build (commit 7d24b62) differs from the first run only in its pins,
which it copies from the 1.06 GHz floorplan, where the first run had placed them anew.
The global placement then came out differently, as given in the following table.

==========  =================  =================  ========================================
Stage       First run          Grade's build      Note
==========  =================  =================  ========================================
Place       -12.3 ps, -27.1    +29.4 ps, 0        ideal clocks; hold -10.5 ps before the tree
Global      not kept           +20.5 ps, 0        after repair; 7 g-cells 1 to 3 tracks
route                                             over at the southeast corner of bank 1
                                                  before the reroute, none after
Final       +20.5 ps, hold     +20.7 ps, hold     extracted, flow's report
            +7.0 ps            +6.9 ps
==========  =================  =================  ========================================

The congested g-cells lie where the ingress bus leaves the gap between the banks and
turns east into the front end, as in the 1.06 GHz block. The layout picture shows the
same placement by region as release 1.0: banks on the west edge, map copies on the
north edge, lanes below them and the ranker and egress at the east pins. Detailed
routing ended with no violations.
