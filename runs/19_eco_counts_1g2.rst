.. ----------------------------------------------------------------------
.. 19_eco_counts_1g2.rst
.. Child counts as a functional ECO on release 1.1
.. ----------------------------------------------------------------------

==================================================
19 Child counts as a functional ECO on release 1.1
==================================================

Release 1.1's routed database, the speed grade at 833 ps, was rebuilt
from committed files (``make GRADE=1g2 final``, 8 layout threads) and its
DEF came out byte-identical to run 17's (SHA-256 begins d8c1515c). ``make
GRADE=1g2 ECO=counts final`` then took the same steps as run 18 on it,
with the grade's netlists, and ``make GRADE=1g2 ECO=counts signoff
SIGNOFF_FLAGS=--record`` signed the revision off as
``kenitra_bvh_1g2_counts`` against the grade's locked limits and ran the
hand-off views and every own check. It ended with status 0 at commit
82ca480.

1 Attempts
==========

Three attempts were made. The first ran in an earlier build folder, which
is no longer available, so its figures are those written down at the
time.

=====  ==============================================  =========================================  ===============================================
Try    Change                                          Result                                     Cause and fix
=====  ==============================================  =========================================  ===============================================
A      first RTL of the counts, 11-bit differences     ECO stage's timing -43.5 ps, item queue    an 11-bit subtract on the emit path; the
                                                       to ``u_emit.g_counts.counts[21]``          differences are now taken on seven index bits
                                                                                                  (review table, case C4)
B      seven-bit differences                           SIGNOFF FAIL: ``gatesim`` (10 of 11        the patch reused layout nets by name; the
                                                       runs: wrong counts), ``equiv`` and         grade's repair had moved an inverter, so that
                                                       ``rtl`` (44 registers unequal), and        ``u_emit._07080_`` and ``_05027_`` kept their
                                                       ``power``, ``ir`` from that activity       names and carried the complement (below)
C      patch checks layout values, this run            SIGNOFF PASS, 29 passed; every own check   .
                                                       passed
=====  ==============================================  =========================================  ===============================================

Try B's frozen check passed; its figures were overwritten by try C's run
and are not given. Its failures read (lines shortened)::

    fail final/test=workload: ... case workload_2048: node 0 child counts 0 and 124, expected 1048 and 1000
    fail registers: 44 of 19727 registers' next states differ from the synthesised netlist:
         u_emit.g_counts.counts[0], ... (22 of u_emit.g_counts.counts, 22 of u_node_asm.g_wcounts.wcounts_q)

A simulation of the ECO's netlist against the new synthesized one, cell
by cell back from ``counts[0]``, found the first new cell whose inputs
agreed and whose output did not. Its input ``u_emit._07080_`` is driven
in the released netlist by the inverter ``u_emit._17360_`` from
``u_emit._06959_``. In the grade's layout that inverter is fed from a
rebuffering inverter, so the net of that name carries ``_06959_``'s
polarity, and the loads that need the released function hang on
``net5727``. 1.0's layout has no such case, so run 18 passed. The patch
script now simulates the layout's netlist too and takes a net found by
name only where the layout gives it the released value; otherwise it takes
a net of that value among the cells around it (commit 82ca480). For this
grade it took three nets so, and 1.0's patch came out byte-identical.

2 Patch
=======

The patch script wrote the following.

==================================  ==========================================
Item                                Count
==================================  ==========================================
Changed endpoints                   266
New cells                           416, of them 110 registers and 1 tie cell
Layout nets reused                  124, 3 of them found by value
Layout sinks moved to new logic     46, as in run 18
New clock sinks                     110
Released nets rebuilt, copied       3
==================================  ==========================================

The new cells belong to the following units.

==============  =====  =========
Unit            Cells  Registers
==============  =====  =========
``u_emit``      173    44
``u_node_asm``  182    66
``u_regs``      21     0
top             39     0
==============  =====  =========

The ECO stage added 438 cells, and its repair 68 more (25 hold buffers, 20
slew buffers, 16 rebuffering cells, tie cells). It removed 9 cells that
drove only moved pins: the buffer of slice 3's constant data and the
read logic of ``ID`` bits 8 and 9 (eight cells). The chains hold
1,226 to 1,234 flops.

