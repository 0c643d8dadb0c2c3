.. ----------------------------------------------------------------------
.. 12_release_bars.rst
.. Whole sign-off with the release bars on the layout of run 11
.. ----------------------------------------------------------------------

=====================================================
12 Release bars on the layout with clock tap buffers
=====================================================

``signoff run signoff/kenitra_bvh.toml --release`` was run once on the
layout of run 11 (the working tree at commit 0eaf7c8, built by ``make
final``), with the outline goal in the locked limits. It took 39 minutes
and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing to fix. The bench counts alone at a
release, and it passed the mutant bars with the same three survivors as
run 08 (section 3). The ``record`` check held every main figure within 2%
of run 08's ``runs/signoff.csv``. The checks with nothing to judge are
``frozen`` (no ECO freezes anything), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no committed view), ``levels`` (no hardened block
inside) and ``faults`` (no fault special to the project is listed).

1 Figures
=========

The following table compares the main figures with run 08.

==================================  ==============  ==============
Figure                              Run 08          Run 12
==================================  ==============  ==============
Setup, func and mbist, SS           +41.8 ps        +56.1 ps
Hold, every mode, FF                +6.2 ps         +4.4 ps
Hold, every mode, SS                +16.7 ps        +14.0 ps
Shift setup, SS                     +3.56 ns        +3.38 ns
Port skew (sign-off rule)           18.1 ps         18.1 ps
Clock skew, SS                      29.7 ps         33.2 ps
Mean clock arrival, SS              374.7 ps        360.8 ps
Clock slew at registers, TT         31.2 ps         29.8 ps
Static IR drop (estimate)           2.77%           2.77%
Power on the workload (estimate)    131.2 mW        131.0 mW
Synthesized cells                   64,229          63,687
Cell area                           13,497 um2      13,360 um2
Utilization                         55.7%           55.4%
Wire length                         676,518 um      674,651 um
DRC, router                         0, 0            0, 0
Coverage, lines and branches        99.7%, 99.4%    99.7%, 99.4%
Mutants, all and control            96.7%, 90%      96.7%, 90%
Job, split, memory test (cycles)    4,361, 32,      4,361, 32,
                                    2,568           2,568
==================================  ==============  ==============

Setup, skew and the macro leads moved with the layout change of run 11.
Hold at FF is 1.8 ps smaller, within the record's 2% of the period, and
its worst path is now a scan connection (section 2). IR drop and power
rest on the macros' stated power and are estimates; the drop was
analysed with ideal supplies over the 25 M9 pin shapes of each net, the
sign-off command's default. The DRC deck ran on 107 of the die's 532
windows, which the command draws; 48,691 markers of 15 rules that stock
blocks break too were not judged.

2 Worst paths
=============

Every path below is from the sign-off's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), with the clock
tree lines shortened. Times are in ns.

Setup in ``func`` at SS. The five worst paths in ``mbist`` at SS are
the same five, with the same slacks: no memory test path is among them::

    Startpoint: u_split.cost_q[17]$_DFF_P_
    Endpoint:   u_split.high_q[97]$_DFF_P_
     0.3880 ^ u_split.cost_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   u_pipe_gate branch
     0.4957 v u_split.cost_q[17]$_DFF_P_/QN
     0.5366 v u_split._13409_/Y (OR2x2_ASAP7_75t_L)
     0.6029 v remap16072/Y (MAJx2_ASAP7_75t_L)
     0.7810 v u_split._13421_/CON (FAx1_ASAP7_75t_L)                carry chain, 4 FA
     0.9646 ^ u_split._13507_/CON (FAx1_ASAP7_75t_L)
     1.0875 ^ u_split._19650_/SN (FAx1_ASAP7_75t_L)
     1.1384 ^ hold18182/Y (BUFx4_ASAP7_75t_R)
     1.1650 ^ hold25939/Y (BUFx2_ASAP7_75t_R)
     1.1650   data arrival time
     1.2674 ^ u_split.high_q[97]$_DFF_P_/CLK                        u_pair_gate branch
    -0.0280   clock uncertainty
     0.0099   clock reconvergence pessimism
    -0.0282   library setup time
     1.2211   data required time
     0.0561   slack (MET)

