.. ----------------------------------------------------------------------------
.. signoff_block.rst : whole sign-off run of the closed block
.. ----------------------------------------------------------------------------

==================================
Run record: sign-off, closed block
==================================

``signoff run signoff/ibc_rate.toml --record`` on the layout of commit 4e12e75 (RTL of
7cdcb90) ended with::

    SIGNOFF PASS ibc_rate: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 46 minutes at 6 jobs. The run before it, on the same flow without the grid
change, failed three checks: the static drop (2.18%, ``ir_drop.rst``), the structure
check on 17 constant output bits and 5 unread input bits that the interface leaves
reserved (now listed under ``[[allow]]`` with their reason), and a shift-mode reset
crossing entry that matched nothing (removed). Excerpts of the passing run::

    slack setup/func/SS    0.028292 ns, out_ready to u_egress.fifo_count[4]$_DFF_P_/D
    slack hold/func/FF     0.003043 ns, u_fb.write_units[62]$_DFFE_PP_/QN to u_lane_0.u_map.u_mem/wdata_in[62]
    slack setup/shift/SS   0.39907 ns, rst_n to u_reset_sync.sync_first$_DFF_P_/D
    slack hold/shift/FF    0.003043 ns (same path as func)
    clocks port_skew/func/SS/clk  0.012935 ns (at most 0.04715), 0 of 706 port registers over
    clocks slew/func/TT    27.92 ps (at most 60)
    ir drop/VDD            1.1673 % (at most 2), 8.17 mV at u_lane_1.u_map.u_mem
    ir drop/VSS            1.4604 % (at most 2), 10.2 mV at u_lane_1.u_map.u_mem
    routing rules          0 violations; opens 0 of 59502; shorts 0
    lvs opens              0 of 59504 nets open; shorts 0
    power total            69.99 mW on the run test=workload, mode func, corner TT
    mutants all            28 of 30 caught (2 others proved equivalent); control 19 of 20
    goals                  bench_throughput_pct 106.68, bench_latency_margin_cycles 9

Its figures are recorded in ``runs/signoff.csv``. The worst setup path runs from the
``out_ready`` port (424 ps budget) to the egress FIFO count, and the worst hold path ends
at a map SRAM's write data, whose view asks 50 ps of hold. The SRAM views are typical
only, so paths that touch them, the macro power and the drop are estimates. The kit
has no antenna rules and no LVS deck, so antennas are not judged and LVS traced the
GDS's metal to the cells' pins without extracting devices.
