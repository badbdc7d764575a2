.. ----------------------------------------------------------------------------
.. queue_depth.rst : scheduler's queue of 16 entries, layouts and sign-off
.. ----------------------------------------------------------------------------

==================================================================
Run record: the scheduler's queue of 16 entries and its layouts
==================================================================

1 Fault and cases
=================

A block of 256 candidates followed by eight blocks of one candidate, repeated under the
workload conditions of interface section 9, measured 68.01%. The scheduler's queue held
eight headers and configuration packets, and a header leaves it only when its block
issues. While the long block is read for 64 cycles, the eight short headers behind it
fill the queue, the ingress stops in front of the next long header, and that block's
64 beats are written only once the short blocks have issued, so the lanes wait for
them. Every build shares the RTL, so every build had the fault.

Five throughput cases were added to ``make perf-cases`` (``model/gen_pace_cases.py``,
seeds 1007 to 1012): 256 candidates followed by eight, fourteen or fifteen blocks of
one, 128 followed by fourteen of one, and a random mix of 800 blocks, 30% of them with
129 to 256 candidates and the rest with 1 to 4. Of eight seeds tried for the long mix,
1010 was the one that missed before the change. Fifteen short blocks is the most that
pace rule 1 lets come between two long blocks while each release comes before its
header (specification 4.4), and sixteen or twenty short blocks break that condition.

The cases and the workload runs were run on the RTL before the change (commit 9aada48)
and after it (commit ff00a0d), with the cases of commit df1ac59. The figures are given
in the following table.

========================  ======================  ======================
Case                      Before (9aada48)        After (ff00a0d)
========================  ======================  ======================
``alternate_256_1x8``     68.01%, 6 cycles        107.12%, 9 cycles
``alternate_256_1x14``    74.58%, 6 cycles        110.27%, 9 cycles
``alternate_256_1x15``    75.54%, 6 cycles        109.68%, 9 cycles
``alternate_128_1x14``    94.04%, 6 cycles        118.87%, 9 cycles
``alternate_mixed_long``  98.25%, 6 cycles        105.26%, 6 cycles
``alternate_mixed``       100.78%, 6 cycles       103.56%, 6 cycles
``alternate_64_1_1_1``    114.73%, 9 cycles       114.73%, 9 cycles
``alternate_256_1x6``     105.71%, 9 cycles       105.71%, 9 cycles
``alternate_32_4_4``      120.30%, 9 cycles       120.30%, 9 cycles
``alternate_64_1_1``      112.08%, 9 cycles       112.08%, 9 cycles
``long_epoch``            margin 9 cycles         margin 9 cycles
``costly_epoch``          margin 6 cycles         margin 6 cycles
``workload``              116.31%, 9 cycles       116.63%, 9 cycles
``mixed_feedback``        117.28%                 118.55%
========================  ======================  ======================

Every result beat of every run is the same before and after, since the model's expected
beats do not depend on timing and both ended in BENCH PASS.

2 Trials
========

The first trial gave the queue 16 entries that kept whole headers (117 bits), with its
pointers, count and ready count widened. Its synthesis gave 52,515 cells, 15,141
registers and 12,508 um2 with the SRAMs, against 51,056, 14,201 and 12,161 um2, and its
netlist filled 56.6% of the fixed core. The floorplan stops outside 54% plus or minus
one point, so the trial was stopped there. The compact derivative's slot, held at its
first floorplan's figure within one point, and the register-file derivative's core,
held within one point of 54%, would have failed in the same way.

The kept change gives an entry 50 bits (specification 4.4). The header's neighbour
fields, their flags and lambda (74 bits) are written by the ingress into the reserved
bits [63:45] of the four slots of every ring word of the block, and the predictor
builder takes them from the first word in the cycle after its read. The history
snapshot of the issue holds through E + 2, because no block issues in the cycle after
an issue, and an RTL assertion stops a simulation that breaks this. With the
scheduler's spacing removed the assertion fired in the workload run. Synthesis gave
50,603 cells, 13,832 registers and 12,045 um2, and the floorplan 54.3% of the core.
The 46 input bits that the RTL no longer reads (in_data bits 120 to 127, 173 to 191 and
237 to 255, reserved in every beat) are listed in the sign-off configurations (commit
e50e9cd).

The changed plan was reviewed once more (design review, section 14, DR-71 to DR-78).
The review found no fault of the RTL. It found two serious faults of the plan's text,
the scope of the queue stall and the issue spacing behind the snapshot's hold, both of
which the RTL already had right, and five minor ones. The ring probe now counts the
blocks issued two cycles after the previous one with the history table changed
between, and requires some run to have one: 1,683 in 26 runs, 412 of them in the
workload run (commit df1ac59).

3 First layouts and sign-off
============================

Every build was laid out from the RTL of commit ff00a0d with the flow of release 1.8,
eight threads, and the ten configurations were signed off with ``--record``, three
runs side by side. The 1.06 GHz block and the speed grade passed at both levels::

    SIGNOFF PASS ibc_rate: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_leak: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_fast_leak: 30 passed; not applicable: antenna, rebuilt, levels, record

The compact derivative failed its planted-pin faults, because the slot check failed
without the fault::

    error moved_pin: the command fails without the fault: make[2]: *** [Makefile:705: slot-check] Error 1
    compact_slot: pin fb_data[11] at ('M7', 81.344, 118.191, 81.376, 118.26), the slot's at ('M5', 78.432, 118.176, 78.456, 118.26)
    compact_slot: FAIL, 430 differences

