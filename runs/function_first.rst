.. ----------------------------------------------------------------------------
.. function_first.rst : first function sign-off run of the RTL
.. ----------------------------------------------------------------------------

========================================
Run record: testbench, coverage, mutants
========================================

``signoff run signoff/ibc_rate.toml --only lock,design,bench,mutants,coverage`` was run
on the RTL of commit f46d5f6. Every check passed, as given in the following table.

=========  ======  ================================================================
Check      Result  Figures
=========  ======  ================================================================
lock       pass    2 of 2 items
design     pass    14 of 14 items
bench      pass    11 runs; throughput_pct 106.68, latency_margin_cycles 9
coverage   pass    lines 100% (865 of 865), branches 100% (328 of 328)
mutants    pass    27 of 30 caught (2 proved equivalent), control 18 of 20
=========  ======  ================================================================

The first run of the mutant check failed before any mutant was drawn: with no mutant
on, the directed run did not pass on the RTL as the mutant runner's front end reads
it. A comparison of each unit in that reading against the simulator's isolated the
egress, and a unit bench found the cause in four cycles: the read-row update written
through a part-select indexed by the read-bank register lost the row of bank 1::

    STATE cyc 13 rr 009 001 wr 009 009 fc 0 0 wb 2 2 rb 2 2 push 1 pc 1 1

The update was rewritten as a loop over the four banks with a constant index (commit
f46d5f6), after which every run passed in both readings.

The survivors are listed in the following table, with what became of each.

=====  ========  =============================================================  ==========================================
No.    Draw      Mutant                                                         State
=====  ========  =============================================================  ==========================================
14     all       map read enable of lane 0 held at 1                            listed: only the macro's idle pins change
18     all       ``bypass_age_ok`` held at 1                                    listed: the check cannot bind, since a
                                                                                block's release holds one of the eight
                                                                                entries (design review DR-19)
24     all       bit 0 of the write engine's tile-column pick inverted          caught since commit 236e446 (narrow CUs 128
                                                                                high in ``directed``)
100    control   history match ignores the table's base index                   caught (second-oldest history match in
                                                                                ``directed``)
106    control   tile-full update ignores ``write_keep``                        led to DR-20 (stale tiles after a format
                                                                                change); after that fix no legal stream
                                                                                shows it, listed
=====  ========  =============================================================  ==========================================

The mutant check on the RTL with the picture-start clear passed with 28 of 30 caught
(2 proved equivalent) and 19 of 20 in control logic; 14, 18 and 106 are the survivors.
