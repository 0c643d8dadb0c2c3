.. ----------------------------------------------------------------------
.. 15_grade_tree_grid.rst
.. Speed grade 1g2: clock tree, macro clocks, grid and scan hold
.. ----------------------------------------------------------------------

=========================================================
15 Speed grade 1g2: tree, macro clocks, grid and scan hold
=========================================================

Run 14 left two failures at 833 ps, the staging macros' IR drop and the
lead of seven macro clock pins, and two figures that the grade should
lower, the insertion delay that the port paths pay under the derates and
the hold margin of scan connections. Six layouts were built from the same
netlist, each from the floorplan at eight threads, and judged by the
flow's extracted timing and the project's clock report with the flow's
extraction. The last two were also timed by the sign-off command
(``--only slack``, plus ``ir`` and ``drc`` for E).

1 Tries
=======

The following table gives each try and what it showed. Slacks marked
flow are the flow's final report at SS (setup) and FF (hold); the others
are the sign-off's.

=====  ================================================  =================  ================  ==========================================
Try    Change against run 14                             Setup, hold        Mean insertion    Macro clocks and other findings
                                                                            SS, FF
=====  ================================================  =================  ================  ==========================================
A      LVT tree buffers, hold aim 15 ps                  +42.3, +13.1       329 ps (est.)     9 macros outside their range, up to
                                                         (flow)                               36.6 ps; the faster tree left fewer nets
                                                                                              in it
B      taps reach 120 um, five taps a net                +38.1, +7.1        395 ps (est.)     7 outside, 1.6 to 19.8 ps; both queue
                                                         (flow)                               macros still on leaf nets
C      taps reach 120 um, eight taps a net               +24.5, +5.7        377.0, 206.3 ps   clock report passes, every lead 56.5 ps
                                                         (flow)                               or more at FF; skew 30.3, 26.6 ps
D      A and C together                                  +35.8, +13.1       319.7, 191.1 ps   passes, leads 54.2 ps or more; skew
                                                         (flow)                               23.8, 18.9 ps
E      D with M5 straps at 1.35 um over the macros       +27.5, +11.8       307.1, 179.6 ps   IR 2.45% VDD, 2.60% VSS; DRC clean;
                                                                                              leads 50.9 ps or more; the worst setup
                                                                                              path gained a 26 ps hold buffer
F      E with the flow's 10 ps hold aim, and 15 ps       +40.2, +8.3        307.8, 179.9 ps   2,546 scan hold buffers; leads 50.5 ps
       for scan inputs alone                                                                  or more; skew 32.0, 30.2 ps
=====  ================================================  =================  ================  ==========================================

Try B's mean comes from the clock step's own estimate at SS, like A's.

2 Findings
==========

The LVT tree cut the mean insertion delay by about 60 ps at SS. Its
faster levels leave fewer tree nets in the 50 to 85 ps window ahead of
the channel registers, so it needs the wider tap search of C: with eight
taps a net, each a single buffer input on a second-level net, every macro
found a point in range or above it, and the skew did not grow.

The grid's M5 straps over the macros cross each M4 supply pin of a 64x64
staging macro six times for each net instead of once or twice. The drop
at those macros fell from 21.9 to 17.2 mV (VDD) and from 21.7 to 18.2 mV
(VSS), the DRC deck stayed clean, and the rest of the die kept its M5
tracks.

With a 15 ps hold aim for every end (E), the worst setup path was a port
path from ``out_ready`` into the memory test result registers, and hold
repair had put a 26 ps buffer in front of the capture register, because
``out_ready`` also reaches that register by a short path at the minimum
input delay of 0 ps::

    Startpoint: out_ready (input port clocked by clk)
    Endpoint: u_regs.fault_addr[7]$_DFFE_PP_
     1.0175 ^ u_regs._0680_/Y (INVx1_ASAP7_75t_L)
     1.0434 ^ hold38345/Y (BUFx2_ASAP7_75t_R)
     0.0275   slack (MET)

Under 15 ps of hold at FF, 120 of the 126 ends were scan inputs (a timing
session of the project's on E's extraction). Scan inputs are driven by
the flip-flop ahead in the chain alone, so padding them delays nothing
else. F keeps the flow's 10 ps aim for every end and pads scan inputs to
15 ps in the clock tree step. Its worst hold path at FF is a functional
one (``u_merge.lane_q[646]`` to ``u_merge.g_half_row.hold_source[118]``,
+8.3 ps), and its worst setup path the split unit's cost sum again
(``u_split.area_q[51]`` to ``u_split.cost_q[108]``, +40.2 ps), with
launch and capture on one gated branch.

3 Outcome
=========

F's settings are the grade's (``flow/config_1g2.mk``, commits 9cc57fb
and 12910c5). Release 1.0 keeps its own settings, and its routed DEF
stayed byte-identical to run 13's after each change of the shared scripts
(rebuilt from clean clones of commits cf36740, 6a6de6c and 09a1885).
SLVT cells were not needed: setup closes with RVT and LVT cells only.
