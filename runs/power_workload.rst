.. ----------------------------------------------------------------------------
.. power_workload.rst : workload power of release 1.3, by part
.. ----------------------------------------------------------------------------

=====================================================
Run record: power at the workload of release 1.3
=====================================================

1 Runs read
===========

The delivered database of release 1.3 (the stall ECO, ``ibc_rate_stall``) was read
before any change for the low-power build. The figures come from its sign-off run of
release 1.5 (``power_mw`` 69.46 mW at TT, ``macro_power_mw`` 45.62 mW, the same
figures as the release build of commit d763ed1): the instance power at the workload, the
activity that the sign-off command counted in its gate-level run of the workload
(0 to 8,138.09 ns, 8,630 cycles of 0.943 ns), the macro views that the power run read,
and the final netlist. ``python3 flow/power_parts.py build/signoff/ibc_rate_stall``
prints every table below and fails when its parts miss the sign-off figure by more than
0.05 mW or any input cannot be read (it was seen to fail on a damaged line of the
instance power, a cut activity file, a missing enable pin, a missing view and a broken
netlist). The access counts of section 3 also come from the project's own
gate-activity bench on release 1.3's RTL (``make gate-activity-ungated``, 8,622 cycles
after the core reset).

2 Parts of the total
====================

The parts add up to the sign-off figure with no difference. The specification's SRAM
estimates are not in the views. The sign-off command adds 4 mW for each bank and 2 mW
for each map copy whatever the activity. The ten macro clock pins draw 41% of the
total, the standard cells 34%.

========================================  =======  ======================================
Part                                      mW       Basis
========================================  =======  ======================================
The specification's SRAM estimates        16.00    2 x 4 and 4 x 2 mW
SRAM views, clock pins                    28.53    10 pins, 2.69 pJ a cycle each
SRAM views, other pins                    0.32     internal power and output nets
SRAM views, leakage                       0.77     6 macros
Clock buffers and inverters               4.72     995 cells with their nets
Clock gates of flip-flops                 0.11     128 ICGx1 with their nets
Registers                                 10.76    13,861 flip-flops, clock pins included
Combinational logic                       8.15     42,422 cells
Standard-cell leakage                     0.10     57,406 cells
Spare, fill, decap and tap cells          0.00
Total                                     69.46    equal to ``power_mw``
========================================  =======  ======================================

Each clock pulse at a macro clock pin costs the view's 1.345 pJ on the rising edge and
1.345 pJ again on the falling edge, 2.69 pJ a cycle, or 2.85 mW for a pin clocked in
every cycle at 1.06 GHz. A bank has one clock pin (``clk``) and a map copy two (``rclk``
and ``wclk``), so a bank's view draws 3.12 mW and a map copy's 5.84 mW. The clock pins
draw 28.53 mW whether or not the port is accessed. Of that, 15.42 mW falls in cycles in
which the port is idle (section 3), which a gate on each clock pin removes.

The registers and combinational logic by unit are given in the following table
(dynamic power, each combinational cell shared out among the units whose registers and
macros it drives).

===========  ==========  ============  ===========  ========
Unit         Flip-flops  Registers mW  Logic cells  Logic mW
===========  ==========  ============  ===========  ========
u_prune      1,982       1.84          8,494        1.83
u_fb         2,480       1.84          4,961        0.45
u_lane_0..3  2,815       3.87          14,385       2.81
u_rank       720         0.99          4,058        0.70
u_cand_buf   200         0.36          1,618        1.03
u_ingress    523         0.57          2,167        0.60
u_egress     2,345       0.41          3,100        0.34
u_sched      1,243       0.51          1,352        0.26
u_pred       1,421       0.28          1,677        0.08
u_cfg        129         0.11          386          0.01
Other        3           0.00          224          0.04
Total        13,861      10.76         42,422       8.15
===========  ==========  ============  ===========  ========

3 Access duty of the macro ports
================================

Every port's duty was counted in the workload, both from the duty of its enable in the
sign-off activity and from the gate-activity bench's count of accesses (the two agree
within 0.1 points). The following table gives the bench's counts, with each port's idle
part of the clock-pin power from the sign-off activity.

