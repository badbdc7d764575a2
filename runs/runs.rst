.. ----------------------------------------------------------------------------
.. runs.rst : table of the layout runs
.. ----------------------------------------------------------------------------

====
Runs
====

Every layout run that decided something is listed in the following table, with its
record. Slacks are in ps, setup at SS and hold at FF, in the functional mode, from the
flow's reports. The commit names the RTL and flow that the run used; where the flow
was not yet committed, the note says how it differed from the commit that followed.

=======  ==========  =========  =====  ====  =====  ==================  ======  ========  ==========================
Commit   Stage       Clock      WNS    TNS   Hold   Overflow            DRC     Area um2  Record
=======  ==========  =========  =====  ====  =====  ==================  ======  ========  ==========================
bcafd6a  synth       ideal      +3     0     n/a    n/a                 n/a     11,981    ``synth_first.rst``
bcafd6a  place       ideal      +64    0     -2.8   n/a                 n/a     13,360    ``place_first.rst``
7cdcb90  route       built      +8     0     +7.3   34 (map pins)       623     14,495    ``layout_first.rst`` (1)
7cdcb90  final       built      +19.7  0     +6.8   6 edges (bank 1)    0       13,946    ``layout_first.rst``,
                                                                                          ``ir_drop.rst`` (2)
4e12e75  final       built      +21.0  0     +5.2   6 edges (bank 1)    0       13,934    ``layout_first.rst``,
                                                                                          ``signoff_block.rst``
4e12e75  eco_leak    built      +20.9  0     +6.3   unchanged           0       13,934    ``eco_leak.rst``,
                                                                                          ``signoff_leak.rst``
804e36e  final       built      +10.3  0     +7.1   not read            0       14,014    ``clock_trunk.rst`` (3)
83dd972  final       built      +31.9  0     +5.5   5 edges (bank 1)    0       13,951    ``clock_trunk.rst``,
                                                                                          ``signoff_release.rst``
83dd972  eco_leak    built      +31.9  0     +5.4   unchanged           0       13,951    ``signoff_release.rst``
14e6c45  eco_wrap    built      -68.5  -156  +5.9   not read            0       13,951    ``eco_wrap.rst`` (4)
cdf4f87  eco_wrap    built      +12.4  0     +5.9   not read            0       13,951    ``eco_wrap.rst``,
                                                                                          ``signoff_release.rst``
e696b7b  eco_stall   built      +12.5  0     +5.9   not read            0       13,951    ``eco_stall.rst`` (5)
539c69e  eco_stall   built      +12.2  0     +5.9   not read            0       13,951    ``eco_stall.rst``,
                                                                                          ``signoff_release.rst``
77429fe  synth       ideal      -66    -19k  n/a    n/a                 n/a     12,017    ``grade_first.rst`` (6)
77429fe  place       ideal      -12.3  -27   -8.4   n/a                 n/a     13,416    ``grade_first.rst`` (6)
7d24b62  place       ideal      +29.4  0     -10.5  n/a                 n/a     13,425    ``grade_first.rst`` (7)
7d24b62  route       built      +20.5  0     +7.1   7 g-cells (bank 1)  0       14,113    ``grade_first.rst`` (7)
7d24b62  final       built      +16.0  0     +6.5   7 g-cells (bank 1)  0       14,113    ``signoff_fast.rst`` (7)
7d24b62  eco_leak    built      +16.1  0     +6.4   unchanged           0       14,113    ``grade_eco_leak.rst``,
                                                                                          ``signoff_fast.rst`` (7)
