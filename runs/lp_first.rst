.. ----------------------------------------------------------------------------
.. lp_first.rst : first runs of the low-power build
.. ----------------------------------------------------------------------------

=============================================
Run record: first runs of the low-power build
=============================================

1 Runs
======

The low-power build (specification, section 12) has the RTL of release 1.3 with the
third patch, ``eco/macro_clock_gate.patch``, synthesized at 0.943 ns by the unchanged
synthesis script, and is placed in the floorplan of release 1.0: the die, core, macro
places, grid and every pin come from the 1.06 GHz floorplan (``FLOW_SLOT_DEF``), and
the floorplan check holds them (``make lp-floorplan-check``). Each run went through the
whole flow (``make lp-gds lp-eco-leak-gds``) and both sign-off configurations. Placed
timing is at SS in the functional mode with scan flip-flops, clock gates, 5% derates,
OCV and 28 ps of uncertainty, with ideal clocks and the placement estimate
(``flow/paths.tcl``, one path for each endpoint down to 150 ps of slack, grouped by
``flow/path_classes.py REPORT 150``), and the path report ends with the clock-gating check
at the enable of each SRAM gate. The clock tree was read with
``signoff/checks/clock_tree.tcl`` (insertion delay and skew) and ``flow/macro_clocks.tcl``
(arrival, rising slew and the hold of the 1,104 macro inputs), on the tree step's
database with the placement estimate and on the final database extracted, against the
delivered tree of release 1.3 (``build/cts`` and ``build/eco_stall``).

2 Run 1: the SRAM gates
=======================

The third patch of commit 60e97c1: ten ICGx8DC gates of SLVT in the two SRAM wrappers,
and the clock step of commit 076c6a9, which hangs each gate on the branch of the leaf
nearest to its SRAM pin, 3 um out from the pin, where the leaf buffer stood. Synthesis
gave 49,720 cells. The netlist fills 54.0% of release 1.0's core at the floorplan
(8,848 um2 of cells with scan flip-flops, 138 um2 of taps, 4,236 um2 of macros), the
figure that the floorplan reports.

Placed worst slack +33.9 ps, with no class failing. The worst classes were the lane
cost (+33.9 ps), the feedback unit's pick (+36.1 ps) and the pruning loop (+36.1 and
+36.5 ps), and the ``out_ready`` path of DR-43 had +48.3 ps. The clock-gating checks of
the ten SRAM gates::

    gate                                    enable           slack (ps)
    u_cand_buf.u_bank0.u_clock_gate         bank enable           287.5
    u_cand_buf.u_bank1.u_clock_gate         bank enable           270.2
    u_lane_0..3.u_map.u_read_gate           s3_read          688.0 to 729.1
    u_lane_0..3.u_map.u_write_gate          write_tile       556.4 to 593.0

Every gate hung on a different leaf, 5.6 to 43.1 um from its SRAM pin, except each map
copy's pair, which shares one. The tree against the delivered one, in ps (rising slew
as FF to SS)::

                                  delivered tree         run 1
    tree step, estimated
      insertion SS / TT / FF      319.5 / 244.5 / 205.2   326.2 / 252.2 / 213.4
      skew SS / TT / FF            41.6 /  31.4 /  26.5    48.2 /  41.6 /  38.6
      SRAM clock slew             15.4 to 37.1            17.8 to 33.0
      hold at the macro inputs, FF   11.8                    6.0
    final, extracted
      insertion SS / TT / FF      308.0 / 233.1 / 193.7   309.1 / 236.0 / 197.7
      skew SS / TT / FF            44.2 /  33.2 /  28.0    43.9 /  37.3 /  34.5
      SRAM clock slew             14.8 to 36.9            15.7 to 31.8
      SRAM arrival SS (mean)      287 to 307              286 to 305
      hold at the macro inputs, FF   12.4                   12.0

The gated SRAM pins arrive with the flip-flops, as the buffered ones did, and their slew
at SS is 30 to 32 ps against the buffers' 24 to 37 ps, so DR-54 and DR-55 hold as the
plan fixed them. Hold at the macro inputs was repaired to the flow's 5 ps margin at the
tree step, and the final database had 12.0 ps at FF. The latest sink is a flip-flop
(``u_fb.pick_sel``), not a macro.