======================  ==========  ========  =====  ==========  ============
Port                    Enable      Accesses  Duty   Idle edges  Idle part mW
======================  ==========  ========  =====  ==========  ============
Bank 0                  ``ce_in``   5,874     68.1%  2,748       0.91
Bank 1                  ``ce_in``   5,872     68.1%  2,750       0.91
Map copy 0, read        ``ren_in``  5,588     64.8%  3,034       1.01
Map copy 1, read        ``ren_in``  5,230     60.7%  3,392       1.12
Map copy 2, read        ``ren_in``  4,818     55.9%  3,804       1.26
Map copy 3, read        ``ren_in``  4,473     51.9%  4,149       1.37
Map copy 0 to 3, write  ``wen_in``  1,945     22.6%  6,677       2.21 each
All ten pins                        39,635           46,585      15.42
======================  ==========  ========  =====  ==========  ============

The map reads fall from lane 0 to lane 3, and come to 20,109 for 21,160 candidates, so
a lane does not read its map once for every candidate. The map writes are 1,945 a copy,
1.21 for each of the 1,607 feedback words.

4 Flip-flops and clock gates
============================

Of the 13,861 flip-flops, 12,064 sit behind the block's 128 clock gates and 1,797 behind
none. The gates' enable duty by unit is given in the following table, with the power of
the flip-flops behind them.

===========  =====  ==========  =========  ============  ========
Unit         Gates  Flip-flops  Mean duty  Range         Flops mW
===========  =====  ==========  =========  ============  ========
u_lane_0..3  28     2,714       68.1%      68.1%         3.71
u_prune      35     1,890       6.9%       0.0 to 68.1%  1.70
u_rank       2      702         68.1%      68.1%         0.96
u_ingress    2      512         48.1%      9.9 to 86.3%  0.55
u_fb         24     1,352       1.6%       1.2 to 2.3%   0.33
u_cand_buf   1      180         68.1%      68.1%         0.32
u_pred       6      1,412       9.1%       4.6 to 18.3%  0.27
u_sched      9      1,053       4.1%       2.3 to 18.3%  0.25
u_egress     20     2,200       2.0%       2.0%          0.20
u_cfg        1      49          0.0%       0.0%          0.00
Total        128    12,064      20.4%      0.0 to 86.3%  8.30
===========  =====  ==========  =========  ============  ========

