.. ----------------------------------------------------------------------------
.. eco_leak.rst : leakage recovery on the closed routed database
.. ----------------------------------------------------------------------------

================================
Run record: leakage recovery ECO
================================

``make eco-leak`` runs ``flow/eco_leak.tcl`` on the closed routed database
(``build/final/ibc_rate.odb``, extracted parasitics). It swaps LVT and SLVT cells to
their RVT twins, largest setup slack first, in batches that are timed in both modes at
SS and FF and undone in halves when any pair falls below its guard (20 ps setup, 5 ps
hold) or breaks a slew, load or fanout limit. Clock-tree cells are left alone. Only
masters change, so no cell moves and no wire changes.

The first run stopped before any swap, because the typical corner of the leakage
figures had no library loaded when the constraints named their cells::

    [ERROR STA-1112] no library of corner tt has the cell AND2x2_ASAP7_75t_L.

The typical libraries are now read as the corner is defined. The run then gave the
figures of the following table (``build/eco_leak/leakage.txt``).

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
TT leakage, standard cells     120.50 uW   100.23 uW
TT leakage, macros (estimate)  773.40 uW   773.40 uW
TT leakage, total              893.90 uW   873.63 uW
SLVT share                     3.6%        2.8%
LVT share                      96.2%       67.2%
RVT share                      0.2%        30.0%
Setup WNS func SS / shift SS   21.0 ps     20.9 / 376.9 ps
Hold WNS func FF / shift FF    5.2 ps      6.3 / 6.3 ps
=============================  ==========  ==========

17,086 cells were swapped in 11 batches, none refused, in 1 min 20 s. The macros' share
of leakage rests on their typical-only views and dominates the total. Insertion delay
and skew on the recovered database are unchanged (292.6 ps and 30.0 ps at SS).
