.. ----------------------------------------------------------------------
.. 37_lp_metal_masks.rst
.. Metal revision 1: the patch held to M1 to M3
.. ----------------------------------------------------------------------

===============================================
37 Metal revision 1: the patch held to M1 to M3
===============================================

Run 34 laid metal revision 1 into the spare-cell base with its layers
asked of the global route alone. The detailed route kept the block's
range (M2 to M7), so the patch's nets climbed to M6 and the fix changed
11 of the 17 masks from M1 up. This run plans the layers first, routes
the patch within them with every other wire held, and freezes every
layer above the plan. The base was rebuilt from synthesis first, and its
DEF came out byte-identical to the released one (sha256 62acd2c1, md5
1b2d749f), as did the revision's before the change (sha256 fbf8d6b4, md5
4e2c6dd7). Every layout run used ``LAYOUT_THREADS=8``.

1 Plan
======

``ECO_ROUTING_LAYERS`` in the revision's settings holds the plan, M1 to
M3, the fewest layers from M1 that reach the spares of cluster 07_01 and
``u_regs.job_done_flag`` 6.8 to 7.0 um south of them. The ECO stage
routes the patch within it, and the sign-off configuration's
``[frozen]`` table lists every layer above it, M4 to M9 and V3 to V8
(V9 and the pad layer carry no shape in this block). The table was
written before the run.

2 Tries
=======

The stage was tried on the rebuilt base's database, one change at a
time, with the layer difference of ``scripts/metal_diff.py`` read after
each. The tries are given in the following table, in the order in which
they ran.

=============================================================  =============================
Try                                                            Result
=============================================================  =============================
detailed route given M2 to M3, nothing held                    stopped, see below
every other net held (wire type FIXED), top M3                 9 masks, clean
block's top, other nets held, touched nets' wires kept         9 masks (branches on M4, M5)
the router's own per-net layers (not an OpenROAD command)      9 masks
touched nets' paths above M3 marked FIXED, top M3              9 masks
touched nets' wires above M3 as special wires of the net       stopped (DRT-0073)
block's top, layers above M3 blocked over the patch region     9 masks
the same, blockages 0.1 um off the touched nets' own shapes    5 masks, clean
=============================================================  =============================

With the plan's top given to the detailed route and nothing held, the
router lays anew every net with wire above its top layer, and the
macros' pins on M4 can no longer be reached::

    [WARNING DRT-9675] 28318 nets have wire above the top routing layer and are routed anew.
    [ERROR DRT-0073] No access point for u_node_asm.g_slice\[0\].u_ram.u_macro/wmask_in[32] (fakeregfile_64x64). 3492 pins have none

Holding every other net removed the first fault and left a clean
route, but two touched nets had wire above M3 in the base, the
cluster's tie net on M4 and ``u_regs._0263_`` (NOR2 input B) on M4 and
M5. Both were laid anew within M1 to M3, so their old wires left M4,
M5, V3 and V4. A net held FIXED is not routed at all, a path marked
FIXED within a routed net is not kept, and the net's own special wires
shut its pins in. A term over nets that lie within M1 to M3 alone was
searched for too. None of up to three nets exists, and the patch then
becomes the 8-cell cone copy on 10 spares in two clusters.

The blockages carry the plan instead of the top layer. Where they
abutted the touched nets' own shapes above M3, the router took those
shapes off. A first version read the shapes after the incremental
global route, which takes the touched nets' wires off until detailed
routing, and so blocked them too.

3 ECO stage
===========

``flow/eco_metal.tcl`` now keeps every wire and lets the router trim and
extend the nine touched nets:

* global routing of the patch is held to M2 and M3, the plan's layers
  that the block routes on;
* the 79,885 other nets with wire are held (wire type FIXED)
  during the detailed route and set back to ROUTED after it;