60e97c1  place       ideal      +33.9  0     -7.6   n/a                 n/a     13,383    ``lp_first.rst`` (8)
60e97c1  route       built      +29.4  0     +5.1   0                   0       14,024    ``lp_first.rst`` (8)
60e97c1  final       built      +38.6  0     +5.9   0                   0       14,024    ``lp_first.rst`` (8)
040035a  final       built      +38.5  0     +5.2   0                   0       n/a       ``lp_first.rst`` (9)
cab89da  final       built      +38.6  0     +5.9   0                   0       14,024    ``signoff_lp.rst`` (10)
cab89da  eco_leak    built      +38.7  0     +5.7   unchanged           0       14,024    ``signoff_lp.rst`` (10)
ca3b9d2  route       built      +8.8   0     +7.5   5 edges             6       n/a       ``rf_first.rst`` (11)
ca3b9d2  place       ideal      +45.2  0     -7.5   n/a                 n/a     12,198    ``rf_first.rst`` (12)
ca3b9d2  route       built      +27.4  0     +7.9   0                   0       12,857    ``rf_first.rst`` (12)
ca3b9d2  final       built      +35.8  0     +5.8   0                   0       12,857    ``signoff_rf.rst`` (12)
ca3b9d2  eco_leak    built      +35.5  0     +5.8   unchanged           0       12,857    ``signoff_rf.rst`` (12)
9163385  final       built      +29.5  0     +6.3   not read            0       14,146    ``signoff_repair.rst`` (13)
9163385  eco_leak    built      +29.1  0     +6.1   unchanged           0       14,146    ``signoff_repair.rst`` (13)
9163385  final       built      +23.2  0     +5.2   not read            0       n/a       ``signoff_repair.rst`` (14)
9163385  eco_leak    built      +22.8  0     +5.2   unchanged           0       n/a       ``signoff_repair.rst`` (14)
9163385  final       built      +23.8  0     +5.2   not read            0       n/a       ``signoff_repair.rst`` (15)
9163385  eco_leak    built      +22.7  0     +5.1   unchanged           0       n/a       ``signoff_repair.rst`` (15)
9163385  final       built      +40.8  0     +3.7   not read            0       n/a       ``signoff_repair.rst`` (16)
9163385  eco_leak    built      +41.3  0     +6.0   unchanged           0       n/a       ``signoff_repair.rst`` (16)
9163385  final       built      +32.1  0     +5.5   not read            0       n/a       ``signoff_repair.rst`` (17)
9163385  eco_leak    built      +32.1  0     +5.5   unchanged           0       n/a       ``signoff_repair.rst`` (17)
ff00a0d  final       built      +39.1  0     +6.0   not read            0       13,983    ``queue_depth.rst`` (18)
ff00a0d  eco_leak    built      +39.0  0     +5.6   unchanged           0       13,983    ``queue_depth.rst`` (18)
ff00a0d  final       built      +33.7  0     +6.5   not read            0       n/a       ``queue_depth.rst`` (19)
c99603b  final       built      +18.8  0     +6.0   not read            0       13,984    ``queue_depth.rst`` (20)
c99603b  eco_leak    built      +18.9  0     +6.0   unchanged           0       13,984    ``queue_depth.rst`` (20)
c99603b  final       built      +23.2  0     +5.9   not read            0       n/a       ``queue_depth.rst`` (21)
c99603b  eco_leak    built      +23.9  0     +5.9   unchanged           0       n/a       ``queue_depth.rst`` (21)
c99603b  final       built      +24.0  0     +6.0   not read            0       n/a       ``queue_depth.rst`` (22)
c99603b  eco_leak    built      +24.0  0     +5.7   unchanged           0       n/a       ``queue_depth.rst`` (22)
c99603b  final       built      +33.7  0     +6.5   not read            0       n/a       ``queue_depth.rst`` (23)
c99603b  eco_leak    built      +34.3  0     +6.5   unchanged           0       n/a       ``queue_depth.rst`` (23)
c99603b  final       built      +15.4  0     +6.6   not read            0       n/a       ``queue_depth.rst`` (24)
c99603b  eco_leak    built      +15.9  0     +6.5   unchanged           0       n/a       ``queue_depth.rst`` (24)
=======  ==========  =========  =====  ====  =====  ==================  ======  ========  ==========================

(1) Flow of 4e12e75 without the map pin obstruction, the chain relinking and the grid
change. (2) Flow of 4e12e75 without the grid change; the static drop failed (2.18%).
(3) Spare cells and the trunk rule as first written: the spare flip-flops' clock pins
were left open, repair gave each tied pin of the spare cells its own tie cell, and the
scan relinking removed the spare inverters and buffers (fixed in 78a1067).
(4) Patch and ECO stage before 14e6c45, with the first rule of the change and its first
mapping on the spare cells; a second mapping gave -46.0 ps. Both slacks are the sign-off
command's, as the ECO stage reports none.
(5) ECO stage before 539c69e, without the buffer on bit 3, on each of the groups
``lanes0``, ``front1`` and ``front2`` (+12.5, +12.7 and +12.1 ps at the block, +62.5,
+62.1 and +61.4 ps on the age check). Slacks are the sign-off command's.
(6) The 1.2 GHz speed grade's first run: a copy of 77429fe with the grade's period and
budgets set by hand in the constraints, before the grade had its own files. The
synthesis figures are its estimate with ideal clocks and wires by fan-out.
(7) The speed grade's build (``make fast-TARGET``) at 0.833 ns. The final and recovered
slacks are the sign-off command's; the flow's own extracted report gave +20.7 and
+20.7 ps setup, +6.9 and +6.6 ps hold.

(8) The low-power build's first run (``make lp-TARGET``), the SRAM gates alone. The
first global route had five edges over their adjusted capacity with free tracks. The
final slack is the sign-off command's. (9) The tile state gated as well, not kept. The
slacks are the flow's own final report's, whose area was not kept. (10) Run 1's RTL and layout again, with the recovery leaving
the scan-enable tree as closed (commit ebd6606), with the sign-off command's slacks.
(11) The register-file derivative's first run (``make rf-TARGET``) with the slices
stacked at 28.032 um, before commit ca3b9d2 moved them to 28.080 um. The first global
route had five edges over their adjusted capacity with free tracks, and detailed
routing left six M4 spacing violations between neighbouring slices. (12) The kept
floorplan. The route row gives the flow's report after the repair on global routes
(+0.8 ps setup before it); the final and recovered slacks are the sign-off command's.

Release 1.2 ran no new layout: its release build of commit e1c01c6 rebuilt the three
databases from an empty folder, and their DEFs are byte for byte those that the layout
stages of release 1.1 (commit b994475) build (``signoff_release.rst``).

(13) to (17): release 1.8, every build laid out anew from the repaired RTL of commit
e371be0 with the flow of commit 9163385 (``repair_first.rst``): the 1.06 GHz block,
the speed grade, the compact derivative, the low-power build and the register-file
derivative in its 452-row core. Slacks are the sign-off command's. The area is the
sign-off command's cell area of the placed 1.06 GHz block (9,910 um2) with its macros;
the other builds' areas are in their run record.

(18) and (19): release 1.9, the first layouts of the RTL of commit ff00a0d with the flow
of release 1.8: the 1.06 GHz block (signed off) and the low-power build, which failed
sign-off's slew check on its scan-enable tree (``queue_depth.rst``, section 3). The
area is the sign-off command's cell area with the macros.
(20) to (24): release 1.9, every build laid out again with the flow of commit c99603b,
which repairs the scan-enable tree with its case analysis lifted: the 1.06 GHz block,
the speed grade, the compact derivative, the low-power build and the register-file
derivative. Slacks are the sign-off command's.
