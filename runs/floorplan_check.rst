.. ----------------------------------------------------------------------------
.. floorplan_check.rst : first runs of the floorplan and scan check
.. ----------------------------------------------------------------------------

====================================
Run record: floorplan and scan check
====================================

``make floorplan-check`` runs ``signoff/checks/floorplan.tcl`` on the placed DEF. It
holds the core to 3:2, the utilization to 50% to 60% (54% at the start), each macro's
orientation (banks mirrored so that their pins face east, map copies facing west) and
its 2 um keep-out, every port to the edge of its interface, ``clk`` to within 5 um of
the southwest corner, the supply pins to M9, the 16 scan chains to balance and to hold
every flip-flop, and the flow's signal layers to M1 to M7.

On the placed design of commit bcafd6a it passed::

    floorplan: core 191.7 x 128.0 um, utilization 54.5%, 6 macros, chains of 865 to 866 flip-flops (13852 in all)
    floorplan: PASS

The first version stopped every chain at the first flip-flop, because a scan output
also feeds the function, and at the port buffer of most chains' ends. Both are
followed now. On a copy of the DEF with bank 0 turned from ``FN`` to ``N`` it failed as
it should::

    floorplan: macro u_cand_buf.u_bank0.u_mem oriented R0, not MY
    floorplan: FAIL, 1 faults
