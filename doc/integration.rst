.. ----------------------------------------------------------------------------
.. integration.rst : notes for chip integration of ibc_rate
.. ----------------------------------------------------------------------------

===============================================
Ullmannite-IBC integration notes (``ibc_rate``)
===============================================

1 Block
=======

``ibc_rate`` is a flat hard block with one clock, ``clk``, and one supply pair, ``VDD``
and ``VSS``, on M9. Its signals use M1 to M7, so the parent may route over it on M8 and
M9 only where its own grid leaves room. The encoder SoC has four encoder cores with one
instance each. The ports and their protocols are defined in the interface document
(Ullmannite-IBC interface), and the function in the specification.

2 Pins and neighbours
=====================

The pin sides follow the neighbours, as given in the following table.

=============================  =====  ==========================================
Ports                          Edge   Neighbour
=============================  =====  ==========================================
``in_*``                       west   hash-match unit, abutting
``out_*``                      east   block-vector refinement stage
``fb_*``                       north  mode decision, across the core
``clk``                        south  within 5 um of the southwest corner, where
                                      the core's clock spine ends
``rst_n``, ``scan_*``          south  east of the first candidate bank
=============================  =====  ==========================================

3 Timing budgets
================

The block is closed against the budgets of the following table in the functional mode.
They count from the mean clock arrival at the block's registers, and each interface's
budget applies in both directions. Ports are timed with a ``BUFx4_ASAP7_75t_R`` driver
and a 5 fF load.

=========  ==================================  ==================================
Interface  Input delay max, min (ps)           Output delay max, min (ps)
=========  ==================================  ==================================
``in_*``   376, 0                              376, 0
``out_*``  424, 0                              424, 0
``fb_*``   518, 0                              none
=========  ==================================  ==================================

``rst_n`` is asynchronous and passes a two-stage synchronizer. In the shift mode
(``scan_en`` = 1, 4.0 ns) the scan ports are timed as the shift constraints state.

4 Requirements on the production SRAMs
======================================

The layout uses the kit's FakeRAM views (``fakeram7_64x256`` and
``fakeregfile_128x64``), whose Liberty is typical only, so every timing and power figure
that involves them is an estimate. The production macros must meet the following.

* A read that meets a write of the same word in one cycle returns the old word
  (``fakeregfile_128x64``). The map relies on it.
* Pins, sizes and pin sides as in the FakeRAM LEF views, so that the floorplan holds.
* Power of at most 4 mW for each 64 x 256 and 2 mW for each 128 x 64 macro, the
  figures of the static drop analysis.

5 Power
=======

The static drop limit of the specification is 2% of the supply on each rail, for this
block alone. The parent's own drop adds to it, so the parent's share must be budgeted
from the same supply tolerance.

6 Test
======

All flip-flops are scan flip-flops in 16 chains, ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` = 1 at up to 250 MHz. The macros are not scanned. Clock gates
open while ``scan_en`` is 1.

7 Delivered views
=================

``make handoff`` writes the GDS, the LEF abstract, the netlist, the SPEF, the SDC of
both modes and Liberty timing models at SS and FF under ``build/handoff/``. Each timing
model is written in a session with one corner loaded.