The first global route had five edges over their adjusted capacity, all with free
tracks, and no overflow, with setup +5.2 ps and hold -0.7 ps before its repair. Detailed
routing ended with no violation, and the final report gave +31.9 ps setup and +6.3 ps
hold. The picture of the final layout shows release 1.0's floorplan filled as before.

Sign-off of ``ibc_rate_lp`` passed every check but the record, which had no row yet:
``power_mw`` 54.78 mW, setup +38.6 ps, hold +5.9 ps. Its mutation run left two
survivors (90.0%): release 1.3's listed one, ``s3_read`` held at 1 at the map's
``ren_in``, and a new one, ``s3_read`` held at 1 at the enable pin of lane 2's read
gate, which holds the gate open and changes no port. The gate-activity bench finds it
(``make gate-activity-mutant``, commit of the bench's fault). The recovery's sign-off
failed the slew check: 17 inputs of the scan-enable tree's leaves at 327 ps against
320 ps at SS, where the closed database had 271 ps. The recovery had swapped their
driver, ``scan_enable_branch_2_1`` (BUFx2), to RVT. Under the case analysis of either
mode the recovery's own timer reads 25 ps there and counts no miss, so its guard did
not hold, while sign-off reads the slew on those nets regardless. The recovery of the
low-power build therefore leaves the scan-enable tree as closed
(``FLOW_ECO_KEEP_SCAN_ENABLE``, commit ebd6606). The earlier builds' recoveries swap
half of their scan-enable cells too and pass sign-off's slew check, and are kept as
they are so that their layouts stay unchanged.

3 Run 2: the tile state gated as well
=====================================

Section 4 of the run record of release 1.3's power names one flip-flop group that is
idle in most cycles and has an enable: the feedback unit's tile tag, valid and full
bits, 640 flip-flops that change only in a write cycle and drew 0.80 mW. Run 2 (commit
040035a) added a block gate on ``write_valid`` or the reset to them. Placed worst
+42.2 ps (feedback unit's pick), the gates' enables 270.1 to 728.0 ps.

The power fell from 54.78 to 53.74 mW, 1.04 mW, more than the 0.6 mW expected, since
the flip-flops' leaf buffers are now behind the gate too. The tree lost its match with
the delivered one: the 640 flip-flops stood near the map copies, and behind their gate
their leaves were no longer candidates for the SRAM gates, so the gates of map copies
1 to 3 hung on two leaves 18 to 39 um away, four gates on one branch. The map copies'
pins arrived up to 49 ps later than in run 1, and the final database had 334.2 ps of
insertion delay and 64.7 ps of skew at SS, against 309.1 and 43.9 ps, with the latest
sink at lane 3's map. A clock step that spreads the gates over distinct leaves gave
337.9 and 53.5 ps at the tree step, against 354.6 and 70.2 without it, but lane 3's map
still hung 39 um away.

The gate was taken out again. Run 1 met the power goal with 5.2 mW to spare, its tree
stays as the delivered one (DR-55), and run 2's 1.04 mW would cost 25 ps of insertion
delay and 21 ps of skew of the 350 and 80 ps limits. No other group is worth a gate
(each under 0.2 mW).

4 Run 3: the kept database
==========================

Run 1's RTL again (commit cab89da), with the recovery leaving the scan-enable tree as
closed (commit ebd6606). The synthesized netlist and the final DEF are byte for byte
run 1's, so its placed paths, gate checks and tree hold. The recovery kept 17,262 swaps
and reached 30.00% RVT with none of the 278 scan-enable cells swapped, and both levels
passed sign-off (``signoff_lp.rst``): 54.46 mW at the workload on the delivered
database, +38.7 ps setup and +5.7 ps hold. The picture of the final layout is
``layout_lp.png``.

The runs are summed up in the following table.

=====  ==================================  ========  ===========  ===========  ========
Run    Change                              Power     Insertion,   Setup, hold  Kept
                                           (mW)      skew SS      (ps)
=====  ==================================  ========  ===========  ===========  ========
1      SRAM gates                          54.78     309.1, 43.9  +38.6, +5.9  layout
2      and the tile-state gate             53.74     334.2, 64.7  +38.5, +5.2  no
3      run 1, recovery keeps scan enable   54.46     309.1, 43.9  +38.7, +5.7  yes
=====  ==================================  ========  ===========  ===========  ========

Run 1's and run 3's power figures are of the closed and the recovered database. Run 2's
is of the closed one, and its slacks are the flow's own.
