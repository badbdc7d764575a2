.. ----------------------------------------------------------------------------
.. signoff_rf.rst : sign-off of the register-file derivative and its recovery
.. ----------------------------------------------------------------------------

=========================================================
Run record: sign-off of the register-file derivative
=========================================================

1 Runs
======

The derivative's databases of run 2 (``rf_first.rst``: the fourth patch of commit
2e1ae90, the flow of commit ca3b9d2; ``make rf-gds rf-eco-leak-gds``) were signed off
with ``signoff run signoff/ibc_rate_rf.toml`` and ``signoff/ibc_rate_rf_leak.toml``.
A first run of both on commit ca3b9d2 passed every check but the record, which had no
row yet. One ``--record`` run each at seven jobs on commit 75395dd, with the faults of
the derivative's own benches in place, wrote their rows to ``signoff.csv``::

    SIGNOFF PASS ibc_rate_rf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ibc_rate_rf_leak: 30 passed; not applicable: antenna, rebuilt, levels, record

The recovery's frozen check found no change of ports, logic, clock tree, placement,
pins, pin order, outline or any layer against the closed derivative. Both benches ran
the locked list of twelve runs and the ``narrow`` and ``stall`` cases as a second list,
with the throughput and latency figures of the low-power build (105.42%, 9 cycles,
106.70% with a word for each CU). Lines and branches are covered in full (874 and
332). The mutation check caught 29 of 30 drawn mutants and 19 of 20 in control logic,
both mutants drawn in the bank wrapper among them. The survivors are release 1.3's
listed two: ``s3_read`` held at 1 at the ``ren_in`` pin of lane 0's map, and the
tile-full update that ignores a matching tag. Sign-off's equivalence proved all 130
outputs and 13,885 registers of both netlists equal to the synthesized netlist.

2 Figures
=========

The main figures of the two levels are given in the following table.

===============================  =======================  ==========================
Figure                           ``ibc_rate_rf``          ``ibc_rate_rf_leak``
===============================  =======================  ==========================
Power at the workload, TT        67.19 mW                 66.88 mW (goal at most 69.5)
of which SRAMs, clock tree       42.51, 5.62 mW           42.51, 5.61 mW
Leakage at the workload, TT      1.68 mW                  1.66 mW
Setup slack, func SS             +35.8 ps                 +35.5 ps
Hold slack, func and shift FF    +5.8 ps                  +5.8 ps
Setup slack, shift SS            +393.0 ps                +392.9 ps
Clock latency (mean, SS), skew   280.4 ps, 36.9 ps        280.3 ps, 37.1 ps
Port register skew, SS           20.0 ps                  20.1 ps
Static drop, VDD and VSS         0.78%, 0.71%             0.78%, 0.71%
Throughput, latency margin       105.42%, 9 cycles        105.42%, 9 cycles
Synthesis cells, placed cells    49,697, 59,063           49,697, 59,063
Die area                         22,804 um2               22,804 um2
DRC, router violations           0, 0                     0, 0
===============================  =======================  ==========================

The worst setup path is lane 0's cost path (``u_lane_0.u_cost.least_bins[2]`` to
``result_cost[16]``, +35.5 ps on the recovered database), and the worst hold path at FF
is a scan link between two of the scheduler's queue registers (+5.8 ps). The drop peaks over the slices,
which stand at the west edge of the grid::

    drop/VDD: 0.78271 % (at most 2), 5.48 mV at u_cand_buf.u_bank0.u_slice2 (5.26, 80.4)
    drop/VSS: 0.70714 % (at most 2), 4.95 mV at u_cand_buf.u_bank1.u_slice1 (35.608, 52.32)

3 Power by part
===============

The power of the delivered database by part, against the low-power build's delivered
database and against the estimate of the plan, which starts from the low-power build's
figures, is given in the following table (``python3 flow/power_parts.py
build/rf/signoff/ibc_rate_rf_leak`` and ``signoff_lp.rst``).

===================================  ===========  ===========  ===========
Part                                 Low-power    Estimate     Derivative
===================================  ===========  ===========  ===========
The specification's SRAM estimates   16.00 mW     16.00 mW     16.00 mW
SRAM views, clock pins               13.10 mW     24.75 mW     24.75 mW
SRAM views, other pins and leakage   1.10 mW      1.87 mW      1.76 mW
Clock tree (buffers, gates, nets)    5.14 mW      5.31 mW      5.55 mW
Registers                            10.73 mW     10.73 mW     10.71 mW
Combinational logic and leakage      8.39 mW      8.39 mW      8.11 mW
Total                                54.46 mW     67.05 mW     66.88 mW
===================================  ===========  ===========  ===========

Each slice port is accessed in 34.0% of the workload's cycles, reads and writes alike,
and each slice clock pin sees as many edges as its port has accesses (0.340 a cycle),
at 2.69 pJ a pulse in the views. The 16 slice pins draw 15.53 mW and the 8 map pins
9.22 mW. The map copies read in 64.8, 60.6, 55.8 and 51.8% of cycles and write in 22.5%.
The 24 SRAM gates draw 0.22 mW with their nets and the eight slice drivers are among
the tree's buffers. The macros' leakage in the views is 1.55 mW for twelve macros,
against 0.77 mW for six. The estimate was 0.17 mW high. The tree, rebuilt for the new
floorplan, draws 0.24 mW more than the estimate, and the logic 0.28 mW less and the
views' other pins and leakage 0.11 mW less.

