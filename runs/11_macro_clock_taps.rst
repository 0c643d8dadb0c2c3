.. ----------------------------------------------------------------------
.. 11_macro_clock_taps.rst
.. Layout after the emitter change, and macro clock tap buffers
.. ----------------------------------------------------------------------

================================================
11 Layout after the emitter change: clock taps
================================================

The emitter change of commit 206e367 (run 09) gave a synthesized netlist
of 63,709 cells, 520 fewer than at freeze, and the flow placed it
differently. The first layout of it met timing at sign-off but lost most
of run 08's margins, and the project's clock report failed. Each figure
below comes from ``signoff run --only slack`` and ``make clock-report``
with that run's extraction, on the layout named.

1 First layout of the new netlist
=================================

Setup at SS fell from +41.8 ps to +20.3 ps, and the worst path ended in
five hold buffers (178 ps) in front of ``u_split.high_q[81]``::

    u_split.cost_q[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)      0.4898
    ...  carry chain of FAx1 cells                          1.1097
    hold20127/Y (BUFx2_ASAP7_75t_R)                         1.1486
    ...
    hold30604/Y (BUFx2_ASAP7_75t_R)                         1.2900
    u_split.high_q[81]$_DFF_P_/D                            1.2901
                                        0.0203   slack (MET)

The clock report failed on a port register 40.2 ps before the mean
arrival (the plan allows 30 ps), and flip-flop skew was 97.9 ps at SS
against 29.7 ps in run 08. Grouped by leaf net, the split unit's gated
branches arrived 54 ps early and the emitter's 40 ps late, and 8,335
flip-flops lay more than 30 ps from the mean. The tree builder's own
report had 20.8 ps of skew, so the damage came later.

The macro clock step (``flow/cts_finish.tcl``) had hung three macros
(``u_bank4.u_ram_lo``, ``u_bank5.u_ram_lo`` and node staging slice 2) on
the root net ``clknet_0_clk``. Each macro's buffer sat beside the macro,
so the root net carried a wire of up to 80 um to each of them. That load
on the root net delayed its sinks unevenly, which shifted whole subtrees
against each other. The clock step's own estimate showed it at once: port
registers from -50.7 to +48.3 ps of a mean that had risen from 398 to
430 ps, against -4.3 to +8.8 ps in run 08.

2 Fix
=====

Each macro clock buffer stays beside its macro and is now fed by a tap
buffer placed at the tree point, so that a tree net carries only one
buffer input. A first try that kept the single buffer and moved it to the
tree point cut the skew, but the buffer then drove the wire and both
macro pins at its far end, and 14 macros missed their lead. The delay
model of a tap now counts both buffers (27 ps and 0.05 ps/um at FF), and a
macro without a point in range looks 20 um further at each of its five
tries.

Hold repair keeps the setup margin, and with 5 ps it let hold buffers
take the worst paths down to that margin. ``SETUP_SLACK_MARGIN`` is now
25 ps. The clock step was tried alone on the placed database of the first
layout, at 8 threads as in the flow. The following table gives its own
estimates after repair.

=======================================  ============  ==========  ============  ===========
Clock step                               Port regs     Mean (SS)   Setup (flow)  Macros kept
                                         (ps)          (ps)        (ps)          outside aim
=======================================  ============  ==========  ============  ===========
First layout, buffer beside macro        -46.6/+28.4   431.5       +6.5          2
Root nets left out                       -23.5/+11.7   403.0       +9.2          4
Buffer at the tree point                 -11.9/+10.5   382.7       +28.0         14
Tap buffer and macro buffer              -12.0/+12.2   374.6       +33.3         4
The same, reach growing at each try      -12.4/+13.9   378.9       +9.4          3
The same, setup margin 25 ps             -12.4/+13.9   378.9       +32.6         3
=======================================  ============  ==========  ============  ===========

The last row went into the flow (commit 6359e48). A reach of 120 um from
the first try was also tried and gave +12.8 ps with three macros outside,
so the reach grows only for macros that need it.

3 Results
=========

The whole flow was run again at 8 threads with the pin order file, the
new clock step and the margin. The following table compares the three
layouts. Sign-off figures are from ``--only slack``, the clock figures
from the clock report with sign-off's extraction.

=====================================  ============  ============  ============
Figure                                 Run 08        First layout  Clock taps
=====================================  ============  ============  ============
Setup, func and mbist, SS              +41.8 ps      +20.3 ps      +56.1 ps
Hold, FF                               +6.2 ps       +5.3 ps       +4.4 ps
Shift setup, SS                        +3.56 ns      +2.91 ns      +3.38 ns
Flow's final setup, slow               +29.8 ps      +4.1 ps       +46.2 ps
Flip-flop skew, SS                     29.7 ps       97.9 ps       33.2 ps
Mean insertion delay, SS               374.8 ps      404.4 ps      360.8 ps
Port registers from the mean, SS       10.3 ps       40.2 ps       15.2 ps
Smallest macro lead, FF (estimate)     45.9 ps       58.5 ps       48.2 ps
Hold buffers                           12,193        15,170        11,122
Cell and macro area                    26,428 um2    26,673 um2    26,291 um2
Clock report                           pass          fail          pass
=====================================  ============  ============  ============

Hold at FF moved from +6.2 to +4.4 ps. The worst hold path is now a
scan connection, ``u_bank6.wdata_q[123]`` to the scan input of
``u_merge.lane_q[755]``, whose capture branch (the merge tree's transport
gate) arrives 31 ps after the launch branch (the bank's write data gate);
run 08's was inside the emitter. Macro clock leads rest on the memories'
typical-only views and are estimates.

4 Not checked here
==================

These layouts were judged by ``--only slack`` and the own clock report.
The whole sign-off of the last one is run 12.
