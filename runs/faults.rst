.. ----------------------------------------------------------------------------
.. faults.rst : planted faults of the project's own checks
.. ----------------------------------------------------------------------------

=========================================
Run record: planted faults of own checks
=========================================

The block has five checks of its own besides sign-off: the placement check of CI
(``make ci-flow``), insertion delay and skew (``make check-clock-tree``, and
``check-clock-tree-eco`` on the recovered block), the Vt shares (``make check-vt`` and
``vt-share-eco``), the scan shift simulation (``make scan-shift``) and the four-state
reset simulation (``make reset-x``). Each configuration in ``signoff/`` now plants one
fault for each of them in a copy of the project, and the faults check of sign-off
passes only when the check passes on a clean copy and fails on the planted one with its
own verdict.

A copy of the project holds only the built files that a fault lists in ``needs``, so
the checks are run with ``CHECK_ONLY=1``. This drops the flow stages from their
prerequisites and takes the databases as they stand, and no stage is redone in the
copy. ``make dft-netlist`` writes the stitched netlist of a database on its own, and
``make plant-fault`` runs a script of ``tests/faults`` on a database in place. It
refuses to run where the build folder lies outside the project, as it does in the
working tree. The closed block plants its faults in the final database and the
recovery's configuration in the recovered one. Both plant the placement fault in the
placed database, which is the only one that the placement check reads.

1. Clock tree fault
===================

The first defect swapped the busiest clock leaf buffer (``BUFx8``, SLVT, 24 clock
pins) to a hold buffer without rerouting. Extraction refused the net, because its
metal no longer reached the new pins, so the check crashed and caught nothing. The
swap was then placed and routed as an ECO in the fault script. It added only 46 ps
at FF, and the check still passed there::

    clock_tree: ff insertion  233.9 ps  skew   66.3 ps  PASS

The fault now puts four RVT hold buffers (``HB4xp67``) in series ahead of the leaf
buffer, takes out the fill to make room, and places and routes them as an ECO with no
violation left. This adds about 155 ps at FF and 320 ps at SS, so insertion delay and
skew both fail at every corner.

2. Placement check fault
========================

The placement fault adds a false path from ``scan_mode``, a port that the block does
not have. The layout tool only warns about the missing port, but ``flow/check.tcl``
already counts every query of the constraints that finds nothing, so the check
needed no change::

    check: constraint names nothing: get_ports scan_mode

3. First runs
=============

The faults were first run alone (``--only faults -j 4``) on the layout before spare
cells. The faults check passed 5 of 5 items for the closed block in 108 s, and for the
recovered block in 123 s. The following table lists what each planted copy of the
closed block printed, and every clean copy passed.

====================  ==========================================  ============================================  =====
Check                 Planted defect                              Printed on the fault                          Clean
====================  ==========================================  ============================================  =====
``ci-flow``           false path from a port that does not exist  ``check: constraint names nothing``           pass
``check-clock-tree``  four hold buffers ahead of one clock leaf   ``ff insertion 341.6 ps skew 174.1 ps FAIL``  pass
``check-vt``          every second LVT or RVT cell moved to SLVT  ``SLVT share 51.73 % over 32 %``              pass
``scan-shift``        scan input of the middle chain link open    ``scan shift: FAIL, 1 errors``                pass
``reset-x``           ingress ``main_valid`` without its reset    ``reset X: FAIL, 40 unknown control values``  pass
====================  ==========================================  ============================================  =====

The clock tree check failed at every corner (SS skew 348.5 ps, TT 235.7 ps, FF
174.1 ps). The scan fault lost the pattern of chain 11, and the reset fault left the
enable of a scheduler clock gate unknown in every checked cycle. On the recovered
block the Vt fault also printed ``vt_share: RVT share 15.00 % under 30 %``.

4. Release runs
===============

On the release layout, the Vt fault's script first stopped on a held spare gate, whose
master the database refuses to change, so the fault's build failed and the faults
check of both configurations reported an error. Held cells are now skipped. In the
release runs of both configurations (``runs/signoff_release.rst``) the faults check
passed 5 of 5 items, in 131 s for the closed block and 130 s for the recovered one::

    unreset_ingress_valid  the command exited with 2 and printed 'reset X: FAIL'
    cells_to_slvt          the command exited with 2 and printed 'vt_share: SLVT share'
    cut_scan_link          the command exited with 2 and printed 'scan shift: FAIL'
    missing_port           the command exited with 2 and printed 'check: constraint names nothing'
    slow_clock_leaf        the command exited with 2 and printed 'clock_tree: FAIL'

5. Open points
==============

The reset fault is in the RTL, so the RTL run of ``reset-x`` catches it and the netlist
run is exercised only on the clean copy. The placement check catches a query that
finds nothing at all, but not one missing name in a list of names that otherwise
matches. The scan fault picks a link between two chained flip-flops, so spare
flip-flops, which are in no chain, are never chosen.
