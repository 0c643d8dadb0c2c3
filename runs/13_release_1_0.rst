.. ----------------------------------------------------------------------
.. 13_release_1_0.rst
.. Release 1.0: clean checkout to sign-off, release bars and hand-off
.. ----------------------------------------------------------------------

=========================================================
13 Release 1.0: clean checkout, sign-off and hand-off
=========================================================

Release 1.0 is commit 5c80ec8. A fresh clone of it, beside the locked
limits, with an empty build folder (a link to a new folder outside the
checkout) and an empty ``HOME``, ran the following two commands one after
the other at 8 layout threads:

* ``make signoff SIGNOFF_FLAGS=--record``: synthesis to GDS, the whole
  sign-off in ``func``, ``shift`` and ``mbist``, ``make handoff``, ``make
  handoff-check`` and every own check on the final views; 2,399 s;
* ``signoff run signoff/kenitra_bvh.toml --release``: 1,899 s.

The routed DEF is byte-identical to that of run 12, and every figure of
the sign-off equals run 12's but the simulator's run time.

1 Verdicts
==========

The sign-off of ``make signoff`` ended::

    SIGNOFF PASS kenitra_bvh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the figures to ``runs/signoff.csv`` (committed after this
run). The run with the release bars ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, in the order that ``make signoff`` runs them, printed:

=============================  ===================================================================
Check                          Result
=============================  ===================================================================
abstract against routed DEF    every pin on the DEF's layer and centre, obstructions complete
scan order traced              16 chains, 19,617 flops in the stitched order and polarity
model check, six sessions      slow: every port from -71.3 to +5.0 ps of the block (bounds met);
                               fast: -36.6 to +5.0 ps
scan shift simulation          SCAN PASS: 16 chains, 19,617 flops, 3,778 shifts, 2 changes of
                               ``scan_en`` at the shift period
four-state reset, netlist      RESET XCHECK PASS
clock report, extracted        every limit met
SLVT share                     0.0% (at most 25%)
layout, placed and routed      all checks passed
pin order, routed and LEF      all checks passed
memory test map                22 macros, each row confirmed in the final netlist and DEF
routed equivalence             equivalent, every unknown bit of the reference held to every value
=============================  ===================================================================

2 Figures
=========

The following table gives the main figures of the sign-off and the clock
report. Figures marked (est.) rest on the memories' typical-only views or
their stated power.

==================================  ==========================
Figure                              Run 13
==================================  ==========================
Setup, func and mbist, SS           +56.1 ps
Hold, every mode, FF and SS         +4.4 ps, +14.0 ps
Shift setup, SS                     +3.38 ns
Port skew (sign-off rule)           18.1 ps
Flip-flop skew, SS and FF           33.2 ps, 26.4 ps
Mean clock arrival, SS and FF       360.8 ps, 192.5 ps
Port registers from the mean, SS    15.2 ps
Smallest macro lead, FF             48.2 ps (est.)
Clock slew at registers, TT         29.8 ps
Static IR drop                      2.77% (est.)
Power on the workload               131.0 mW (est.)
Synthesized cells                   63,687
Cell area, utilization              13,360 um2, 55.4%
Wire length                         674,651 um
DRC, router                         0, 0
Coverage, lines and branches        99.7%, 99.4%
Mutants, all and control            96.7%, 90%
Job, split, memory test (cycles)    4,361, 32, 2,568
==================================  ==========================

3 Views
=======

``make handoff`` wrote the following views to ``build/handoff/``.

=================================  ============
File                               Bytes
=================================  ============
``kenitra_bvh.gds``                117,014,208
``kenitra_bvh.lef``                102,310
``kenitra_bvh.v``                  24,046,224
``kenitra_bvh_logic.v``            13,064,374
``kenitra_bvh_slow.lib``           1,581,574
``kenitra_bvh_fast.lib``           1,564,088
``kenitra_bvh_SS.spef``            138,683,791
``kenitra_bvh_FF.spef``            138,683,791
``kenitra_bvh_func.sdc``           253,360
``kenitra_bvh_shift.sdc``          251,642
``kenitra_bvh_mbist.sdc``          251,683
``kenitra_bvh_pins.txt``           36,067
``kenitra_bvh_bist_map.txt``       4,488
``kenitra_bvh_scan_chains.txt``    868,972
=================================  ============

The model check timed each model in a top of one instance with the
specification's budgets against the flat block, for every port and check
(1,056 in ``func`` and ``mbist``, 1,058 in ``shift``). The following
table gives a few ports of each group at SS, in ps: the slack of the
flat block (timed by the router's timer with the sign-off's parasitics
and the mode's constraints), and the model's with the top's registers
clocked as the flat analysis clocks its reference register, with the
difference.

================  ======  =====  ==========  ==========  ==========
Port              Mode    Check  Block       Model       Difference
================  ======  =====  ==========  ==========  ==========
``in_data[5]``    func    setup  290.3       291.8       +1.5
                          hold   60.8        58.9        -2.0
``out_data[5]``   func    setup  331.3       318.9       -12.4
                          hold   62.1        54.1        -8.0
``reg_req``       func    setup  144.0       145.5       +1.5
``reg_rdata[0]``  func    setup  156.0       143.4       -12.7
``mbist_start``   func    setup  146.0       147.4       +1.4
``mbist_done``    func    setup  161.1       148.8       -12.3
``scan_en``       shift   setup  3,375.2     3,376.6     +1.4
                          hold   128.2       126.3       -1.9
``scan_in[0]``    shift   hold   65.8        63.5        -2.3
``scan_out[0]``   shift   setup  4,266.8     4,254.2     -12.6
================  ======  =====  ==========  ==========  ==========

Over every port, inputs agree within -5.9 to +1.8 ps at SS and -4.4 to
+1.7 ps at FF; outputs read 8.0 to 29.1 ps (SS) and 2.6 to 18.0 ps (FF)
lower in the model, which is pessimism of the model (run 10). No port
path runs through a memory macro.

4 Not covered
=============

The views were not used by a top: no top was routed against the
abstract or timed with a clock tree against the models. The items that
the README lists as open stay open.
