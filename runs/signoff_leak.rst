.. ----------------------------------------------------------------------------
.. signoff_leak.rst : whole sign-off run of the leakage-recovery ECO
.. ----------------------------------------------------------------------------

==========================================
Run record: sign-off, leakage-recovery ECO
==========================================

``signoff run signoff/ibc_rate_leak.toml --record`` on the ECO database of
``make eco-leak`` (flow of commit 4e12e75, started from the closed database of
``signoff_block.rst``) ended with::

    SIGNOFF PASS ibc_rate_leak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` check held every port, logic connection, clock-tree cell, placement,
pin, the outline and every layer from M1 to M9 to the closed database, and found no
change: only cell masters were swapped. Excerpts::

    frozen logic           0 changes; placement 0 changes; layer/M1 to layer/M9 0 changes
    slack setup/func/SS    0.026326 ns, out_ready to u_egress.fifo_count[4]$_DFF_P_/D
    slack hold/func/FF     0.004949 ns, u_fb.write_units[62]$_DFFE_PP_/QN to u_lane_0.u_map.u_mem/wdata_in[62]
    slack setup/shift/SS   0.37713 ns, rst_n to u_reset_sync.sync_first$_DFF_P_/D
    ir drop/VSS            1.4601 % (at most 2)
    power total            69.65 mW on the run test=workload, mode func, corner TT

The project's own checks on the same database: Vt shares SLVT 2.80%, LVT 67.20%,
RVT 30.00% of 57,378 placed standard cells (``make vt-share-eco``, PASS against at most
32% SLVT and at least 30% RVT), insertion delay 292.6 / 223.3 / 187.3 ps and skew
30.0 / 23.4 / 19.9 ps at SS / TT / FF (``make check-clock-tree-eco``, PASS against
350 ps and 80 ps). TT leakage of the standard cells fell from 120.50 uW to 100.23 uW
(``eco_leak.rst``).
