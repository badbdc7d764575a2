.. ----------------------------------------------------------------------------
.. synth_first.rst : first synthesis of the full RTL
.. ----------------------------------------------------------------------------

======================================
Run record: first synthesis, LANES = 4
======================================

The full RTL (commit bcafd6a) was synthesized flat at SS with LVT and SLVT cells, every
register kept with its polarity (``make synth``). It gave 49,847 cells, of which 13,852
are registers, and 11,981 um2 including 4,236 um2 of macros. The synthesis estimate met
0.943 ns with 3 ps to spare, and its latest path ran inside the ranker's merge.

A second run of the same script with every module kept apart gave the count by unit
shown in the following table (51,565 cells in all, since no logic crosses a module
boundary there).

==================  ========  ===========
Unit                Cells     Area (um2)
==================  ========  ===========
``ibc_fb``          9,196     1,401
``ibc_prune``       9,628     1,347
``ibc_cost`` (x4)   8,796     1,225
``ibc_valid`` (x4)  5,094     744
``ibc_egress``      4,992     1,003
``ibc_rank``        4,748     668
``ibc_pred``        3,571     639
``ibc_sched``       2,396     480
``ibc_ingress``     1,727     234
``ibc_cand_buf``    669       97
``ibc_cfg``         565       74
other               183       13
==================  ========  ===========

The lane count stays at 4. A lane (validity and cost) holds about 3,500 cells, so three
lanes would give about 46,300, further from the planned 50,000 than four lanes. The
feedback unit is about twice the plan's estimate, mostly the four 128-way tile-state
lookups (about 2,400 cells). The 13,852 registers exceed the plan's 11,500, which the
floorplan's area takes up.