Each gate's enable duty is given in the following table, with the gates of one
generated array taken together (the ICG cell's name left off).

================================================  =====  ==========  ===========  ========  =========  ========
Gate                                              Gates  Flip-flops  Mean duty %  Lowest %  Highest %  Flops mW
================================================  =====  ==========  ===========  ========  =========  ========
u_cand_buf.u_slots_gate                           1      180         68.1         68.1      68.1       0.32
u_cfg.u_response_gate                             1      49          0.0          0.0       0.0        0.00
u_egress.fifo_bank[*].fifo_entry[*].u_gate_entry  20     2200        2.0          2.0       2.0        0.20
u_fb.g_bypass[*].u_gate                           8      408         2.3          2.3       2.3        0.03
u_fb.g_queue[*].u_gate                            16     944         1.2          1.2       1.2        0.31
u_ingress.u_main_gate                             1      256         86.3         86.3      86.3       0.47
u_ingress.u_skid_gate                             1      256         9.9          9.9       9.9        0.09
u_lane_*.u_cost.u_gate_bins                       4      402         68.1         68.1      68.1       0.51
u_lane_*.u_cost.u_gate_diff                       4      778         68.1         68.1      68.1       1.11
u_lane_*.u_cost.u_gate_least                      4      322         68.1         68.1      68.1       0.44
u_lane_*.u_cost.u_gate_result                     4      238         68.1         68.1      68.1       0.34
u_lane_*.u_valid.u_gate_s3                        4      528         68.1         68.1      68.1       0.69
u_lane_*.u_valid.u_gate_s4                        4      256         68.1         68.1      68.1       0.35
u_lane_*.u_valid.u_gate_s5                        4      190         68.1         68.1      68.1       0.26
u_pred.g_fifo[*].u_gate                           4      976         4.6          4.6       4.6        0.11
u_pred.u_gate_s1                                  1      217         18.3         18.3      18.3       0.08
u_pred.u_gate_s2                                  1      219         18.3         18.3      18.3       0.08
u_prune.list_entry[*].u_gate_entry                32     896         2.7          0.0       16.2       0.18
u_prune.u_gate_context                            1      244         18.3         18.3      18.3       0.09
u_prune.u_gate_group                              1      532         68.1         68.1      68.1       1.10
u_prune.u_gate_survivor                           1      218         68.1         68.1      68.1       0.33
u_rank.u_gate_kept                                1      464         68.1         68.1      68.1       0.55
u_rank.u_gate_sort                                1      238         68.1         68.1      68.1       0.41
u_sched.g_queue[*].u_gate                         8      936         2.3          2.3       2.3        0.20
u_sched.u_selected_gate                           1      117         18.3         18.3      18.3       0.04
================================================  =====  ==========  ===========  ========  =========  ========

The ungated flip-flops draw 2.50 mW, 1.51 mW of it in the feedback unit (1,128 flops).
The groups among them that the workload leaves idle in most cycles and that already
have an enable are given in the following table, with the D pin's toggles per cycle
standing for the share of cycles in which a flop changes.

===============================  ==========  ===========  =====  ==================================
Group                            Flip-flops  D toggles    mW     Existing enable
===============================  ==========  ===========  =====  ==================================
``u_fb`` tile tag, valid, full   640         0.000        0.80   ``write_valid`` (23.7% of cycles)
``u_fb.history_entry``           140         0.042        0.19   ``queue_pop`` with a CU header
``u_egress.out_beat``            110         0.132        0.17   the beat taken
``u_fb`` write units, columns    96          0.075        0.13   ``pick_go``
``u_fb.ctx_entry``               72          0.010        0.09   each entry's issue
``u_cfg`` counters and sizes     74          0.011        0.10   their write or count enables
Other groups under 0.07 mW each  104         0.005-0.04   0.12
===============================  ==========  ===========  =====  ==================================

Only the tile state of the feedback unit is worth a gate: its 640 flip-flops draw
0.80 mW, almost all of it in their clock pins, and ``write_valid``, a flip-flop of its
own, is high in 23.7% of cycles, so a gate on it would remove about 0.6 mW. Every other
group draws under 0.2 mW, and a gate would remove at most 0.15 mW from any of them.
The 28 lane gates open in 68.1% of cycles, the bank's rate, even in lane 3, which reads
its map in only 51.9%: a lane's stages are clocked while a group is in flight, and the
lane has no enable of its own that would close them, so they are left as they are. A
gate on the tile state was tried in the low-power build's second run and not kept
(run record "First runs of the low-power build", section 3).

5 The plan against the measurement
==================================

The plan of the low-power build estimated the parts and duties given in the following
table before this run. The estimate holds in its total and its large parts, but not in
every figure.

=========================  =======================  ======================================
Item                       Plan                     Measured
=========================  =======================  ======================================
SRAM estimates             16.0 mW                  16.00 mW
SRAM clock pins            about 28.5 mW,           28.53 mW, but 1.345 pJ on each of the
                           1.345 pJ an edge         two edges of a cycle (2.69 pJ); one
                                                    edge a cycle would give 14.3 mW
SRAM views, other pins     about 1.1 mW             1.10 mW, 0.77 mW of it leakage
Standard cells             about 23.9 mW            23.84 mW
Clock tree                 5.3 mW                   4.83 mW (4.87 with leakage)
Bank duty                  62 to 70%                68.1% (5,874 accesses, more than one
                                                    write and one read a group)
Map read duty              about 61% in each lane   64.8, 60.7, 55.9 and 51.9%
Map write duty             about 20%                22.6% (1.21 writes a feedback word)
Saving of the macro gates  1.8 + 4.4 + 9.2 mW       1.82 + 4.76 + 8.84 = 15.42 mW
=========================  =======================  ======================================

The saving falls as the plan expected, about 15 mW, which leaves about 54 mW before the
gates' own power and the six leaf buffers that they replace. The goal of 60.0 mW is
met by the macro gates alone if the clock tree stays as it is.
