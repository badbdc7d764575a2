.. ----------------------------------------------------------------------------
.. signoff_compact.rst : sign-off of the compact derivative and its recovery
.. ----------------------------------------------------------------------------

====================================================
Run record: sign-off of the compact derivative
====================================================

1 Runs
======

The derivative's databases of commit a14dfeb (``make compact-gds
compact-eco-leak-gds``, the floorplan of run 5 in ``compact_first.rst``) were signed off
with ``signoff run signoff/ibc_rate_compact.toml`` and
``signoff/ibc_rate_compact_leak.toml``. A first whole run of both levels on the layout
of run 4 passed every check but ``record``, which had no row yet, and one planted
fault, whose command found bank 1 over the core's edge without the fault; that layout
was replaced by run 5's. Both levels of run 5 were then run once with ``--record``, at
seven jobs each, on commits 45eeb67 and aab3711, whose configurations and scripts are
the same, and wrote their rows to ``signoff.csv``::

    SIGNOFF PASS ibc_rate_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_compact_leak: 30 passed; not applicable: antenna, rebuilt, levels, record

The recovery's frozen check found no change of ports, logic, clock tree, placement,
pins, pin order, outline or any layer against the closed derivative. Both benches ran
the locked list of twelve runs, and the ``narrow`` and ``stall`` cases of release 1.3 as
a second list. Lines and branches are covered in full. The mutant bars bind on the
locked list alone, which catches 29 of 30 drawn mutants (two others proved equivalent)
and 19 of 20 in control logic. The survivors are the map read enable held on and the
tile-full update that ignores a matching tag, both listed in the specification,
section 9, as on releases 1.3 and 1.4.

2 Figures
=========

The main figures of the two levels are given in the following table.

===============================  =======================  ==========================
Figure                           ``ibc_rate_compact``     ``ibc_rate_compact_leak``
===============================  =======================  ==========================
Die area (slot at most 21,000)   20,850 um2               20,850 um2
Setup slack, func SS             +42.8 ps                 +41.3 ps
Hold slack, func and shift FF    +5.1 ps                  +4.9 ps
Setup slack, shift SS            +395.8 ps                +395.8 ps
Clock latency (mean, SS), skew   284.1 ps, 23.0 ps        284.0 ps, 22.9 ps
Port register skew, SS           10.7 ps (at most 47.2)   10.6 ps
Static drop, VDD and VSS         1.09%, 1.04%             1.09%, 1.04%
Power at the workload, TT        70.19 mW                 69.85 mW
of which SRAMs, clock tree       45.74, 5.26 mW           45.74, 5.24 mW
Leakage at the workload, TT      0.90 mW                  0.88 mW
Throughput, latency margin       105.42%, 9 cycles        105.42%, 9 cycles
Synthesis cells, placed cells    49,846, 57,337           49,846, 57,337
Utilization (placed, with fill   69.1%                    69.1%
left out)
Wire length                      408,197 um               408,197 um
DRC, router violations           0, 0                     0, 0
===============================  =======================  ==========================

The worst setup path of both levels is design review DR-43's, from ``out_ready``
through the egress FIFO count (+41.3 ps on the recovered database), with a lane's cost
path next (``u_lane_3.u_cost.least_bins[3]`` to ``result_cost[16]``, +42.8 ps). The
worst hold path at FF runs from ``in_data[247]`` into the ingress skid register
(+4.9 ps).

The drop analysis adds the specification's estimates (4 mW for each 64 x 256 macro,
2 mW for each 128 x 64 macro) to the power that each SRAM's view gives at the workload,
45.7 mW for the six macros. The worst drop sits at the map copies of lanes 2 and 3::

    drop/VDD: 1.0864 % (at most 2), 7.6 mV at u_lane_2.u_map.u_mem (130.314, 100.512)
    drop/VSS: 1.0373 % (at most 2), 7.26 mV at u_lane_3.u_map.u_mem (149.674, 100.128)

3 Own checks
============

The project's own checks passed on both databases of run 5, as given in the following
table.

==============================  ============================================================
Check                           Result
==============================  ============================================================
Clock tree, closed and          295.4 / 26.3 ps at SS, 224.8 / 20.7 ps at TT, 187.9 / 19.9
recovered                       ps at FF (insertion, skew), both databases, PASS
Vt shares                       closed: SLVT 3.63%, RVT 0.22%; recovered: SLVT 3.62%,
                                RVT 30.00%, PASS
Floorplan and chains            66.1% placed, 6 macros, 16 chains of 866 and 867
                                flip-flops, PASS
Slot, placed DEF                die 176.31 x 118.26 um, core, 488 pins and 6 macros equal
                                to the slot file, pin order of release 1.0 on every edge,
                                66.1% against the starting 65.1%, PASS
Slot, abstract                  size and 488 pins equal to the slot file, pin order of
                                release 1.0, PASS
Scan shift                      16 chains, 13,861 flip-flops, closed and recovered, PASS
Four-state reset                RTL and both netlists, 6 macros, 128 clock gates, PASS
Equivalence                     synthesized, placed, final and recovered netlists against
                                the RTL of release 1.3, EQUIVALENT
Hand-off timing                 each mode and corner within 0.6 ps of sign-off, PASS
Timing models                   every interface within 0.3 ps of flat timing, PASS
==============================  ============================================================

The planted faults of both configurations (a constraint on a missing port, a moved
``out_ready`` pin and the swapped ``out_ready`` and ``out_valid`` pins in the placed DEF
and in the abstract, a slow clock leaf, cells swapped to SLVT, a cut scan link and an
unreset ingress valid) each made their check fail.

The TT leakage of the standard cells fell from 126.9 to 108.3 uW (-14.7%) in the
recovery, which swapped 17,074 cells to RVT with the unchanged recovery script; setup at
SS went from +36.8 to +36.4 ps and hold at FF from +7.1 to +6.9 ps by its own report.

Not run: the drop with production SRAM power, which no view gives, and any timing with
production SRAM views.

The layout picture of the closed derivative is ``layout_compact.png``, written by
``make compact-picture`` from the final DEF.
