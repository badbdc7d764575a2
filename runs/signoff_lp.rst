.. ----------------------------------------------------------------------------
.. signoff_lp.rst : sign-off of the low-power build and its recovery
.. ----------------------------------------------------------------------------

================================================
Run record: sign-off of the low-power build
================================================

1 Runs
======

The low-power build's databases of run 3 (``lp_first.rst``: the third patch of commit
cab89da, the recovery of commit ebd6606; ``make lp-gds lp-eco-leak-gds``) were signed
off with ``signoff run signoff/ibc_rate_lp.toml`` and ``signoff/ibc_rate_lp_leak.toml``,
each once with ``--record`` at seven jobs, on commit cab89da, and wrote their rows to
``signoff.csv``::

    SIGNOFF PASS ibc_rate_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_lp_leak: 30 passed; not applicable: antenna, rebuilt, levels, record

The closed block's synthesized netlist and final DEF are byte for byte those of run 1,
whose first whole sign-off had also passed every check but the record. The recovery's
frozen check found no change of ports, logic, clock tree, placement, pins, pin order,
outline or any layer against the closed block. Both benches ran the locked list of
twelve runs and the ``narrow`` and ``stall`` cases of release 1.3 as a second list, with
the same throughput and latency figures as release 1.3. Lines and branches are covered
in full. On the locked list alone the mutation check caught 18 of 20 drawn mutants and
19 of 20 in control logic. The survivors are release 1.3's listed two (the map read
enable held on, and the tile-full update that ignores a matching tag) and one of the
new gates: ``s3_read`` held at 1 at the enable pin of lane 2's read gate, which holds
the gate open and changes no port. The gate-activity bench stops at the first edge
without an access on that pin (``make gate-activity-mutant``); the sign-off mutation
check runs the design's own bench only, so it still counts the mutant as a survivor.
The sign-off equivalence check noted that 68 of 42,882 compare points of the recovered
netlist (lane cost registers) rest on 20,000 random cycles rather than a proof; the
project's own equivalence check proved all four netlists of the build equal to the RTL
(below).

2 Figures
=========

The main figures of the two levels are given in the following table.

===============================  =======================  ==========================
Figure                           ``ibc_rate_lp``          ``ibc_rate_lp_leak``
===============================  =======================  ==========================
Power at the workload, TT        54.78 mW                 54.46 mW (goal at most 60.0)
of which SRAMs, clock tree       30.20, 5.20 mW           30.20, 5.19 mW
Leakage at the workload, TT      0.90 mW                  0.88 mW
Setup slack, func SS             +38.6 ps                 +38.7 ps
Hold slack, func and shift FF    +5.9 ps                  +5.7 ps
Setup slack, shift SS            +397.5 ps                +397.5 ps
Clock latency (mean, SS), skew   280.8 ps, 44.2 ps        280.7 ps, 44.2 ps
Port register skew, SS           23.4 ps                  23.5 ps
Static drop, VDD and VSS         0.72%, 0.85%             0.70%, 0.85%
Throughput, latency margin       105.42%, 9 cycles        105.42%, 9 cycles
Synthesis cells, placed cells    49,714, 57,966           49,714, 57,966
Die area                         25,163 um2               25,163 um2
DRC, router violations           0, 0                     0, 0
===============================  =======================  ==========================

The power of the delivered database by part, against release 1.3's delivered database,
is given in the following table (``python3 flow/power_parts.py
build/signoff/ibc_rate_lp_leak`` and the run record of release 1.3's power).

===================================  ===========  ===========  ==========
Part                                 Release 1.3  Low-power    Change
===================================  ===========  ===========  ==========
The specification's SRAM estimates   16.00 mW     16.00 mW     0
SRAM views, clock pins               28.53 mW     13.10 mW     -15.43 mW
SRAM views, other pins and leakage   1.10 mW      1.10 mW      0
Clock tree (buffers, gates, nets)    4.83 mW      5.14 mW      +0.31 mW
Registers                            10.76 mW     10.73 mW     -0.03 mW
Combinational logic and leakage      8.25 mW      8.39 mW      +0.14 mW
Total                                69.46 mW     54.46 mW     -15.00 mW
===================================  ===========  ===========  ==========

Every SRAM clock pin now sees as many edges as its port has accesses (0.681 and 0.680
a cycle at the banks, 0.648 to 0.518 at the map reads, 0.225 at the map writes), so
the idle part of the pins' power is gone. The ten gates draw 0.12 mW with their nets.
The clock buffers draw 0.20 mW more than release 1.3's, with a tree built anew for the
new netlist, and the logic 0.14 mW more. The saving rests on SRAM views that charge
the full clock energy on every edge.

The worst setup path is a lane's cost path (``u_lane_3.u_cost.least_bins[3]`` to
``result_cost[16]``, +38.7 ps on the recovered database), with the ranker's next, and
the worst hold path at FF runs from the predictor FIFO count into lane 3's validity
stage (+5.7 ps). The drop is lower than release 1.3's (1.17% and 1.46%),
since the SRAMs draw 15 mW less::

    drop/VDD: 0.69543 % (at most 2), 4.87 mV at hold3472 (36.585, 106.11)
    drop/VSS: 0.85386 % (at most 2), 5.98 mV at u_lane_1.u_map.u_mem (121.934, 111.744)

3 Own checks
============

The project's own checks passed on both databases of run 3, as given in the following
table.

==============================  ============================================================
Check                           Result
==============================  ============================================================
Insertion delay and skew        309.1 / 43.9 ps SS, 236.0 / 37.3 TT, 197.7 / 34.5 FF, on
                                both databases (``make lp-check-clock-tree``,
                                ``lp-check-clock-tree-eco``)
Vt shares                       closed SLVT 2.86%, RVT 0.22%; recovered SLVT 2.83%, LVT
                                67.17%, RVT 30.00% (``make lp-check-vt``,
                                ``lp-vt-share-eco``)
TT leakage, standard cells      123.9 uW before the recovery, 104.9 uW after
Floorplan and slot              release 1.0's core, 488 pins and 6 macros, utilization
                                54.7% placed, 16 chains of 866 and 867 flip-flops
                                (``make lp-floorplan-check``); abstract 193.752 x
                                129.87 um with release 1.0's 490 pins
                                (``make lp-lef-check``)
Equivalence                     synthesized, placed, final and recovered netlists
                                EQUIVALENT to the patched RTL
Scan shift                      16 chains, 13,861 flip-flops, final and recovered
Four-state reset                6 macros and 138 clock gates (the ten SRAM gates among
                                them) known after reset, RTL and both netlists
Gate-activity bench             39,635 edges for 39,635 accesses at the ten pins, no
                                edge without an access (``make gate-activity``)
Hand-off views                  SDC with netlist and SPEF within 0.6 ps of sign-off in
                                both modes at SS and FF; Liberty models within 0.3 ps
                                of flat timing (``make lp-handoff-check``,
                                ``lp-model-check``)
==============================  ============================================================

Each configuration plants seven faults in a copy of the project, and each check failed
on its fault with its own verdict: a constraint naming a missing port, ``out_ready``
moved against release 1.0's floorplan (the slot check) or in the abstract, a slow clock
leaf, cells turned SLVT, a cut scan link, an unreset ingress valid flag, and bank 1's
gate held open in the build's copy of the gated RTL (the gate-activity bench:
``edge without an access``).

4 Not checked
=============

The SRAM views are typical only, so the power, the drop and every path through a macro
are estimates. The gate-activity bench runs on the RTL; the netlists' gates are covered
by equivalence and by sign-off's count of edges at the SRAM pins in the gate-level run.