3 Placement
===========

The mean move of the new cells in legalization was 2.0 um. The legalizer
moved 79 cells over up to 12 rows, the largest
``u_node_asm.g_out_counts.skid_counts_q[17]`` by 12.1 um, for the same
reason as in run 18. The picture (``make GRADE=1g2 ECO=counts
patch-image``) shows the new cells in red over the east part of the
block.

.. image:: ../doc/layout_1g2_counts_patch.png
   :width: 360
   :alt: new cells of the patch in red, x from 120 um to the east edge

4 Frozen-layout check
=====================

The sign-off's ``[frozen]`` check passed 8 of 8 items, with 506 cells
added, 9 removed, 0 resized, 0 moved and 830 nets rerouted. Pins, pin
order, outline, clock tree (but for the 110 listed sinks) and the M8 and
M9 straps did not change.

5 Timing
========

The block's worst paths are release 1.1's, and every path through the
patch has more slack. The patch's paths come from ``make GRADE=1g2
ECO=counts eco-paths``.

==================================  ======================  ======================  ======================
Figure                              Release 1.1, run 17     ECO, sign-off           ECO, through the patch
==================================  ======================  ======================  ======================
Setup, func and mbist, SS           +40.2 ps                +40.2 ps                +50.0 ps
Hold, every mode, FF                +8.3 ps                 +8.3 ps                 +14.3 ps
Hold, every mode, SS                +31.2 ps                +30.3 ps                .
Shift setup, SS                     +3.32 ns                +3.32 ns                .
==================================  ======================  ======================  ======================

The block's worst setup path is still the split unit's cost sum
(``u_split.area_q[51]`` to ``u_split.cost_q[108]``), and its worst hold
path at FF still the merge tree's path between two gated branches 35 ps
apart (run 16). The worst setup path through the patch runs from
``u_emit.current[110]`` through two released full adders and three new
ones of the seven-bit difference to ``u_emit.g_counts.counts[6]``::

    Startpoint: u_emit.current[110]$_DFFE_PP_
    Endpoint: u_emit.g_counts.counts[6]$_DFFE_PP_
     450.1 ^ u_emit.current[110]$_DFFE_PP_/QN      clock 332.0
     614.9 v u_emit._21295_/CON (FAx1)             released adders
     822.7 ^ eco_u_emit__22331/CON (FAx1)          new difference
    1042.0 ^ u_emit.g_counts.counts[6]$_DFFE_PP_/D
    1092.0   data required time
      50.0   slack (MET)

The worst hold path through the patch is the scan input of
``u_emit.g_counts.counts[2]``, at +14.3 ps, under the grade's 15 ps
margin on scan inputs.

6 Figures
=========

The sign-off's other figures moved as follows.

==================================  ======================  ======================
Figure                              Release 1.1, run 17     ECO
==================================  ======================  ======================
Synthesized cells                   64,599                  65,270
Cell area, utilization              13,446 um2, 55.6%       13,517 um2, 55.7%
Static IR drop, VDD and VSS         2.45%, 2.60% (est.)     2.45%, 2.60% (est.)
Power on the workload, TT           147.7 mW (est.)         147.8 mW (est.)
Flip-flop skew, SS and FF           30.9 ps, 30.9 ps        30.9 ps, 30.8 ps
Job, split, memory test cycles      4,361, 32, 2,568        4,361, 32, 2,568
Coverage, lines and branches        99.7%, 99.4%            99.7%, 99.4%
Mutants caught, all and control     96.7%, 90%              96.7%, 90%
DRC, router                         0, 0                    0, 0
==================================  ======================  ======================

The own checks all passed: scan shift simulation (``SCAN PASS``, 16
chains, 19,727 flops, 3,799 shifts), four-state reset, clock report,
SLVT share 0%, layout rules, pin order against the abstract, the memory
test map, the falling-edge write check (-80.5 ps in ``func``, -234.5 ps in
``mbist``), the models against the flat block (-58.5 to +5.0 ps at SS,
-31.9 to +5.0 ps at FF) and the routed equivalence proof.

7 Run time
==========

The ECO stage took 12 s, and the fill, final report and GDS 21 s more.
The grade's layout from the floorplan to GDS took 138 s on the same
machine at the same thread count.
