.. ----------------------------------------------------------------------
.. 29_lp_first_layout.rst
.. Power-recovery derivative: clock gates, first layout
.. ----------------------------------------------------------------------

=======================================================
29 Power-recovery derivative: clock gates, first layout
=======================================================

The three changes of run 28 went into one patch on a copy of release
1.0's RTL (``variant/lp/1_rtl.patch``, commit ac7fe73), laid out with
the compact derivative's settings by ``make VARIANT=lp final`` at eight
threads. The layout was judged by the sign-off command with ``--only
power,ir,slack,electrical,clocks``, by the clock report and by the
project's new hold spread and congestion map. Its whole sign-off is run
30.

1 Changes
=========

The patch adds 52 clock gates to the 120 of release 1.0: 16 on the bank
macros' clocks, 12 on the read and write clocks of the six 1R1W macros,
22 on the collars' read registers and two on the queue's write
registers (specification, section Power-recovery derivative). Synthesis
gave 62,510 cells against 63,709 for release 1.0, since the 1,408 read
register bits lose their hold multiplexers.

The macro clock hook now hangs each macro's gate where release 1.0's
macro clock buffer stood and feeds it from a tap buffer on the register
tree (``flow/cts_prepare.tcl``, ``flow/cts_finish.tcl``). With the
netlist's ICGx1 the tree step could not find a lead of 55 ps for most
macros: the gate takes about 60 ps at FF into the clock pin, and even
points on the root net gave 33 to 42 ps::

    cts: try 4 u_bank0.u_ram_lo.u_macro  from clknet_0_clk  93.1 um, ... lead  33.0 ps,  42.1 ps by the platform's values
    cts: kept u_bank0.u_ram_lo.u_macro  on clknet_0_clk  22.0 ps outside the range

That try was stopped in the tree step and not routed. The macro gates
are now sized up to ICGx8DC (``MACRO_CLOCK_GATE``), about 17 ps at FF
against 10 ps for the buffer, and every macro found a point at the first
try. Ten were kept up to 9.9 ps under the 55 ps aim on the flow's
estimate; on the sign-off's extraction the clock report reads every
macro 48.4 ps or more ahead of its channel registers at FF (at least
45 ps asked)::

    u_node_asm.g_slice[2].u_ram.u_macro       wclk            83      93.5      48.4
    PASS  every limit met

The compact derivative's clock tree database, rebuilt with the changed
hook, is byte-identical to release 1.3's (``4_1_cts.def`` sha256
c51f79b1), so the released layouts keep their path through it.

2 Result
========

The sign-off subset passed every check that it ran::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       15 of 15 items passed
    figures: power_mw=77.845 period_ns=0.943 setup_slack_ns=0.054872 hold_slack_ns=0.014511

The following table compares the layout with release 1.3 (run 27).

==============================  ====================  ====================
Figure                          Release 1.3, run 27   lp, run 29
==============================  ====================  ====================
Workload power, TT              130.73 mW             77.85 mW
Setup, SS, func and mbist       +70.6 ps              +54.9 ps
Hold, SS, TT, FF                +28.1, +22.4, +14.5   +26.3, +24.8, +14.5
Static drop, VDD, VSS           2.58%, 2.76%          1.38%, 1.49%
Mean clock arrival, SS, FF      408.8, 214.3 ps       405.6, 215.0 ps
Placed cells                    76,558                76,670
Hold buffers                    5,360                 5,898 (341 after
                                                      routing)
Clock gates                     120                   172
LVT share, SLVT share           14.6%, 0%             14.6%, 0%
Global route overflow           0                     0 (tightest 121%)
==============================  ====================  ====================

The worst setup path is in the split unit's cost pipeline
(``u_split.area_q[50]`` to ``u_split.cost_q[102]``), as in release 1.3;
the patch touches none of its cells, and it comes out 15.7 ps shorter of
slack in a placement and tree that differ throughout. The worst hold
path at FF is in the ingest's write pipeline (``u_ingest.wr1_data[195]``
to ``u_ingest.wr_data[195]``).

3 Gains against the estimates
=============================

Each change's gain was measured as the change in the power of the cells
that it touches, from the two instance tables
(``runs/power/release_1_3.rst``, ``runs/power/lp_run29.rst``, both
written by ``make power-breakdown``).

===  =========================================  ===========  ===========
No.  Change                                     Expected     Measured
===  =========================================  ===========  ===========
1    macro clocks behind their enables          -50.9 mW     -50.9 mW
                                                             (83.14 to
                                                             32.28 mW)
2    collar read and queue write registers      -1.5 mW      -1.2 mW
     behind gates                                            (flops, 11.28
                                                             to 10.11 mW)
