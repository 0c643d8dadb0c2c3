.. ----------------------------------------------------------------------
.. 16_grade_signoff.rst
.. Speed grade 1g2: first whole sign-off at 833 ps
.. ----------------------------------------------------------------------

=============================================
16 Speed grade 1g2: whole sign-off at 833 ps
=============================================

Run 15's try F, with its settings committed, was built again from
synthesis in the development checkout (commit 96f6d03, 8 layout threads)
and signed off whole by ``make GRADE=1g2 signoff SIGNOFF_FLAGS=--record``:
the sign-off command in ``func``, ``shift`` and ``mbist``, then ``make
handoff``, ``make handoff-check`` and every own check on the final views.
The routed layout equals try F's, and so do its slacks. The make target
ended with status 0 in 26 minutes. ``--record`` wrote the grade's rows to
``runs/signoff.csv`` beside release 1.0's, which it left as they were
(commit cdb76ca).

1 Verdicts
==========

The sign-off ended::

    PASS  slack        54 of 54 items passed, 239 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  clocks       15 of 15 items passed, 1109 s
    SIGNOFF PASS kenitra_bvh_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks printed:

=============================  ===================================================================
Check                          Result
=============================  ===================================================================
abstract against routed DEF    every pin on the DEF's layer and centre, obstructions complete
scan order traced              16 chains, 19,617 flops in the stitched order and polarity
model check, six sessions      slow: every port from -57.4 to +5.0 ps of the block (bounds met);
                               fast: -33.8 to +5.0 ps
scan shift simulation          SCAN PASS: 16 chains, 19,617 flops, 3,778 shifts, 2 changes of
                               ``scan_en`` at the shift period
four-state reset, netlist      RESET XCHECK PASS
clock report, extracted        every limit met
SLVT share                     0.0% (at most 25%)
layout, placed and routed      all checks passed (53.4% and 55.2% utilization)
pin order, routed and LEF      all checks passed
memory test map                22 macros, each row confirmed in the final netlist and DEF
falling-edge write             func -77.0 ps, mbist -233.7 ps (must fail); rising edge +346.1 ps,
                               +189.4 ps
routed equivalence             equivalent
=============================  ===================================================================

2 Worst paths at 833 ps
=======================

Setup at SS is the same path in ``func`` and ``mbist``, the split unit's
cost sum, +40.2 ps. Launch and capture share the ``u_pipe_gate`` branch,
so the derates cost it only the 50 ps of pessimism that the timer credits
back. The path is limited by its own logic, 743 ps of full adders and
and-or stages between two registers of the cost pipeline, with no hold
buffer on it (lines shortened)::

    Startpoint: u_split.area_q[51]$_DFF_P_
    Endpoint: u_split.cost_q[108]$_DFF_P_
     0.3265 ^ u_split.area_q[51]$_DFF_P_/CLK       u_pipe_gate branch
     1.0697 v u_split.cost_q[108]$_DFF_P_/D        21 cells, 4 of them full adders
     1.1087 ^ u_split.cost_q[108]$_DFF_P_/CLK      u_pipe_gate branch
    -0.0280   clock uncertainty
     0.0501   clock reconvergence pessimism
     0.0402   slack (MET)

Hold at FF is +8.3 ps in every mode, a path of one inverter between two
gated branches of the merge tree, the capture branch 35 ps later than the
launch branch::

    Startpoint: u_merge.lane_q[646]$_DFF_P_
    Endpoint: u_merge.g_half_row.hold_source[118]$_DFF_P_
     0.1680 ^ u_merge.lane_q[646]$_DFF_P_/CLK                  u_transport_gate branch
     0.2137 v u_merge.g_half_row.hold_source[118]$_DFF_P_/D
     0.2033 ^ u_merge.g_half_row.hold_source[118]$_DFF_P_/CLK  u_hold_gate branch
     0.0083   slack (MET)

The flow repairs hold to 10 ps at FF with its own extraction, and this
end reads 1.7 ps less with the sign-off's. Hold at SS is +31.2 ps, on
a path of the output slice. Shift setup at 5 ns is +3.32 ns (``scan_en``
to ``u_ingest.wr_data[11]``).

3 Before and after, against 1.0
===============================

The following table sets this run against release 1.0 (run 13) and the
grade's first layout (run 14). Slacks are the sign-off's, clock figures
the project's clock report with the sign-off's extraction.

==============================  ====================  ====================  ====================
Figure                          1.0, 943 ps, run 13   1g2, run 14           1g2, run 16
==============================  ====================  ====================  ====================
Setup, func and mbist, SS       +56.1 ps              +46.4 ps              +40.2 ps
Hold, FF and SS                 +4.4 ps, +14.0 ps     +7.9 ps               +8.3 ps, +31.2 ps
Shift setup, SS                 +3.38 ns              .                     +3.32 ns
Static IR drop, VDD and VSS     2.77%                 3.13%, 3.10% (fail)   2.45%, 2.60% (est.)
Insertion delay, mean, SS, FF   360.8 ps, 192.5 ps    368.4 ps, 201.0 ps    308.7 ps, 181.6 ps
Flip-flop skew, SS and FF       33.2 ps, 26.4 ps      28.3 ps, 23.2 ps      30.9 ps, 30.9 ps
Port registers from the mean    15.2 ps (SS)          .                     12.5 ps (SS), 14.6 ps (FF)
Smallest macro clock lead, FF   48.2 ps               37.3 ps (fail)        50.0 ps (est.)
Port skew (sign-off rule)       18.1 ps               .                     18.4 ps
Clock slew at registers, TT     29.8 ps               .                     31.8 ps
Synthesized cells               63,687                64,599                64,599
Cell area, utilization          13,360 um2, 55.4%     .                     13,446 um2, 55.6%
Power on the workload, TT       131.0 mW              148.7 mW              147.7 mW (est.)
SLVT share                      0%                    0%                    0%
DRC, router                     0, 0                  .                     0, 0
==============================  ====================  ====================  ====================

Setup slack fell by 15.9 ps against 1.0 while the period fell by 110 ps.
The LVT tree took 52 ps off the mean insertion at SS, and the macro's M5
straps brought the drop under 3% with the macros' power scaled to 1.2 GHz
(run 15). Of the power, 121.1 mW is the macros' stated figure.

4 Not checked
=============

This run was made in the development checkout, in a new build folder
but not from a clean clone; the clean checkout is run 17. The memory
figures rest on the macros' typical-only views and stated power.
