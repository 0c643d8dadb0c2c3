.. ----------------------------------------------------------------------
.. 23_release_1_2_1.rst
.. Release 1.2.1: four configurations from one clean checkout
.. ----------------------------------------------------------------------

=============================================================
23 Release 1.2.1: four configurations from one clean checkout
=============================================================

Release 1.2.1 is commit e994039. A fresh clone of it, beside the locked
limits (the copy changed no file), with an empty build folder (a link to a
new folder outside the checkout) and an empty ``HOME``, ran the following
at 8 layout threads.

================================================  =======  ================
Step                                              Status   Time
================================================  =======  ================
``make final``, ``GRADE=1g2`` beside it           0, 0     179 s, 209 s
``make final ECO=counts``, ``GRADE=1g2`` beside   0, 0     104 s, 98 s
``make signoff`` (1.0)                            0        1,471 s
``make signoff GRADE=1g2``                        0        1,368 s
``make signoff ECO=counts``                       0        1,302 s
``make signoff GRADE=1g2 ECO=counts``             0        1,274 s
================================================  =======  ================

Every ``make signoff`` had ``SIGNOFF_FLAGS=--release``. Each sign-off ran alone. Each ``make signoff`` ran the whole sign-off with
the release bars, then ``make handoff``, ``make handoff-check`` and every
own check, and ends with status 0 only if all of them pass. With no
pending row and no extra bench, the release bars judge the same checks as
a plain run and allow nothing open, so each configuration was signed off
once, with the release bars, rather than twice.

1 Layouts
=========

The synthesized netlists and routed DEFs came out as follows::

    3ec7784f  build/synth/kenitra_bvh.v                         release 1.0's
    5959324d  build/1g2/synth/kenitra_bvh.v                     release 1.1's
    e32c8da9  build/flow/final/kenitra_bvh.def                  run 13
    d8c1515c  build/1g2/flow/final/kenitra_bvh.def              run 17
    fe1dd0ca  build/eco_counts/flow/final/kenitra_bvh.def       run 21
    6d2ed72b  build/1g2/eco_counts/flow/final/kenitra_bvh.def   run 21

Releases 1.0 and 1.1 are byte-identical to runs 13 and 17. The ECO
revisions equal runs 18 and 19 line for line once the five register
prefixes are mapped, as run 21 showed; the names are the only
difference.

2 Verdicts
==========

The four sign-offs ended::

    SIGNOFF PASS kenitra_bvh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kenitra_bvh_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 255 s
    SIGNOFF PASS kenitra_bvh_counts: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 264 s
    SIGNOFF PASS kenitra_bvh_1g2_counts: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 17 of 17 on each, so no figure moved and
``runs/signoff.csv`` keeps its rows. The following table gives the main
figures.

==========================  ================  ================  ================  ================
Figure                      1.0, 943 ps       1g2, 833 ps       1.0 counts        1g2 counts
==========================  ================  ================  ================  ================
Setup, SS                   +56.1 ps          +40.2 ps          +56.3 ps          +40.2 ps
Hold, FF and SS             +4.4, +14.0 ps    +8.3, +31.2 ps    +4.4, +14.1 ps    +8.3, +30.3 ps
Shift setup, SS             +3.38 ns          +3.32 ns          +3.37 ns          +3.32 ns
Coverage, lines, branches   99.7%, 99.4%      99.7%, 99.4%      99.7%, 99.4%      99.7%, 99.4%
Mutants, all, control       29/30, 18/20      29/30, 18/20      29/30, 18/20      29/30, 18/20
Bench on RTL                5.4 s             4.4 s             3.9 s             3.9 s
Gate-level check            883 s             830 s             761 s             815 s
Frozen: added, removed,     .                 .                 492, 9, 0, 0,     506, 9, 0, 0,
resized, moved, rerouted                                        791               830
Power, TT (est.)            131.0 mW          147.7 mW          131.1 mW          147.8 mW
Static IR drop (est.)       2.77%             2.60%             2.77%             2.60%
Cells (synthesis)           63,687            64,599            64,330            65,270
==========================  ================  ================  ================  ================

The bench's new memory test runs (run 22) passed on the RTL and, in the
gate-level check, on the synthesized and the final netlist of every
configuration from three random starts and from all ones. The surviving
mutants are 17, 94 and 101, as before.

3 Own checks
============

Every own check passed on all four. Some of their lines::

    SCAN PASS: 16 chains, 19617 flops, 3778 shifts, 2 changes of scan_en at the shift period     (1.0, 1g2)
    SCAN PASS: 16 chains, 19727 flops, 3799 shifts, 2 changes of scan_en at the shift period     (counts)
    RESET XCHECK PASS
    BIST MAP PASS: 22 macros, each row confirmed in build/eco_counts/flow/final/kenitra_bvh.v and ...
    check_vt: pass, SLVT share 0.0% (at most 25%)
    falling write: func setup slack -0.0758 ns at u_node_asm.g_slice[0].u_ram.u_macro/waddr_in[3]  (1.0)
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    eco paths: func slow setup block +56.4 ps at u_split.high_q[97]$_DFF_P_/D, patch +99.7 ps at u_emit.out_counts[17]$_DFFE_PP_/D
    eco paths: func slow setup block +40.2 ps at u_split.cost_q[108]$_DFF_P_/D, patch +50.0 ps at u_emit.out_counts[6]$_DFFE_PP_/D

4 Views of release 1.2
======================

``scripts/compare_views.py`` (at commit c9ef16a, which reads the clock to
output range over every table's first entry, as the integration notes
do) compared the ECO revisions' views with those of releases 1.0 and 1.1
from this run.

The mode constraints of each revision equal those of its released layout
in all three modes, command for command, except for the register that
the port budgets are counted from. That register is the one whose clock
arrives nearest the mean arrival of the flip-flops, which the 110 new
sinks moved by 0.2 ps at SS and FF (1.0: 360.8 to 361.0 ps, 1g2: 308.7 to
309.0 ps). It is ``u_emit.item_q[300]`` instead of ``u_ingest.beat[47]``
at 943 ps, and ``u_bins.g_bin[5].box_q[51]`` instead of
``u_split.bin_box[113]`` at 833 ps. With the register's name replaced,
``diff`` found no line of difference.

The timing models have the same 629 pins and directions. Each revision
adds 44 arcs, an early and a late clock to output arc on each of
``out_data[198]`` to ``out_data[219]``, which were tied to 0 before. The
arcs that both have changed as follows.

==========================  ========================  ========================
Arcs in common              1.0 to 1.2, SS and FF     1.1 to 1.2, SS and FF
==========================  ========================  ========================
Clock to output, 484        -1.2 to +23.3 ps,         -9.0 to +11.0 ps,
                            -0.5 to +11.8 ps          -2.1 to +5.8 ps
Hold, 287                   -0.3 to +0.3 ps,          -0.1 to +0.8 ps,
                            -0.3 to +0.1 ps           -0.0 to +0.4 ps
Setup, 287                  -0.2 to +7.4 ps,          -0.7 to +0.6 ps,
                            -0.1 to +6.9 ps           -0.4 to +0.4 ps
==========================  ========================  ========================

At 943 ps, 49 arcs at SS moved by more than 2 ps, nearly all clock to
output arcs of ``out_data[148]`` to ``out_data[197]``, whose nets near
the output slice were rerouted around the new registers (out_data[197],
the last-node flag, +23.3 ps), and the setup arc of ``scan_en`` (+7.4
ps). The sign-off's port budgets hold on every one of them. The model
ranges that the integration notes quote are given there (section 7).
