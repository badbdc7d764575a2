.. ----------------------------------------------------------------------------
.. handoff_views.rst : stand-alone SDC, parasitics and timing models checked
.. ----------------------------------------------------------------------------

===========================
Run record: hand-off views
===========================

The hand-off scripts and checks were first run on the recovered database of the
layout before spare cells (commit 4e12e75), on which the leakage recovery had passed
sign-off. Sections 1 to 6 give those first runs. ``make signoff`` then wrote the views
again from the release layout (commit 83dd972) and ran both checks against that
layout's sign-off report, as section 7 gives.

The reference slack is that of the sign-off report of the recovered block
(``build/signoff/ibc_rate_leak/report.json``), whose inputs hold the same DEF.

1 Stand-alone constraints
=========================

Each mode's SDC is written from the database in a session with both corners loaded.
The project's constraints, read there after the tree, pick the register nearest the
mean clock arrival as the reference of the port budgets. With both corners loaded, that
is the register nearest the mean at SS and at FF together. The SDC writer then states
every budget with that register's clock pin as ``-reference_pin``. The written file
loses its stamp, the library name of the port driver and the derates that the second
corner repeats, and gets a header. The chosen register lies within 0.1 ps of the mean
at both corners::

    handoff_sdc: func ss reference latency 280.7 ps, mean 280.6 ps
    handoff_sdc: func ff reference latency 180.2 ps, mean 180.2 ps
    handoff_sdc: func written to build/handoff/ibc_rate_func.sdc, reference u_fb.g_bypass[1].entry_y_last[3]$_DFF_P_/CLK

Sign-off picks one register for each corner (``u_fb.g_queue[0].entry_word[39]`` at SS
and ``u_fb.g_queue[5].entry_word[58]`` at FF, with a mean of 280.65 ps and 180.15 ps).

2 Parasitics
============

The first read-back used the parasitics of the layout tool's own extraction, which the
previous hand-off script wrote. Setup at func SS came out 5.4 ps below sign-off
(20.9 ps against 26.3 ps, on ``u_rank.sort_entry[0]`` to ``u_rank.kept_valid[3]``,
whose data path was 8.8 ps longer than in sign-off). Compared net by net, that
extraction held 10.5% more capacitance than sign-off's. The same read-back on
sign-off's own parasitics was within 3.0 ps on setup and exact on hold.

The hand-off SPEF is therefore extracted with the open extractor that sign-off runs,
from the DEF, with the kit's rules and via resistances (``flow/handoff_spef.tcl``). It
is equal to sign-off's SS parasitics except for the date line. The models and the
stand-alone constraints are written from it.

The first FF read-back stopped at ``read_sdc``, because the constraint writer had named
the SS library for every port driver. The library name is now dropped.

3 Read-back against sign-off
============================

The following table compares the worst slack of each SDC, read with the delivered
netlist and SPEF alone, with the sign-off report (``make handoff-check``, tolerance
3 ps). The 1.3 ps at func SS lies on the worst path, from ``out_ready`` to
``u_egress.fifo_count[4]``, and comes from the two reference registers, whose
midpoints agree but whose late latencies do not. Every endpoint that sign-off times is timed (29,002 setup ends
in the functional mode and 29,034 in the shift mode at SS).

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup (ps)      Setup sign-off  Hold (ps)       Hold sign-off
=====  ======  ==============  ==============  ==============  ==============
func   SS      27.6            26.3            21.9            21.9
func   FF      244.4           243.8           5.0             4.9
shift  SS      377.1           377.1           21.9            21.9
shift  FF      426.5           426.5           5.0             4.9
=====  ======  ==============  ==============  ==============  ==============

4 Timing models against the flat block
======================================

The previous hand-off script extracted the parasitics but never read them back into
the timer, so its models held no wire delay. Against the flat block they were 16.8 to
176.6 ps apart on every interface (the ``in_ready`` output 177 ps optimistic at SS).
The models are now written after the delivered SPEF is read.

``make model-check`` times the ports once through the model, as the only cell of a
wrapper with the block's ports, and once flat on the delivered netlist and SPEF. Both
read the functional SDC with two changes. The budgets count from the clock edge at the
``clk`` port, since the model has no register to refer to, and ``clk`` has no driver,
so that the clock reaches the model ideally at time 0 and the flat block at its port
with its tree's latency. The data ports keep the ``BUFx4_ASAP7_75t_R`` driver, 5 fF
loads and the derates of the SDC. The model's delay arcs are nominal and are derated by
the wrapper, and its setup and hold arcs already include the block's derates.

The following table gives the worst slack of each interface, model against flat. Hold
into registers reads negative in this context by about one insertion delay, because the
budgets count from the clock at the port and the minimum input delay is 0. The flat
figures differ from sign-off's by about the reference latency (280 ps at SS), and the
same shift holds in both views. Scan ports are not compared, since the models are of the
functional mode, and the 17 bits of ``out_data`` that a tie cell drives have no arcs
in either view.

=========  =======  =====  ========  ========  ========  ========
Interface  Path     Check  SS model  SS flat   FF model  FF flat
=========  =======  =====  ========  ========  ========  ========
``in_*``   in-reg   setup  481.7     481.8     541.2     541.2
``in_*``   in-reg   hold   -173.7    -173.8    -138.0    -138.1
``in_*``   reg-out  setup  56.4      56.6      255.6     255.7
``in_*``   reg-out  hold   403.6     403.5     236.4     236.6
``out_*``  in-reg   setup  309.7     309.8     428.8     428.8
``out_*``  in-reg   hold   -170.0    -170.1    -136.9    -136.9
``out_*``  reg-out  setup  62.9      63.2      229.4     229.5
``out_*``  reg-out  hold   319.7     320.0     198.0     198.1
``fb_*``   in-reg   setup  447.4     447.5     457.5     457.6
``fb_*``   in-reg   hold   -160.9    -161.0    -129.1    -129.2
=========  =======  =====  ========  ========  ========  ========

