.. ----------------------------------------------------------------------
.. 34_lp_metal_first_layout.rst
.. Metal revision 1: patch onto the spares and the metal-only stage
.. ----------------------------------------------------------------------

===================================================================
34 Metal revision 1: patch onto the spares and the metal-only stage
===================================================================

``make VARIANT=lp_spare ECO=metal final`` copies the base's sources with
``eco/metal/*.patch`` applied (RTL, bench, unit bench), synthesizes the
copy, computes the patch (``scripts/spare_patch.py``) and lays it into the
base's routed database (``flow/eco_metal.tcl``, eight threads). The base's
layout is run 32's, rebuilt unchanged. Every try below started from that
database; the tries are listed in the order in which they ran.

1 Patch
=======

The netlist difference has two parts. ``REVISION`` bit 0's net moves
from its pair's tie-low cell to the tie-high cell beside it, and one
register's next state changes, ``u_regs.job_done_flag``. No other
register or output differs.

The first patch copied the revision's whole input cone of the register,
eight cells that synthesis had rebuilt around the new term, and mapped it
onto ten spares in two clusters. The new next state only narrows the old
one (it is never 1 where the old one is 0), so the script now first looks
for a term of a few layout nets such that the new state is the old one
ANDed with it, and keeps the cone copy for where none exists. The first
term found that way, ``u_regs._0406_ & (u_regs._0063_ | u_regs._0263_)``,
matched the revision over 65,536 random patterns, but it lost the case
where ``DONE`` rises at the edge at which a write of 1 takes effect: that
layout was signed off in a first try of run 35, whose ``equiv`` and
``rtl`` checks failed on ``u_regs.job_done_flag`` and whose gate-level
bench failed at that very case::

    write of 1 to DONE, last node at offset 0 from its edge: register 08 reads 00000200, expected 00000202

The script now proves every term over the cones of both netlists down to
their registers and ports with an SMT solver, adds each counterexample to
the patterns and searches again. Two counterexamples gave the term::

    u_regs.job_done_flag$_DFFE_PP_/D = u_regs._0406_ & (~u_regs._0405_ | u_regs._0263_ | u_regs._0063_): proved after 2 counterexamples

Its first mappings used two OAI21, one from cluster 07_01 and one from
07_00 16 um south, and with the term's nets taken nearest the register
first one net climbed to M7. The mapping is now
redone with a type barred where the nearest cluster lacks it, so the
patch stays in one cluster. The spares used are given in the following
table, from the patch report.

=======================  ===============  ==================  ===========================
Spare                    Type             Place (um)          Connections
=======================  ===============  ==================  ===========================
``spare_07_01_inv_1``    INVx2            118.37, 25.65       A ``_0406_`` (old state)
``spare_07_01_nor2_0``   NOR2x2           119.66, 25.65       A ``_0063_``, B ``_0263_``
``spare_07_01_aoi21_0``  AOI21x1          120.74, 25.65       A1 ``_0405_``, A2 NOR2,
                                                              B INV, Y to the register's D
=======================  ===============  ==================  ===========================

The register sits at 119.02, 18.90 um, 6.8 to 7.0 um from the three.
Cluster 07_01 keeps one INVx2, two NAND2x2, one NOR2x2, one OAI21x1, one
XOR2x2, one BUFx4f, one AO22x2 and its flop; every other cluster,
07_00 and 06_01 and 08_01 beside it included, keeps its whole mix.

2 Metal-only stage
==================

The stage failed four times before it ran through:

* the open tie-high cell's output carried a net of its own with no load,
  which the stage now removes before it moves the bit;
* the database refused to disconnect a pin of a dont-touch cell
  (``ODB-0370``), as the review had found (E1); the mark is lifted from
  what the patch reconnects and set again after;
* a list of lifted nets still held the removed net;
* detailed routing held to M2 and M3 stopped at once, since it finds
  access to every pin of the block, the macros' on M4 too (``DRT-0073``,
  3,492 pins without access). It now keeps the block's layers, and the
  patch's nets are asked onto M2 and M3 of the global route only.

The router did not keep to the asked layers. The layers that changed in
each try are given in the following table, from ``make metal-diff``,
which compares every net's wires and vias of the two DEFs layer by layer
and counts a via's enclosures with its cut (its first version counted
the cut alone and read M1 as unchanged, which the sign-off's frozen check
then failed on).

===================================================  =====  ==========================
Try                                                  Nets   Layers changed
===================================================  =====  ==========================
ten spares, every touched net routed again           8      M1 to M5, V1 to V4
two spares (the wrong term), every net again         8      M1 to M5, V1 to V4
the same, nets that only gain a load kept            .      M1 to M6, V1 to V5
proved term, two clusters                            10     M1 to M6, V1 to V5
the same, term nets nearest the register first       10     M1 to M7, V1 to V6
the same, one cluster, every net again               9      M1 to M6, V1 to V5
the same, nets that only gain a load kept            .      M1 to M6, V1 to V5
===================================================  =====  ==========================

The first three rows were counted with the first version of the
difference, which left out the enclosures, and M1 is added to them for
their new V1 vias. The net counts of the rows marked with a dot were not
kept.

The last layout routes every net whose pins changed again, since keeping
the other wires saved no mask, and is the one signed off (run 35, DEF
sha256 fbf8d6b4). Its changes are::

    cells changed or gone  0
    cells added            0
    nets with new wiring   9, 8 of them named in the patch
    masks changed          11 (M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5)

The ninth net is the cluster's tie net, which loses the three inputs.
One net (``u_regs._0063_``, wdata bit 1, which also feeds ``JOB_COUNT``)
was routed anew over M4 to M6, where it had lain on M1 to M3; the
patch's own nets lie on M1 to M5. M7 to M9 and V6 to V8 are unchanged,
so the fix costs 11 of the 17 masks from M1 up. Routing only the patch's
branches while every other wire is held, as special wires in a session
from the DEF whose routes are spliced back, was not tried.

The stage itself takes 4 s; the final report and the GDS merge follow,
about 3 minutes in all. The flow's final report reads setup +55.9 ps,
hold +21.2 ps at SS and +14.0 ps at FF, the base's figures.

.. image:: ../doc/layout_lp_metal_patch.png
   :width: 450
   :alt: the patch: used spares red, other spares green, the tie pair and the register framed, rerouted wires by layer

In the picture (``make patch-image VARIANT=lp_spare ECO=metal``) the used
spares are red, the other spares green, the revision tie pair and the
register gold in black frames, other cells grey, and the rerouted wires
blue on M2, cyan on M3, purple on M4 and orange on M5.
