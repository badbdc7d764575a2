.. ----------------------------------------------------------------------------
.. runs.rst : table of the layout runs
.. ----------------------------------------------------------------------------

====
Runs
====

Every layout run that decided something is listed in the following table, with its
record. Slacks are in ps at SS (setup) and FF (hold) in the functional mode.

======  =======  ===============  =========  ========  =====  ========  =====  =========  ======================
Commit  Stage    Clock            WNS        TNS       Hold   Overflow  DRC    Area um2   Record
======  =======  ===============  =========  ========  =====  ========  =====  =========  ======================
bcafd6a synth    ideal            (est.) +3  0         n/a    n/a       n/a    11,981     ``synth_first.rst``
bcafd6a place    ideal            +64        0         -2.8   n/a       n/a    13,360     ``place_first.rst``
======  =======  ===============  =========  ========  =====  ========  =====  =========  ======================