No difference exceeds 0.3 ps. The tolerance of the check is 3 ps.

5 Checks on bad inputs
======================

Each check was run once on inputs that it must refuse, with the results of the
following table. Both targets exited with an error in every case.

==============================================  ============================================
Input                                           Result
==============================================  ============================================
func SDC, ``out_ready`` max budget 444 ps       setup 7.6 ps at SS, 224.4 ps at FF, FAIL
shift SDC, one delay as ``$scan_budget``        ``set`` and variable reported, FAIL
SS and FF models swapped                        18 of 20 rows FAIL, 41.4 to 199.4 ps apart
models of the previous hand-off script          20 of 20 rows FAIL, 16.8 to 176.6 ps apart
==============================================  ============================================

In the second case the slack itself equalled sign-off's, and the check failed on the
form of the file alone::

    handoff_timing: shift SS: ibc_rate_shift.sdc line 668 uses 'set'
    handoff_timing: shift SS: ibc_rate_shift.sdc line 669 reads a variable

The bad SDCs stand in ``build/handoff_check/bad_sdc`` and were checked with
``HANDOFF_SDC_DIR``, the swapped models with ``MODEL_LIBERTY_DIR``.

6 Times
=======

The following table gives the wall time of each step with 4 threads.

========================================  ==========================
Step                                      Time
========================================  ==========================
Extraction (open extractor)               42 to 63 s
Models and abstract, SS                   11 to 17 s
Model, FF                                 10 to 11 s
Stand-alone SDC, each mode                8 to 13 s
``make handoff`` in all                   1 min 38 s to 1 min 50 s
``make handoff-check`` (four sessions)    11 to 14 s
``make model-check`` (four sessions)      9 to 15 s
========================================  ==========================

7 Release layout
================

In ``make signoff`` on the release layout, ``make handoff`` chose
``u_pred.g_fifo[3].entry[61]`` as the reference register, with a latency of 282.0 ps at
SS and 180.9 ps at FF against means of 282.0 ps and 180.8 ps. The read-back and the
model check both passed, as the following tables give (sign-off figures of the
``--record`` run of the recovered block).

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup (ps)      Setup sign-off  Hold (ps)       Hold sign-off
=====  ======  ==============  ==============  ==============  ==============
func   SS      37.0            37.1            19.0            18.9
func   FF      243.2           242.8           5.8             5.9
shift  SS      377.6           377.6           19.0            18.9
shift  FF      426.7           426.7           5.8             5.9
=====  ======  ==============  ==============  ==============  ==============

=========  =======  =====  ========  ========  ========  ========
Interface  Path     Check  SS model  SS flat   FF model  FF flat
=========  =======  =====  ========  ========  ========  ========
``in_*``   in-reg   setup  422.6     422.8     509.4     509.5
``in_*``   in-reg   hold   -176.4    -176.5    -139.9    -140.0
``in_*``   reg-out  setup  74.2      74.5      261.3     261.4
``in_*``   reg-out  hold   381.8     382.1     229.8     229.9
``out_*``  in-reg   setup  336.9     337.0     428.2     428.2
``out_*``  in-reg   hold   -175.3    -175.4    -137.3    -137.3
``out_*``  reg-out  setup  55.8      56.1      229.5     229.6
``out_*``  reg-out  hold   317.8     318.0     195.2     195.3
``fb_*``   in-reg   setup  451.4     451.6     462.7     462.7
``fb_*``   in-reg   hold   -168.0    -168.0    -136.2    -136.2
=========  =======  =====  ========  ========  ========  ========

No read-back figure is more than 0.4 ps from sign-off, and no model figure more than
0.3 ps from the flat block.

8 Release 1.1 layout
====================

From release 1.1, ``make handoff`` writes the views from the database of the
generation-wrap ECO, and the read-back takes the reference slack from that
configuration's sign-off report (``build/signoff/ibc_rate_wrap/report.json``). In the
release run of ``make signoff`` the reference register was the same as in section 7,
with the same latencies. The read-back gave the figures of the following table, and
the model check gave the figures of section 7 to the tenth of a ps, since the ECO
changed no path to or from a port.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup (ps)      Setup sign-off  Hold (ps)       Hold sign-off
=====  ======  ==============  ==============  ==============  ==============
func   SS      12.6            12.4            19.0            18.9
func   FF      243.2           242.8           5.8             5.9
shift  SS      377.6           377.6           19.0            18.9
shift  FF      426.7           426.7           5.8             5.9
=====  ======  ==============  ==============  ==============  ==============

``signoff/checks/model_diff.py`` compared the models of both releases arc by arc: all
899 arcs are in both, the port arcs differ by at most 0.05 ps at SS and 0.03 ps at FF,
and the SS model's minimum period is 24.5 ps longer, as the internal setup slack fell
from 37.1 to 12.4 ps. The LEF abstract keeps its 490 pins. Its routing obstructions
differ where the ECO's wires run. The SDC of each mode is unchanged.

9 Not checked
=============

The GDS and the LEF abstract were written but not checked here. The read-back runs in
the layout tool alone, and no other timer was given the SDC. No shift-mode or
TT model is written, and ``rst_n`` is not compared between model and flat.