3    macro gates for the macro buffers, leaf    -0.7 mW      -0.7 mW (tree
     buffers behind the new gates                            -0.91, gates
                                                             +0.23 mW)
.    hold buffers                               .            +0.28 mW
.    other buffers and logic                    .            -0.45 mW
===  =========================================  ===========  ===========

The macros' clock pins now take 29.3 mW: each bank macro sees 40.2% of
the clock edges, each staging macro's read and write clocks 46.5%, and
the queue macros' clocks 0.9 to 1.0%. The flops' gain fell short of the
estimate, which scaled the whole power of each newly gated flop by its
gate's open fraction; what a gated flop keeps beyond that was not
traced. The layout took 538 more hold buffers than release 1.3's
(0.28 mW), whose causes were not traced either.

4 Breakdown after the change
============================

The breakdown after the change, from run 29's figures, is given in the
following table. The full tables, with every gate's open fraction, are
in ``runs/power/lp_run29.rst``.

=================================  ======  ========  =======
Class                              Cells   mW        Share
=================================  ======  ========  =======
macros, Liberty                    22      32.28     41.5%
macros, fixed figure               .       24.00     30.8%
flip-flops                         19,617  10.11     13.0%
clock tree buffers, macro taps     1,414   5.16      6.6%
other buffers and inverters        20,273  3.44      4.4%
other logic                        29,296  1.70      2.2%
hold buffers                       5,898   0.86      1.1%
clock gates                        172     0.30      0.4%
=================================  ======  ========  =======

Of the flops, 16,702 sit behind a gate (6.12 mW) and 2,915 on the
free-running tree (3.99 mW). The flops' clock pins take about 6.8 mW
(estimate). Leakage is 2.86 mW, 2.84 mW of it in the macros; the LVT
cells leak 12.0 uW.

5 Congestion
============

``make congestion-image VARIANT=lp`` routes the clock tree database
globally in a session of the open tools' router, with the flow's layer
adjustments, and draws its congestion map (``doc/congestion_lp.png``).
That router spreads the demand over the layers differently from the
flow's (M7 0.6% against 18.1%) at the same total (22.7% against
22.6%), and its map is capped at 100%. Its values per gcell, summed by
region, are given in the following table.

===============================================  ======  =====  =====
Region                                           Mean    95%    Max
===============================================  ======  =====  =====
whole die                                        60.0%   88.9%  100%
bank unit 5 (east column, middle), both macros   68.2%   91.4%  100%
bank unit 5's channel (x 204 to 224 um)          50.9%   71.4%  83.8%
north band (y above 131.8 um)                    49.0%   85.3%  97.2%
north band, west (ingest under ``in_data``)      45.7%   66.7%  88.6%
north band, east (staging macros)                55.6%   88.9%  97.2%
strip above the south row's inner units          73.4%   91.7%  97.2%
===============================================  ======  =====  =====

At bank unit 5 the macros themselves read high, because the lane bus
and the write bus cross them on M5 to M7 over blocked lower layers, but
its channel stays under 84%, and no gcell there is over capacity. The
north band is the least used part of the die: the ingest's west half
stays under 67% for 95% of its gcells, and the east half rises to 97%
only at the staging macros' pin edges under ``out_data``. The hottest
part of the map is the strip above banks 1 and 6 and below the queue
macros, where the eight lane buses meet the merge tree; the flow's own
router puts its tightest area there too, over bank 0's high macro at
(50.2, 30.8) um, at 121% of what detailed routing can fill, and routed
it without a violation.

6 Hold margin
=============

``make hold-spread VARIANT=lp`` timed hold at FF at every endpoint
under 30 ps, in func and shift, once on the flow's final extraction and
once on the sign-off's. At register endpoints the sign-off read -4.4 to
+3.8 ps against the flow (median -0.4 ps), lowest at
``u_merge.g_half_row.hold_source[137]``, and -3.3 ps at worst where it
read under 16 ps. The margin of the last repair (16 ps for a target of
10 ps) leaves 6 ps for that spread, so it is kept. As first written the
check failed on this layout, on 70 output ports that the sign-off read
5.6 to 6.6 ps lower::

    hold spread: func: FAIL the sign-off reads up to 6.6 ps below the flow, more than the 6 ps between the margin and the target

The repair after routing buffers register pins only, and those ports
hold 19.6 ps or more on the sign-off's extraction. The check now holds
ports to the target on the sign-off's extraction and register pins to
the margin's room. Run with a margin of 14 ps, it fails.

7 Not checked here
==================

Bench, coverage, mutants, equivalence, DRC, LVS and the hand-off views
were left to the whole sign-off (run 30). The layout was built once at
eight threads; no other seed or setting was tried, since every target
was met at the first layout with the gates sized up.
