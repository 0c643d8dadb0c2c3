.. ----------------------------------------------------------------------
.. 24_compact_floorplan.rst
.. Compact derivative: outline, floorplan and first layout
.. ----------------------------------------------------------------------

==========================================================
24 Compact derivative: outline, floorplan and first layout
==========================================================

The compact derivative lays release 1.0's synthesized netlist (3ec7784f)
into an outline of at most 40,000 um2. This run derived the outline,
built the first floorplan for it and took it to a routed layout, which
the sign-off command timed and analysed with ``--only
slack,electrical,power,ir`` (commit 554be06 with its settings; build
folder ``build/compact``, eight threads).

1 Outline
=========

``flow/outline.tcl`` takes the largest 3:2 die in whole macro grid steps
(2.16 um) whose area stays within ``DIE_AREA_LIMIT``, with release 1.0's
margin of one grid step around the core::

    die area limit                                   40000.0 um2
    core of the largest die within it                37635.1 um2
    south row: 4 banks and the gap                    238.06 um
    core, in steps of 2.16 um                   238.68 x 157.68 um
    die, margin 2.16 um                         243.00 x 162.00 um
    utilization of the core                            64.7 %
    die area                                         39366.0 um2

One more grid step gives 40,422.8 um2. The netlist's cells with their
scan twins and the macros fill 64.7% of the core, against 51.4% in
release 1.0.

2 Floorplan
===========

All eight bank units feed the same transport register at the merge tree
(``lane_q``), and the ingest's write bus reaches all of them, so the
units ring the core's centre at equal reach, as in release 1.0: units 0,
1, 6 and 7 in the south row and 2, 3 and 5, 4 in columns above it. The
core is 238.68 um wide, so four units (214.06 um) leave 24.6 um between
units 1 and 6 for the south pins, the register block and the memory test
controllers, against 36 um in release 1.0. Three units stack to 129.6
um, which leaves a north band of 28.1 um, exactly the height of a 64x64
staging macro. The staging macros therefore sit in the north-east corner
above unit 4, flush with the east edge and under the ``out_data`` pins,
and the ingest takes the west part of the band under the ``in_data``
pins. The queue pair stays in the middle of the ring, beside the read
scheduler and the split unit. The first try put the staging pairs in
line with unit 4's channel; that left an 8.4 um seam at the east edge
whose rows held end caps under the seam's blockage, and detailed
placement stopped (DPL-0033), so the pairs moved flush with the edge.

Scan chains keep each clock branch's flops together
(``SCAN_STITCH_BRANCHES``, section 4).

3 Results
=========

The following table compares the first layout with release 1.0 at the
same stages. Slacks up to the route are the flow's at SS; the last rows
are the sign-off's.

==========================================  ======================  ======================
Figure                                      Release 1.0 (run 13)    Compact, first layout
==========================================  ======================  ======================
Utilization, project's measure, placed      52.9%                   66.6%
Placed setup WNS, flow constraints          .                       +21.0 ps
Links between clock branches in the chains  10,737                  560
Hold endpoints after the tree, buffers      5,727, 8,249            1,004, 2,872
Global route overflow                       0                       0
Tightest global route area                  120%, 1.8% of die       119%, 3.8% of die
                                            over 100%               over 100%
Global route wire length                    842,459 um              848,076 um
Setup, SS, OCV (sign-off)                   +56.1 ps                +63.4 ps
Hold, SS, TT, FF (sign-off)                 +14.0, +11.6, +4.4 ps   +27.1, +19.8, +10.0 ps
IR drop, VDD and VSS (sign-off)             2.77%, 2.74%            3.05%, 3.08%
==========================================  ======================  ======================

Global routing ended without overflow. Its tightest area lies over the
west macro of unit 5, where M5 to M7 carry the lane buses over the east
column. Setup gained 7 ps over release 1.0, since every path is shorter.

Hold at FF was +10.0 ps, on the limit with nothing to spare. The worst path is a scan connection
inside one gated branch whose two leaves are 33 ps apart
(``u_emit.g_slot[0].row[72]`` to ``row[478]``), which the repair after
the tree had padded to its 10 ps aim; 50 endpoints were under 13 ps at
FF (a timing session of the project's on the sign-off's extraction).

The drop failed the 3% limit at the four staging macros, as the worst
drop of release 1.0 had been at one of them (2.77%)::

    fail drop/VDD: 3.046 % (at most 3), 21.3 mV at u_node_asm.g_slice[2].u_ram.u_macro (208.246, 145.68)
    fail drop/VSS: 3.0763 % (at most 3), 21.5 mV at u_node_asm.g_slice[2].u_ram.u_macro (208.246, 145.68)

Read from the sign-off's voltage files, the four staging macros dropped
19.1 to 21.5 mV, the standard cells next to them up to 12.6 mV (1.8%) and
the rest of the die under 9 mV. The core's M5 pitch of 5.4 um crosses
each M4 supply pin of an 8.4 um wide macro only once or twice per net.

4 Checks added
==============

``scripts/check_layout.py`` gained three items, each seen to fail once
on a bad input:

- The outline of a configuration with ``DIE_AREA_LIMIT`` is held to the
  limit and must be the largest 3:2 die in grid steps within it. With
  the limit set to 39,000 um2 it failed (``die 39366.0 um2 within the
  limit of 39000 um2``), as it did on release 1.0's layout under the
  derivative's settings (49,380.7 um2).
- The utilization ceiling can be set by ``UTILIZATION_CEILING``; at 65%
  it failed on this layout's 66.6%.
- Where ``SCAN_STITCH_BRANCHES`` is set, each clock branch's flops must
  follow each other in every chain. A flop's branch is the first driver
  above its clock pin that is not a buffer or an inverter. On release
  1.0's placed layout, stitched by location alone, it failed (10,737
  links, a branch split 464 times); here it passes with 560 links, and
  also on the routed layout through the clock tree's buffers.

The core of the utilization measure is now the bounding box of the rows
of the floorplan before the macros cut them (``2_1_floorplan.def``). The
derivative's macros cover the whole east edge, so the cut rows' box was
narrower than the core, and the measure and the south pin check read a
smaller core (69.7% and four pins outside the gap). Release 1.0's figures
are the same either way.

5 Next
======

Denser M5 straps over the macros, as in the speed grade, for the drop,
and a hold repair on the routed wires for the margin (run 25).
