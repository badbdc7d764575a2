.. ----------------------------------------------------------------------------
.. signoff_fast.rst : sign-off of the 1.2 GHz grade and its recovery
.. ----------------------------------------------------------------------------

===============================================
Run record: sign-off of the 1.2 GHz speed grade
===============================================

1 Runs
======

The grade's databases of commit 7d24b62 (``make fast-gds fast-eco-leak-gds``) were
signed off with ``signoff run signoff/ibc_rate_fast.toml`` and
``signoff/ibc_rate_fast_leak.toml``. A first whole run of the closed grade passed every
check but ``record``, which had no row yet. Both levels were then run once with
``--record``, side by side at seven jobs each, on commit 229c5af, and wrote their rows
to ``signoff.csv``::

    SIGNOFF PASS ibc_rate_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_fast_leak: 30 passed; not applicable: antenna, rebuilt, levels, record

The recovery's frozen check found no change of ports, logic, clock tree, placement,
pins, pin order, outline or any layer against the closed grade. Both benches ran the
locked list of twelve runs, and the ``narrow`` and ``stall`` cases of release 1.3 as a
second list. The mutant bars bind on the locked list alone, which catches 28 of 30 drawn
mutants and 19 of 20 in control logic. The two survivors are the map read enable held
on and the tile-full update that ignores a matching tag, both listed in the
specification, section 9.

2 Figures
=========

The main figures of the two levels are given in the following table.

===============================  ====================  ====================
Figure                           ``ibc_rate_fast``     ``ibc_rate_fast_leak``
===============================  ====================  ====================
Setup slack, func SS             +16.0 ps              +16.1 ps
Hold slack, func and shift FF    +6.5 ps               +6.4 ps
Setup slack, shift SS            +325.0 ps             +296.7 ps
Clock latency (mean, SS), skew   288.1 ps, 27.2 ps     288.0 ps, 27.2 ps
Port register skew, SS           15.4 ps (at most      15.4 ps
                                 41.7)
Static drop, VDD and VSS         1.32%, 1.65%          1.32%, 1.65%
Power at the workload, TT        79.45 mW              79.08 mW
of which SRAMs, clock tree       51.53, 5.84 mW        51.53, 5.83 mW
Leakage at the workload, TT      0.92 mW               0.90 mW
Throughput, latency margin       105.42%, 9 cycles     105.42%, 9 cycles
Synthesis cells, placed cells    49,997, 58,849        49,997, 58,849
DRC, router violations           0, 0                  0, 0
===============================  ====================  ====================

The worst setup path of both levels is design review DR-43's, from ``out_ready``
through the egress FIFO count::

    Startpoint: out_ready (input port clocked by clk)
    Endpoint: u_egress.fifo_count[4]$_DFF_P_
         0.3750    0.6865 v input external delay
         0.0133    0.6997 v out_ready (in)
         0.0250    0.7248 v input2272/Y (BUFx2_ASAP7_75t_SL)
         ...
         0.0210    1.0307 ^ _083284_/Y (AND2x2_ASAP7_75t_L)
                   1.0308   data arrival time
                   1.0468   data required time
                   0.0160   slack (MET)

The budget counts from the mean clock arrival (311.5 ps at the reference register in
this path), and the count register is clocked at 264.5 ps, 47 ps earlier, which the
path pays out of its 458 ps.

The drop analysis adds the specification's estimates scaled to 1.2 GHz (4.53 mW for
each 64 x 256 macro, 2.26 mW for each 128 x 64 macro) to the power that each SRAM's view
gives at the workload, 8.05 mW in each bank and 8.86 mW in each map copy, 51.5 mW in
all. The worst drop sits at the map copy of lane 1 on both rails::

    drop/VDD: 1.3206 % (at most 2), 9.24 mV at u_lane_1.u_map.u_mem (121.934, 112.128)
    drop/VSS: 1.654 % (at most 2), 11.6 mV at u_lane_1.u_map.u_mem (121.934, 111.744)

3 Own checks
============

The project's own checks passed on both databases, as given in the following table.

==============================  ============================================================
Check                           Result
==============================  ============================================================
Clock tree, closed and          308.7 / 34.6 ps at SS, 235.0 / 26.9 ps at TT, 196.9 / 24.2
recovered                       ps at FF (insertion, skew; recovered 27.0 and 24.3), PASS
Vt shares                       closed: SLVT 8.50%, RVT 0.22%; recovered: SLVT 8.29%,
                                RVT 30.00%, PASS
Floorplan and chains            54.9% placed, 488 pins and 6 macros equal to the 1.06 GHz
                                floorplan, 16 chains of 866 and 867 flip-flops, PASS
Abstract against the slot       193.752 x 129.87 um, 490 pins, 506 shapes equal, PASS
Scan shift                      16 chains, 13,861 flip-flops, closed and recovered, PASS
Four-state reset                RTL and both netlists, 6 macros, 128 clock gates, PASS
Equivalence                     synthesized, placed, final and recovered netlists against
                                the RTL of release 1.3, EQUIVALENT
Hand-off timing                 each mode and corner within 0.9 ps of sign-off, PASS
Timing models                   every interface within 0.3 ps of flat timing, PASS
==============================  ============================================================

The planted faults of both configurations (a constraint on a missing port, a moved
``out_ready`` pin in the placed DEF and in the abstract, a slow clock leaf, cells swapped
to SLVT, a cut scan link and an unreset ingress valid) each made their check fail.

Not run: the drop with production SRAM power, which no view gives, and any timing with
production SRAM views.

The layout picture of the closed grade is ``layout_fast.png``, written by
``make fast-picture`` from the final DEF.
