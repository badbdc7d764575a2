.. ----------------------------------------------------------------------------
.. floorplan_check.rst : first runs of the floorplan and scan check
.. ----------------------------------------------------------------------------

====================================
Run record: floorplan and scan check
====================================

``make floorplan-check`` runs ``signoff/checks/floorplan.tcl`` on the placed DEF. It
holds the die to 193.752 x 129.870 um and the rows to the 191.592 x 127.71 um core
fixed at RTL freeze, the placed utilization to within one point of 54%, each macro's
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

Frozen outline
==============

Since the outline was fixed at RTL freeze, the floorplan reads the core and die as
numbers and the check holds them. On the placed design of the spare-cell flow (commit
78a1067) the check printed::

    floorplan: core 191.59 x 127.71 um, utilization 54.5%, 6 macros, chains of 866 to 867 flip-flops (13861 in all)
    floorplan: PASS

The placed utilization (54.5%) counts port buffers, electrical repair and the spare
cells on top of the 54.0% of the frozen netlist at the floorplan. On a copy of that DEF
with the die grown to 196 x 131 um, it failed on the outline and on every pin that no
longer lies on the die edge::

    floorplan: die 196.000 x 131.000 um, not the frozen 193.752 x 129.870 um
    floorplan: pin fb_data[0] on the inside edge, not north
    floorplan: FAIL, 196 faults

The floorplan itself stops on a netlist that no longer fits. Given the synthesized
netlist with 2,500 unconnected ``BUFx12f`` cells added, it ended with::

    floorplan: the netlist fills 56.7% of the fixed 191.59 x 127.71 um core, outside 54% +/- 1 points; the outline was fixed at RTL freeze and is not grown
