.. ----------------------------------------------------------------------
.. 14_grade_first_layout.rst
.. Speed grade 1g2 built with release 1.0's settings
.. ----------------------------------------------------------------------

==============================================
14 Speed grade 1g2 with release 1.0's settings
==============================================

The first build of the 833 ps grade took release 1.0's flow settings
unchanged (commit cf36740). Only the constraints changed: 833 ps, 333 ps
north and 415 ps south. Synthesis at 833 ps gave 64,599 cells (63,687
for 1.0), and its estimate missed the clock by 58 ps on the reset to
south output paths, which the layout's port budgets from the mean clock
arrival do not see. A whole sign-off of the routed layout
(``signoff run signoff/kenitra_bvh_1g2.toml``) ended SIGNOFF FAIL, 27
passed, with two failures::

    FAIL  ir           0 of 2 items passed, 1745 s
            fail drop/VDD: 3.1344 % (at most 3), 21.9 mV at u_node_asm.g_slice[1].u_ram.u_macro (175.414, 165.12)
            fail drop/VSS: 3.1041 % (at most 3), 21.7 mV at u_node_asm.g_slice[0].u_ram.u_macro (147.01, 165.12)
    SIGNOFF FAIL kenitra_bvh_1g2 (not signed off): 27 passed; failed: ir, record

``record`` failed because ``runs/signoff.csv`` held no row of the grade
yet. The project's clock report on that layout, with the sign-off's
extraction, failed on seven macro clock pins that led their channel
registers by 37.3 to 43.1 ps at FF, against the plan's 45 ps (node
staging slice 2, both queue macros and ``u_bank3.u_ram_hi``).

1 Worst paths at 833 ps
=======================

Setup in ``func`` at SS, +46.4 ps. The five worst paths in ``mbist`` at SS
are the same five with the same slacks. The path enters at ``out_ready``
and ends at a register of the memory test result, with the capture clock
on a long ungated branch of the tree (lines shortened)::

    Startpoint: out_ready (input port clocked by clk)
    Endpoint: u_regs.fault_macro[4]$_DFFE_PP_
     0.4008 ^ u_emit.g_stack[24].entry[80]$_DFF_P_/CLK   reference of the budget, late
     0.7338 ^ input external delay                       333 ps
     1.0602 ^ u_regs.fault_macro[4]$_DFFE_PP_/D          11 cells
     1.1660 ^ u_regs.fault_macro[4]$_DFFE_PP_/CLK        333.0 ps after the edge, early
    -0.0280   clock uncertainty
    -0.0314   library setup time
     0.0464   slack (MET)

The budget counts from the mean clock arrival, but the 5% derates put
the launch reference late and the capture register early. Here they are
68 ps apart, and about 35 ps of that is the derate on some 350 ps of
insertion delay on each side, so every picosecond of insertion costs the
port paths a tenth of a picosecond. The worst internal path, the split
unit's cost sum (``u_split.area_q[50]`` to ``u_split.cost_q[107]``),
follows at +48.3 ps, with launch and capture on the same gated branch and
no hold buffer on it. In a timing session of the project's on the same
extraction, the first of the 3,000 worst setup endpoints with a hold
buffer on its path lay 22 ps above the worst one, so hold buffers limited
no path of this layout.

Hold at FF, +7.9 ps in every mode, a scan connection with no cell between
two gated branches of the output slice 28 ps apart::

    Startpoint: u_node_asm.out_q[17]$_DFF_P_
    Endpoint:   u_node_asm.skid_q[15]$_DFF_P_ (scan input)
     0.1855 ^ u_node_asm.out_q[17]$_DFF_P_/CLK           u_out_gate branch
     0.2162 v u_node_asm.skid_q[15]$_DFF_P_/SI
     0.2136 ^ u_node_asm.skid_q[15]$_DFF_P_/CLK          u_skid_gate branch
     0.0079   slack (MET)

2 Causes
========

The drop rose with the macros' stated power (943/833 of 1.0's) and sits on
the four 64x64 staging macros in the north band, 16 to 22 mV against 2 to
9 mV over most of the die. A 64x64 register file is 8.4 um wide, and its
M4 supply pins meet the core's M5 straps, at a 5.4 um pitch, only once or
twice for each net. About 10 mV of the drop lies between the grid and the
macro's pins.

The macro clock step hangs each macro's tap buffer on a tree net that
leads the channel registers by 50 to 85 ps at FF. Only the second level
of the tree lies in that range (104 to 110 ps, against 130 to 160 ps for
the third level and the leaves), and with at most three taps on a net the
macros handled last found those nets full.

3 Before and after, against 1.0
===============================

The following table sets this run against release 1.0 (run 13). Slacks
are the sign-off's, clock figures the project's clock report with the
sign-off's extraction.

==============================  ======================  ======================
Figure                          1.0, 943 ps (run 13)    1g2, 833 ps (run 14)
==============================  ======================  ======================
Setup, func and mbist, SS       +56.1 ps                +46.4 ps
Hold, FF                        +4.4 ps                 +7.9 ps
Static IR drop                  2.77%                   3.13% (fails)
Insertion delay, mean, SS, FF   360.8 ps, 192.5 ps      368.4 ps, 201.0 ps
Flip-flop skew, SS, FF          33.2 ps, 26.4 ps        28.3 ps, 23.2 ps
Smallest macro clock lead, FF   48.2 ps                 37.3 ps (fails)
Synthesized cells               63,687                  64,599
Power, typical, workload        131.0 mW                148.7 mW (est.)
==============================  ======================  ======================