* the detailed route keeps the block's range, and every metal and cut
  layer above M3 is blocked over the patch region (111.99, 4.21 to
  126.74, 27.92 um, the touched nets' cells and wires and 2 um), 0.1 um
  off the touched nets' own shapes there, in 42 blockages;
* the router counts the held wires inside the blockages (4,122
  violations), so ``drt::check_drc`` checks the layout once they are
  removed, and the stage fails on any violation. That check failed as
  it should when run with the blockages still in place (5,713
  violations, first ``Cut Short`` on V4).

The stage takes 4 to 6 s. The final DEF has sha256 048eee4a and md5 c8c68b40,
and ``make metal-diff`` reads::

    cells changed or gone  0
    cells added            0
    nets with new wiring   9, 8 of them named in the patch
    masks changed          5 (M1, M2, M3, V1, V2)

The ninth net is again the cluster's tie net, which loses six pins on
M1, M2 and V1 and keeps its M4 wire. ``u_regs._0063_`` now reaches the
NOR2 over a 20 um branch on M2 and M3, where run 34 took it over M4 to
M6, and ``_0263_`` keeps its M4 and M5 wire and gains a branch on M1 to
M3.

4 Removed cell
==============

The frozen check's ``cells_removed`` of 1 (run 35) was the tie-low cell
of ``REVISION`` bit 0, ``u_regs.g_revision[0].u_revision.u_low``. The
check counts a cell only while one of its pins is connected. The stage
moved the bit's net to the tie-high cell and destroyed the tie-high's
open net, so the tie-low kept its place in the layout and its line in
the netlist, but with no connection::

    TIELOx1_ASAP7_75t_R \u_regs.g_revision[0].u_revision.u_low  ();

The stage now moves the open net to the cell that the bit leaves, as the
revision's synthesized netlist has it, and the revision's configuration
bounds ``cells_removed`` at 0 like the other cell figures.

5 Solver
========

``scripts/spare_patch.py`` proves its terms with the z3 command
(``--solver``, default ``z3 -smt2 -T:300``), not with a Python module.
On this machine it is ``/usr/bin/z3``, version 4.13.3, from the Debian
package z3, and no z3 Python module is installed. Without the solver the
script used to end in a traceback (``FileNotFoundError``) at the first
proof, 42 s into the run. It now stops at once. Run with a ``PATH`` that holds no z3,
it printed::

    spare_patch: ERROR the SMT solver z3, which proves the patch, is not on PATH (Debian package z3: apt-get install z3)
    exit status 1

CI runs no patch step, so ``.ci/run`` needs no solver, but a clean
machine needs ``apt-get install -y z3`` before the revision's final
layout or ``make signoff``.

6 Sign-off checks
=================

``signoff run signoff/kenitra_bvh_lp_metal.toml --only
frozen,drc,lvs,routing,antenna,timing,goals`` read the new layout::

    PASS  frozen       17 of 17 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        54 of 54 items passed
    PASS  constrained  26 of 26 items passed
    ERROR goals        5 of 10 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

Every frozen item reads 0 changes: ``base_layers``, ``pins``,
``pin_order``, ``outline``, ``clock_tree`` and each layer from M4 to M9
and V3 to V8. The timing checks (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) all passed, and antenna is not
applicable on the kit. The goals check failed only on the locked
targets whose figures come from checks left out of the run (bench
cycles, die area, power); its four cell goals and hold passed. The run
took 32 minutes. A first start was ended by the machine's memory limit
after 3 minutes, while another configuration's sign-off ran beside it.

7 Figures
=========

The revision before and after this run is compared in the following
table. The patch endpoint is ``u_regs.job_done_flag``'s D pin, timed by
``make eco-paths`` with each run's sign-off extraction.

=============================  ============================  ============================
Figure                         Run 35                        Run 37
=============================  ============================  ============================
Final DEF, sha256              fbf8d6b4                      048eee4a
Layers of the patch            M2, M3 asked of global route  M1 to M3, planned
Masks changed                  11 (M1 to M6, V1 to V5)       5 (M1 to M3, V1, V2)
Nets with new wiring           10                            9
Frozen layers                  M7 to M9, V6 to V8            M4 to M9, V3 to V8
Cells removed (frozen check)   1                             0
Endpoint setup, SS             +137.7 ps                     +133.6 ps
Endpoint hold, FF              +56.1 ps                      +60.3 ps
Block setup, hold at FF        +63.9 ps, +13.0 ps            +63.9 ps, +13.0 ps
Wire length                    676,210 um                    676,212 um
=============================  ============================  ============================

The endpoint's worst setup path still runs through the INVx2 and the
AOI21x1 of the patch, 4.1 ps longer than before. The block's worst
paths are the base's.

8 Not run
=========

No whole sign-off was run, so the bench, gate-level simulation,
equivalence, RTL, mutants, power and IR drop of the revision rest on
run 35; the netlist differs from run 35's only in the tie-low's open
net. The DRC deck ran on 85 of the die's 425 windows, and whether one of
them holds the patch region was not established; the stage's own check
and the sign-off's routing rules cover the whole die. The hand-off
views, the layout check of the used spares and the patch picture were
not made again.
