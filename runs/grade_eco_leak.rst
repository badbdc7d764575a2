.. ----------------------------------------------------------------------------
.. grade_eco_leak.rst : leakage recovery of the 1.2 GHz grade
.. ----------------------------------------------------------------------------

=================================================
Run record: leakage recovery of the speed grade
=================================================

``make fast-eco-leak`` runs the unchanged ``flow/eco_leak.tcl`` on the closed routed
database of the grade (``build/fast/final/ibc_rate.odb``, extracted parasitics), with
the grade's constraints. It swaps LVT and SLVT cells to their RVT twins, largest setup
slack first, in batches timed in both modes at SS and FF, and undoes a batch in halves
when a pair falls below its guard (20 ps setup, 5 ps hold) or breaks a slew, load or
fanout limit. The clock tree is left alone, and only masters change.

The run gave the figures of the following table (``build/fast/eco_leak/leakage.txt``,
commit 7d24b62).

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
TT leakage, standard cells     147.52 uW   127.66 uW
TT leakage, macros (estimate)  773.40 uW   773.40 uW
TT leakage, total              920.92 uW   901.06 uW
SLVT share                     8.5%        8.3%
LVT share                      91.3%       61.7%
RVT share                      0.2%        30.0%
Setup WNS func SS / shift SS   20.6 ps     20.7 / 294.4 ps
Hold WNS func FF / shift FF    6.9 ps      6.6 / 6.6 ps
=============================  ==========  ==========

17,527 cells were swapped in 11 batches, none refused, and 78 were passed by. The
grade starts with more SLVT (8.5% against 3.6% at 1.06 GHz) and 22% more standard-cell
leakage, and the recovery takes it to the same RVT share. The cells on the critical
cones keep their SLVT, since they have the least slack. Insertion delay and skew on the
recovered database are those of the closed grade (308.7 and 34.6 ps at SS, 196.9 and
24.3 ps at FF, ``make fast-check-clock-tree-eco``). All four own checks of the recovered
database passed (Vt shares, clock tree, scan shift through the 16 chains, four-state
reset), and its netlist is proven equal to the RTL (``make fast-equivalence-eco_leak``).
