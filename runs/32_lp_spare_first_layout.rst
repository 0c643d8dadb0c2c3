.. ----------------------------------------------------------------------
.. 32_lp_spare_first_layout.rst
.. Spare-cell base: revision field and spare clusters, first layout
.. ----------------------------------------------------------------------

===================================================================
32 Spare-cell base: revision field and spare clusters, first layout
===================================================================

The power-recovery derivative's patch and the revision field
(``variant/lp_spare/1_revision.patch``) were applied to a copy of release
1.0's RTL, synthesized into ``build/lp_spare/synth`` and laid out by
``make VARIANT=lp_spare final`` at eight threads with the power-recovery
derivative's settings, the spare clusters and the fixed revision ties
added (specification, section Spare cells and metal revisions). The plan
had been reviewed first (design review, section 7). The layout was the
first one tried and was not changed before its sign-off (run 33).

1 Revision field
================

Synthesis kept all eight tie cells, the open tie-high cells by their keep
attribute, and grew by 58 cells (62,568 against 62,510) for the 0x20
decode and read path. With ``flow/revision_keep.tcl`` ahead of the
floorplan, all eight came through it under their synthesis names and
were fixed in pairs after the grid::

    revision: 8 tie cells kept
    spare: revision pair u_regs.g_revision\[0\].u_revision        at 117.88 7.83 um

The tie fanout repair then left the pairs alone, as the tree step says
(RSZ-9918 on ``u_regs.g_revision\[0\].u_revision.u_low/L``).

2 Spare clusters
================

The insertion hook ran after the power grid and before global placement.
Its first run stopped on a Tcl fault of its own, the next on a placement
status that the database does not know (FIXED is FIRM there, and DEF
writes it as FIXED). The review's case E3 added split clusters before the
layout. The figures of the placed and routed design are given in the
following table, from the flow's log and the layout check.

==========================================  ==================  ==================
Item                                        Placed (3_6)        Routed
==========================================  ==================  ==================
clusters (tiles of 15.91 x 15.77 um)        104 of 150          104 of 150
clusters split over two runs                3                   3
spare cells, ties left out                  1,248               1,248
share of the placed standard cells          1.70% of 73,618     1.59% of 78,567
spare area, ties left out                   180.4 um2           180.4 um2
worst register to its nearest cluster       10.63 um            10.63 um
spare and tie cells FIXED                   1,456 of 1,456      1,456 of 1,456
spares on a chain                           0                   0
==========================================  ==================  ==================

The 46 tiles without a cluster lie under the macros. The worst register
is ``u_bank4.wdata_q[53]``, 10.63 um from ``spare_13_07_inv_0``.

3 Result
========

Global routing ended without overflow (593 overflowed tracks in its
first round, none at the end) and detailed routing without DRC faults.
The flow's final report reads setup +55.9 ps, hold +21.2 ps at SS and
+14.0 ps at FF. The sign-off figures, compared with release 1.4's, are in
run 33.
