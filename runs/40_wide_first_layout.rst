.. ----------------------------------------------------------------------
.. 40_wide_first_layout.rst
.. Wide-bank derivative, first layout on floorplan B
.. ----------------------------------------------------------------------

=====================================================
40 Wide-bank derivative, first layout on floorplan B
=====================================================

Floorplan B (run 39) was set in ``flow/config_wide.mk`` and ``make
VARIANT=wide final`` laid the derivative out at eight threads from an
empty flow folder, with the spare-cell base's settings otherwise. It was
the first layout tried and was not changed before its sign-off (run 41).

The flow's final report and the route step are given below, beside the
spare-cell base's (run 33)::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    slow             47.8          0.0         29.2          0.0
    fast            299.6          0.0         16.0          0.0

    route hold: before fast  hold WNS    8.4 ps, setup WNS  295.9 ps
    route hold: 411 buffers of BUFx2_ASAP7_75t_R for a margin of 16 ps

=======================================  ==================  ==================
Figure                                   Spare-cell base     Wide-bank
=======================================  ==================  ==================
setup WNS, flow, slow                    +55.9 ps            +47.8 ps
hold WNS, flow, fast                     +14.0 ps            +16.0 ps
hold buffers after the tree              6,947 in all        5,583 (208, 3,158
                                                             and 2,217 in the
                                                             three repairs)
routed wire                              676,155 um          671,571 um
global route overflow                    0                   0 (2 tracks left
                                                             to the router)
router violations                        0                   0
spare clusters, spares                   104, 1,248          106, 1,272
=======================================  ==================  ==================

The macro clock hook found every macro's tap within its lead: a staging
macro led its 101 channel registers by 37.4 ps on the flow's values and
47.6 ps by the platform's, and the stack macro by 43.7 and 52.1 ps. The
layout check passed every item on the placed design, among them 14
macros, banks 2k and 2k+1 facing their 20 um channels, 16 chains of 1,217
flops, and every register within 15 um of a spare cluster (worst
10.68 um, a bank 6 collar register)::

    pass  banks 2k and 2k+1 face a 20 um channel, bank 2k MY
    pass  16 chains of 1217 to 1217 flops (0.0% apart, 16 within 5% expected)
    pass  19472 of 19472 registers within 15 um of a spare cluster; worst u_bank6.u_collar.rdata\[34\]$_DFF_P_ at 10.68 um from spare_13_04_inv_0

A first partial sign-off on this layout (placement, macros, grid,
routing, power, drop, DRC, LVS, parasitics, corners, slack, clocks,
electrical, constraints and exceptions) passed all 17 checks that it ran,
with 66.62 mW on the workload, setup +59.1 ps at SS and hold +12.7 ps at
FF. The bench, coverage, mutants, gate-level simulation and equivalence
were left to the whole run (run 41).
