.. ----------------------------------------------------------------------
.. 01_placement.rst
.. Placement of the eight-lane netlist
.. ----------------------------------------------------------------------

=========================
01 Placement, eight lanes
=========================

The eight-lane netlist (69,198 cells, 20,170 flip-flops) was placed on the
designed floorplan (die 275.40 x 183.60 um, 22 macros, 16 scan chains
stitched after the first global placement). Timing was read at the slow
corner with the flow's constraints and ideal clocks.

1 Failing paths
===============

Global placement left the merge tree and the split unit short of the
clock. The worst path ran from ``u_merge.row_plen[0]`` to
``u_merge.stage1[488]``, and the split's worst from ``u_split.area_q`` to
``u_split.cost_q``::

    Failing endpoints by unit (first 5000)
    from -> to                                endpoints   worst ps
    u_merge -> u_merge                              303     -129.3
    u_split -> u_split                               29      -67.5
    port -> u_node_asm                                5      -42.9

2 Diagnosis and fix
===================

Both are long compare and multiply paths whose cells were spread by the
placer, not paths too deep for the period. Detailed placement gained
8 ps, and the setup repair after it (``3_6_place_repair_timing``)
closed every endpoint by resizing and buffering, at 78,082 cells.

The following table gives the figures at each step.

=============================  ===========  ===========  ===========
Step                           Setup WNS    Setup TNS    Hold WNS
=============================  ===========  ===========  ===========
Global placement               -129.3 ps    -18,981 ps   +16.1 ps
Detailed placement             -121.5 ps    -16,407 ps   +16.2 ps
Setup repair                   +13.6 ps     0 ps         +16.2 ps
=============================  ===========  ===========  ===========

Hold is read with ideal clocks here and means little before the tree.
The run was not taken further, because the design went to four lanes
(run 02).
