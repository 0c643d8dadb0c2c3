.. ----------------------------------------------------------------------
.. 02_clock_tree.rst
.. Clock tree, macro clock lead and repair after the tree
.. ----------------------------------------------------------------------

===================================
02 Clock tree and repair, four lanes
===================================

The four-lane netlist (64,229 cells, 19,617 flip-flops) gave a die of
272.16 x 181.44 um. Placement reached -54.5 ps after global placement,
-24.4 ps after detailed placement and +16.9 ps after setup repair, all in
``u_split``. The tree was then built for all flip-flops and clock gates
(1,141 buffers, 8 levels, 367.5 to 382.1 ps at the slow corner, 14.6 ps
of skew), with the 22 macros taken off the clock net and hung on it
afterwards.

1 Macro clocks
==============

Every macro must be clocked at least 45 ps ahead of the registers that
drive it, at the fast corner, so that its 50 ps hold time is met without
buffers. The first tries failed the clock report in turn:

- Macro pins joined directly to tree nets: 17 of 28 pins were under
  45 ps (worst -42.2 ps at ``u_node_asm.g_slice[0]``/rclk), and the leaf
  nets that carried three 25 fF macro pins clocked their own registers
  late (``u_node_asm.out_q[104]`` 77.9 ps from the mean at the slow
  corner).
- A buffer beside each macro, joined to the tree by a guess of its
  delay: the lead ran from 2.6 to 75 ps, because the guess missed the
  wire to the tap by up to 60 ps.
- Up to five macro buffers on one tree net: every macro led, but the
  trunk slowed (skew 63.6 ps at the slow corner, a port register
  32.7 ps from the mean) and setup fell to -149 ps.

The script (``flow/cts_finish.tcl``) now gives each macro one buffer
(BUFx12f) beside its clock pins, takes the macros with the fewest
suitable tree points first, tries up to five points within 80 um with
the delay measured after each, and allows three macro buffers on a tree
net. The lead is checked with both M5's clock wire values and the
platform's, which the clock report uses.

2 Scan enable in the repair
===========================

With the tree built, setup repair stopped at -104 to -108 ps on paths
from ``scan_en`` to clock gates, scan enables and macro enables (4,028
endpoints). Clock gates and macros are clocked 60 to 290 ps ahead of the
registers at the slow corner, and the flow's constraints time
``scan_en`` at the core period. Sign-off times it only in shift mode, at
5,000 ps. ``flow/repair.sdc`` reads the flow's constraints and gives
setup from ``scan_en`` five core periods, with hold on the launching
edge. The functional paths behind them had been left at -78.7 ps
(``u_split.extent_q[20]`` to ``u_split.product_q[61]``); after the
change the repair closed them.

3 Results
=========

The following table gives the tries that decided the script, read after
the repair at both corners with placement parasitics.

====================================  ==========  ==========  ========  =============================================
Try                                   Setup WNS   Setup TNS   Hold WNS  Clock report
====================================  ==========  ==========  ========  =============================================
Pins on tree nets                     -50.0 ps    -2,635 ps   +2.1 ps   17 macro pins under 45 ps, port reg 77.9 ps
One buffer a macro, three a net       -67.5 ps    -4,515 ps   +4.6 ps   3 macro pins under 45 ps (34.8 ps worst)
Five a net                            -149.2 ps   -76,350 ps  +3.3 ps   1 macro, port register 32.7 ps
Two a net, fewest choices first       -108.2 ps   -22,725 ps  +5.7 ps   ``u_bank4.u_ram_hi`` 42.7 ps
Same, scan enable at shift period     +31.6 ps    0 ps        +9.9 ps   ``u_bank4`` 42.7 and 45.0 ps
Three a net, both wire values         +13.1 ps    0 ps        +10.0 ps  port register 33.9 ps at slow, 20.3 at fast
====================================  ==========  ==========  ========  =============================================

The last line stands. Hold repair added 9,169 buffers (mostly on the
scan chains' short QN to SI hops) and setup repair 783; the design area
is 26,333 um2. The clock report still fails one item, a port register
(``u_ingest.beat[133]``) 33.9 ps ahead of the mean at the slow corner
against 30 ps. It is listed in ``signoff/pending`` under
``clock_report``, and sign-off's own port skew check decides whether
the layout passes.