The derivatives take their pins' edges and order from the 1.06 GHz block's floorplan,
whose pin placer orders the pins along each edge by the netlist's connections. The new
netlist changes that order, so 430 of the compact derivative's 488 pins and 429 of the
register-file derivative's moved along their edges against release 1.8.
Both slot files were written again from the new first floorplans (commit 1fc7ee8), as
in release 1.8. Die, core and macros are unchanged.

The low-power build failed the slew check at both levels::

    fail slew/func/SS: 10449 pins over; worst u_egress.fifo_bank[3].fifo_entry[1].value[70]$_DFF_P_/SE 0.7234 ns (at most 0.32)

The leaf of the scan-enable tree behind that pin was a BUFx4f with 197 loads. Case
analysis holds ``scan_en`` constant in both modes, so the flow's timer sees no
transition on the tree and electrical repair leaves it alone. The other builds had
passed only because timing repair after the clock tree had upsized their leaves (the
1.06 GHz block's matching leaf was a BUFx16f). The flow now runs electrical repair a
second time at placement and on the global routes with the case analysis on
``scan_en`` lifted (commit c99603b). On the low-power build's placement it found 66
slew and 22 capacitance violations and mended them with 59 resizes and 187 buffers
(+0.1% of cell area). Every build was laid out again with it, and the runs of this
section were stopped or set aside.

4 Sign-off of the final layouts
===============================

Every build was laid out again from the RTL of commit ff00a0d with the flow of commit
c99603b, and the ten configurations were signed off with ``--record``, three runs side
by side at seven jobs each. The first run of the 1.06 GHz block's recovery was killed
by the kernel for want of memory, with a layout run beside the three, and was run
again. The verdicts were::

    SIGNOFF PASS ibc_rate: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_leak: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_fast_leak: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_compact_leak: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_lp_leak: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN ibc_rate_rf (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN ibc_rate_rf_leak (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

The register-file derivative misses its listed power goal alone::

    fail power_mw: 70.879 (at most 69.5)

The delivered 1.06 GHz block draws 71.49 mW on the same run and the derivative's
recovery 70.54 mW, so the two rows stay in ``signoff/pending`` with these figures. The
mutation check caught 27 of 30 drawn mutants and 19 of 20 in control logic in every
build but the low-power build (26 of 30), and the survivors are those of release 1.8:
the ring's full flag at 128 words, lane 0's map ``ren_in`` held at 1 (not in the
register-file derivative's draw), the age check's output held at 1, the tile-full keep
term, and in the low-power build and the register-file derivative lane 2's map read
gate held open.

The figures of the delivered databases are given in the following table, with the
closed database's where the two differ. Insertion delay and skew are those of the
project's clock-tree check on the delivered database, and the Vt shares and leakage
those of the recovery's report. The figures of the power and drop involve the
typical-only macro views and are estimates.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          1.06 GHz    Grade       Compact     Low-power   Register
                                                                                files
==============================  ==========  ==========  ==========  ==========  ==========
Setup, func SS (ps)             +18.9       +23.9       +24.0       +34.3       +15.9
Hold, FF (ps)                   +6.0        +5.9        +5.7 (+6.0  +6.5        +6.5
                                                        closed)
Setup, shift SS (ps)            +376.4      +317.3      +395.9      +397.2      +374.8
Power at the workload (mW)      71.49       80.81       71.38       57.24       70.54
of which macros (mW)            45.74       51.67       45.90       31.46       44.74
Static drop VDD, VSS (%)        1.17, 1.46  1.32, 1.65  1.09, 1.05  0.71, 0.89  0.83, 0.81
Insertion, SS (ps)              301.2       297.1       295.6       334.2       317.6
Skew, SS (ps)                   29.9        29.1        29.0        60.3        45.1
SLVT, RVT (%)                   2.7, 30.0   7.5, 30.0   4.3, 30.0   4.3, 30.0   3.0, 30.0
TT leakage, cells (uW)          122.5 to    150.2 to    126.1 to    132.6 to    124.8 to
                                104.3       130.3       107.6       113.8       106.6
Synthesis, placed cells         50,597,     50,596,     50,597,     50,834,     50,530,
                                58,822      58,332      58,747      58,923      59,404
Die (um2)                       25,163      25,163      20,850      25,163      23,004
Throughput, margin              116.63%, 9  116.63%, 9  116.63%, 9  116.63%, 9  116.63%, 9
==============================  ==========  ==========  ==========  ==========  ==========

5 Own checks
============

The own checks of ``make signoff`` were run one target at a time on the final
databases: the clock-tree, Vt, floorplan, slot, equivalence (synthesis, placed, final
and recovered netlists), LEF, timing-model, scan-shift and four-state reset checks of
every build, and the hand-off views of every build with their timing checks. All
passed. The RTL-level checks ran once on the same RTL: the probes with their planted
faults, the pace search (2,000 streams, none dropped a word), the perf cases, the ring
probe and its faults, the gate-activity benches and the register-file derivative's
port comparison (14 runs, every cycle the same as the low-power build's).

The hand-off timing checks of all five builds read their stand-alone SDCs back with the
delivered netlist and SPEF and agreed with their recoveries' sign-off reports within
the 3 ps tolerance at every mode and corner, and the timing models agreed with flat
timing within 3 ps.

6 Unchecked
===========

Release 1.9 had no release build from an empty build folder, so the record's layouts
were not rebuilt and compared. The continuous-integration run named in the README ran
on the commit of the record.