The path is the sum of the left and right costs of a boundary in the
split unit's sweep from the high end, a ripple of full adders over the
cost's width; two hold buffers (77 ps) sit at its end, because the same
input has a short path from the register beside it. The next step is to
let hold repair fix that input at the short path's own start, and after
that a faster adder structure in synthesis; the RTL is frozen, and one
more pipeline stage would cost a cycle of the split decision (32 of 40).

Hold in every mode at FF (the same path in ``func``, ``shift`` and
``mbist``)::

    Startpoint: u_bank6.wdata_q[123]$_DFF_P_
    Endpoint:   u_merge.lane_q[755]$_DFF_P_ (scan input)
     0.1384 ^ u_bank6.u_wdata_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     0.1760 ^ clkbuf_leaf_1_u_bank6__291_/Y (BUFx12f_ASAP7_75t_R)
     0.1774 ^ u_bank6.wdata_q[123]$_DFF_P_/CLK
     0.2155 v u_bank6.wdata_q[123]$_DFF_P_/QN
     0.2156 v u_merge.lane_q[755]$_DFF_P_/SI
     0.2156   data arrival time
     0.1162 ^ u_merge.u_transport_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     0.2067 ^ clkbuf_leaf_34_u_merge__01416_/Y (BUFx12f_ASAP7_75t_R)
     0.2085 ^ u_merge.lane_q[755]$_DFF_P_/CLK
     0.0080   clock uncertainty
    -0.0126   clock reconvergence pessimism
     0.0073   library hold time
     0.2112   data required time
     0.0044   slack (MET)

A scan connection with no cell between the two flip-flops, whose
capture branch (the merge tree's transport gate) arrives 31 ps after the
launch branch (the bank's write data gate). Hold repair aimed at the
flow's 10 ps margin; after routing the flow read 5.7 ps at the fast
corner and the sign-off's extraction 4.4 ps. The next step is a hold margin of 15 ps, or stitching so
that a chain does not cross from one gated branch to another with such
a gap.

3 Mutant survivors
==================

The draw of the mutant check keeps the three survivors of run 08. Two of
them now have unit tests that fail on them, which the mutant check does
not run, because it counts the top-level bench alone:

=======  ==================================================  =======================================
Mutant   Change                                              Test that fails on it
=======  ==================================================  =======================================
17       write clock of node staging slice 0 inverted        none in simulation (below)
94       FIFO collar's read register loads every cycle       ``unit-mbist_collar``: read register
                                                             changes with no read
101      root timer two cycles short                         ``unit-bvh_ingest``: root pushed 2
                                                             cycles after the last bank write
=======  ==================================================  =======================================

Mutant 17 writes at the falling edge. The staging FIFO reads a word two
edges after its write pins load, and March C- never reads and writes one
word in a cycle, so no simulation at the ports or in the units sees the
half cycle. A setup check does. ``make falling-write`` times the write
pins of slice 0 at the falling edge on the routed database with the
sign-off's SS extraction, and fails unless both modes are negative. On
this run's layout it gives -75.8 ps in ``func`` and -222.8 ps in
``mbist`` (+409.3 and +262.3 ps at the rising edge). The figures first
given here (-64.5 and -160.7 ps, on run 08's layout) came from a script
that was not committed; the make target replaced it. Mutant 94 shows only
where the macro drives its output unknown between reads, as the kit's own
model does, so the collar's unit test plays the macro that way; the
project's memory models hold the output, and no port can see it.
Mutant 101 shortens the job by 2 cycles (4,359 against 4,361), and no
document gives an exact job time, so only the unit test's four-cycle
rule from the microarchitecture document shows it.
