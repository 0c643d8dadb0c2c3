.. ----------------------------------------------------------------------
.. 18_eco_counts_1g0.rst
.. Child counts as a functional ECO on release 1.0
.. ----------------------------------------------------------------------

==================================================
18 Child counts as a functional ECO on release 1.0
==================================================

Release 1.0's routed database was rebuilt from committed files (``make
final``, 8 layout threads) and its DEF came out byte-identical to run 13's
(SHA-256 begins e32c8da9). ``make ECO=counts final`` then synthesized the
RTL with ``NODE_COUNTS=1`` by the same script, computed the patch from the
released and the new netlist (``scripts/eco_patch.py``), applied it to a
copy of the routed database (``flow/eco.tcl``) and ran the flow's fill,
final report and GDS steps. ``make ECO=counts signoff
SIGNOFF_FLAGS=--record`` signed the revision off as ``kenitra_bvh_counts``
against the locked limits of release 1.0, with the frozen-layout check
against the released database, and ran the hand-off views and every own
check. It ended with status 0 at commit d8a02df.

1 Attempts
==========

Three attempts were made. The first two ran in an earlier build folder,
which is no longer available, so their figures are those written down
at the time.

=====  ==============================================  =========================================  ===============================================
Try    Change                                          Result                                     Cause and fix
=====  ==============================================  =========================================  ===============================================
A      first ECO stage                                 3 released cells moved; frozen figures     legalization after repair moved neighbours; old
                                                       583 added, 9 removed, 0 resized, 3         cells are now FIRM through legalization and repair
                                                       moved, 940 nets rerouted
B      try A fixed                                     SIGNOFF PASS, 29 passed; own check         the ECO stage read the chain table as a Tcl list,
                                                       ``check-layout-final`` failed: 19,389      which dropped the escapes of ``\[`` and ``\]``;
                                                       flops missing from the chain table         it now reads words (commit c4d617f)
C      try B fixed, this run                           SIGNOFF PASS, 29 passed; every own check   .
                                                       passed
=====  ==============================================  =========================================  ===============================================

2 Patch
=======

The patch script compares the two netlists by simulation over 16,384
random patterns at registers, macros, clock gates and ports, copies the
fan-in cones of the 266 changed endpoints as far as nets that the
released netlist already has, and finds those nets in the layout. It
wrote the following.

==================================  ==========================================
Item                                Count
==================================  ==========================================
Changed endpoints                   266
New cells                           416, of them 110 registers and 1 tie cell
Layout nets reused                  135
Layout sinks moved to new logic     46 (staging slice 3 ``wdata_in[6..27]``,
                                    2 register inputs, ``out_data[198..219]``)
New clock sinks                     110
Released nets rebuilt, copied       2
==================================  ==========================================

The new cells belong to the following units.

==============  =====  =========
Unit            Cells  Registers
==============  =====  =========
``u_emit``      169    44
``u_node_asm``  185    66
``u_regs``      19     0
top             42     0
==============  =====  =========