4 Area
======

The area of the derivative against the delivered block's is given in the following
table, from the floorplan's count and sign-off's figures.

================================  ==================  ==================
Item                              Delivered block     Derivative
================================  ==================  ==================
Die                               193.75 x 129.87 um  184.41 x 123.66 um
                                  25,163 um2          22,804 um2
Core                              191.59 x 127.71 um  182.25 x 121.50 um
                                  24,468 um2          22,143 um2
Starting utilization              54.0%               54.0% (53.99% by the
                                                      slot check)
Candidate banks                   2 x 64 x 256 SRAM,  8 x 64 x 64 register
                                  3,112 um2           files, 1,873 um2
Map copies                        4 x 128 x 64,       4 x 128 x 64,
                                  1,124 um2           1,124 um2
Standard cells after scan         8,835 um2           8,850 um2
insertion (floorplan)
Placed standard cells (sign-off)  9,621 um2           9,752 um2
================================  ==================  ==================

The banks take 1,239 um2 less, which at 54% is 2,294 um2 of core, and the die is
2,359 um2 (9.4%) smaller. The standard cells at the floorplan grew by 15 um2 with the
24 gates, and the placed cells by 131 um2.

5 Own checks
============

The project's own checks passed on both databases, as given in the following table.

==============================  ============================================================
Check                           Result
==============================  ============================================================
Insertion delay and skew        307.2 / 40.9 ps SS, 235.4 / 34.8 TT, 200.7 / 34.9 FF,
                                closed; 307.2 / 40.9, 235.4 / 35.0, 200.7 / 35.1,
                                recovered (``make rf-check-clock-tree``,
                                ``rf-check-clock-tree-eco``)
Vt shares                       closed SLVT 2.80%, RVT 0.22%; recovered SLVT 2.80%, LVT
                                67.20%, RVT 30.00% (``make rf-check-vt``,
                                ``rf-vt-share-eco``)
TT leakage, standard cells      127.71 uW before the recovery, 110.11 uW after
Floorplan and slot              12 macros, 16 chains of 866 and 867 flip-flops, pins on
                                their edges (``make rf-floorplan-check``); die, core,
                                488 pins, macro places, slices on the M4 track grid,
                                release 1.0's pin order and the starting utilization
                                53.99% against 54% (``make rf-slot-check``, and
                                ``rf-slot-check-lef`` on the abstract)
Equivalence                     synthesized, placed, final and recovered netlists
                                EQUIVALENT to the RTL with the fourth patch
Scan shift                      16 chains, 13,861 flip-flops, final and recovered
Four-state reset                12 macros and 152 clock gates (the 24 SRAM gates among
                                them) known after reset, RTL and both netlists
Ports against the low-power     14 of 14 runs (the locked list, ``narrow``, ``stall``)
build                           the same at every port in every cycle, with the same
                                figures (``make rf-compare``)
Gate-activity bench             74,873 edges for 74,873 accesses at the 24 pins, no edge
                                without an access (``make rf-gate-activity``)
Hand-off views                  SDC with netlist and SPEF within 0.5 ps of sign-off in
                                both modes at SS and FF (``make rf-handoff-check``)
Timing models                   FAIL: the Liberty models put the setup of ``out_*``
                                inputs 8.3 ps (SS) and 3.6 ps (FF) above flat timing,
                                over the 3 ps tolerance (``make rf-model-check``)
==============================  ============================================================

The timing models' miss is in the falling arc of ``out_ready``. Flat timing of the
delivered netlist with its SPEF gives the input 326.1 ps of setup slack at SS for a
falling edge and 334.4 ps for a rising one, while the model gives 339.4 and 334.3 ps, so
the model's falling setup constraint is 13.3 ps too small and the rising one is right.
The model is written by the layout tool's timing model writer as for the other
builds, whose models came within 0.3 ps of flat timing in the same check, and the
writer has no setting that would change the arc. It stays a listed miss, and the
integration notes give the margin.

Each configuration plants faults in a copy of the project, and each check failed on its
fault with its own verdict. The closed derivative's ten: a constraint naming a missing
port, ``out_ready`` moved, ``out_ready`` and ``out_valid`` swapped, and a floorplan
grown to 49% (the slot check), a slow clock leaf, cells turned SLVT, a cut scan link,
an unreset ingress valid flag, a slice gate held open (the gate-activity bench,
``edge without an access``) and the slices read in write cycles (the wrapper's
assertion, ``slice read and written in one cycle``). The recovery's eight plant the
pin faults in the abstract and the others on the recovered database.

6 Not checked
=============

The register-file views are typical only, so the power, the drop and every path
through a macro are estimates. The views charge the same energy for an access whatever
the macro's size, so the slices' part of the power is an estimate of the views, not of
a production register file. The gate-activity bench and the wrapper's assertion run on
the RTL; the netlists' gates are covered by equivalence and by sign-off's gate-level run.
