.. ----------------------------------------------------------------------------
.. equivalence_first.rst : equivalence of the placed netlist with the RTL
.. ----------------------------------------------------------------------------

====================================
Run record: equivalence with the RTL
====================================

``make equivalence`` proves the placed and stitched netlist (scan outputs removed, ``scan_en``
held at 0) equal to the RTL, with the synthesis stages as hints.

The first job let both designs start anywhere (mode ``replace``). The search found no
relation between the registers within its 20-minute budget and ended undecided::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no relation between the registers was found

With the registers paired by name the job was refused, because synthesis had joined a
few bits of the lanes' reference-corner registers (``s3_ref_y[1]`` to ``[4]``) with
others. The job that landed starts both designs from the reset (``rst_n`` low for six
ticks, which covers the three-stage synchronizer) and leaves the registers free. It
proved the synthesized netlist in 23 s and the placed netlist of the same design in
23 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run
    starts from a reset, 6 ticks of clk: rst_n=0; golden_x: dont_care ...

The same job on a copy of the synthesized netlist with one ``AND2x2`` turned into an
``OR2x2`` failed, as it should::

    Verdict: NOT-EQUIVALENT (exit 1)

Power-up behaviour before the first reset is not compared.