The ECO stage added 438 cells (the patch's and 22 output port buffers),
and its repair 56 more (tie cells, slew and rebuffering buffers, hold
buffers). It removed 9 cells that drove only moved pins (the buffer of
slice 3's constant data and the read logic of ``ID`` bits 8 and 9). New
registers went into the chain after their nearest register, so the 16
chains now hold 1,226 to 1,234 flops (0.6% apart). Each new clock sink
joined the leaf net of its nearest register under the same clock gate.

3 Placement
===========

The new cells were placed at the mean of their neighbours and legalized
with every released cell held. The mean move was 2.6 um. The legalizer
moved 90 cells over up to 12 rows, the largest
``u_node_asm.g_out_counts.out_counts_q[12]`` by 16.1 um, because the rows
around the output slice's registers are full (DPL-9537). The following
picture (``make ECO=counts patch-image``) shows the new cells in red over
the east part of the block: the emitter's count logic in the centre, the
staging write register's new bits beside slice 3 and the output slice's
new registers and port buffers at the north edge.

.. image:: ../doc/layout_counts_patch.png
   :width: 360
   :alt: new cells of the patch in red, x from 120 um to the east edge

4 Frozen-layout check
=====================

The sign-off's ``[frozen]`` check compared the final DEF with the
released one::

    PASS  frozen       8 of 8 items passed, 372 s
            note: placement: frozen.except allows 9 changes
            note: clock_tree: frozen.except allows 110 changes

Its figures were 492 cells added, 9 removed, 0 resized, 0 moved and 791
nets rerouted. Pins, pin order, outline and the M8 and M9 straps did not
change.

5 Timing
========

The worst paths of the block are the released ones, and every path
through the patch has more slack. The patch's paths come from ``make
ECO=counts eco-paths`` (``flow/eco_paths.tcl``), which times the final
database with the sign-off's extraction, one corner a session. It read
the block's own worst paths within 0.1 ps of the sign-off, and it stops
on an extraction of another layout (given the grade's, every session
ended with "is not of this layout" and the target with status 2).

==================================  ======================  ======================  ======================
Figure                              Release 1.0, run 13     ECO, sign-off           ECO, through the patch
==================================  ======================  ======================  ======================
Setup, func and mbist, SS           +56.1 ps                +56.3 ps                +99.7 ps
Hold, every mode, FF                +4.4 ps                 +4.4 ps                 +10.0 ps
Hold, every mode, SS                +14.0 ps                +14.1 ps                .
Shift setup, SS                     +3.38 ns                +3.37 ns                .
==================================  ======================  ======================  ======================

The block's worst setup path in both modes is still the split unit's cost
sum (``u_split.cost_q[17]`` to ``u_split.high_q[97]``), limited by its
ripple of full adders and two hold buffers at its end. Its worst hold path
at FF is still the scan connection from ``u_bank6.wdata_q[123]`` to
``u_merge.lane_q[755]``, between gated branches 31 ps apart. Both are
described in run 12.

The worst setup path through the patch runs from the emitter's
``u_emit.current[122]`` through the released index subtraction (four full
adders) and six new cells to ``u_emit.g_counts.counts[17]``::

    Startpoint: u_emit.current[122]$_DFFE_PP_
    Endpoint: u_emit.g_counts.counts[17]$_DFFE_PP_
     537.4 ^ u_emit.current[122]$_DFFE_PP_/QN       clock 398.8
     838.2 v u_emit._21734_/SN (FAx1)               released subtraction
    1135.6 ^ eco_u_emit__26526/Y (AO32x1)           six new cells
    1235.4   data required time
      99.7   slack (MET)

The worst hold path through the patch is a new scan connection, from
``u_emit.g_counts.counts[2]`` to the scan input of
``u_node_asm.wdata_q[175]``, at +10.0 ps, which is the repair's hold
margin.

6 Figures
=========

The sign-off's other figures moved as follows.

==================================  ======================  ======================
Figure                              Release 1.0, run 13     ECO
==================================  ======================  ======================
Synthesized cells                   63,687                  64,330
Cell area, utilization              13,360 um2, 55.4%       13,430 um2, 55.6%
Static IR drop, VDD                 2.77% (est.)            2.77% (est.)
Power on the workload, TT           131.0 mW (est.)         131.1 mW (est.)
Flip-flop skew, SS and FF           33.2 ps, 26.4 ps        33.1 ps, 26.5 ps
Smallest macro clock lead, FF       48.2 ps (est.)          48.2 ps (est.)
Job, split, memory test cycles      4,361, 32, 2,568        4,361, 32, 2,568
Coverage, lines and branches        99.7%, 99.4%            99.7%, 99.4%
Mutants caught, all and control     96.7%, 90%              96.7%, 90%
DRC, router                         0, 0                    0, 0
==================================  ======================  ======================

The mutants that survive are the same three as in run 12 (17, 94 and
101). The own checks all passed: scan shift simulation (``SCAN PASS``, 16
chains, 19,727 flops, 3,799 shifts), four-state reset, clock report,
SLVT share 0%, layout rules on the placed and the routed design, pin order
against the abstract, the memory test map, the falling-edge write check
(-76.4 ps in ``func``, -222.9 ps in ``mbist``, so mutant 17 fails timing),
the models against the flat block (-66.3 to +5.0 ps at SS, -34.8 to
+5.0 ps at FF) and the routed equivalence proof.

7 Run time
==========

The ECO stage took 25 s, and the flow's fill, final report and GDS 22 s
more. Release 1.0's layout from the floorplan to GDS took 110 s on the
same machine at the same thread count, side by side with the grade's.
