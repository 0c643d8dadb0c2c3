.. ----------------------------------------------------------------------
.. integration.rst
.. Kenitra-BVH integration notes
.. ----------------------------------------------------------------------

===============================
Kenitra-BVH integration notes
===============================

Kenitra-BVH is delivered as a routed, signed-off block with its timing
models, abstract, netlists, parasitics, constraints and the maps that the
top needs for pins, memory test and scan. Ports, registers, formats and
protocols are specified in the Kenitra-BVH interface document, and the
plan, budgets and floorplan in the Kenitra-BVH specification. Figures
here name the run that made them. Figures that rest on the memories'
typical-only timing views or on their stated power are estimates, and
are marked so.

1 Views
=======

``make handoff`` writes the views of the routed block to
``build/handoff/`` after a whole sign-off, one tool session for each
corner or mode. It reads the sign-off's extraction and stops if that is
missing, older than the final database or of another layout. ``make
signoff`` runs it after the sign-off, then ``make handoff-check``, which
times each model in a top of one instance against the flat block. The
views listed below were written from the layout and extraction of run 12,
and again by the clean release runs 13 (release 1.0, commit 5c80ec8), 17
(release 1.1, commit cdb76ca) and 23 (release 1.2.1, commit e994039), on
the same layout.

=================================  =====================================================  ====================
File                               Contents                                               Written by
=================================  =====================================================  ====================
``kenitra_bvh.gds``                layout; the three memory cells in it are empty         ``make final``
``kenitra_bvh.lef``                abstract: size, pins as in the final DEF,              ``make handoff``
                                   obstructions on M1 to M9
``kenitra_bvh_slow.lib``           timing model at SS, 0.63 V, 100 C, every mode          ``make handoff``
``kenitra_bvh_fast.lib``           timing model at FF, every mode                         ``make handoff``
``kenitra_bvh.v``                  routed netlist with every cell and supply pin          ``make handoff``
``kenitra_bvh_logic.v``            the same without fill, decap and tap cells             ``make handoff``
``kenitra_bvh_SS.spef``            sign-off's extracted parasitics at SS                  ``make handoff``
``kenitra_bvh_FF.spef``            the same at FF                                         ``make handoff``
``kenitra_bvh_func.sdc``           function mode's constraints, every figure resolved     ``make handoff``
``kenitra_bvh_shift.sdc``          scan shift mode's constraints, likewise                ``make handoff``
``kenitra_bvh_mbist.sdc``          memory test mode's constraints, likewise               ``make handoff``
``kenitra_bvh_pins.txt``           placed signal pins in order along each edge            ``make handoff-pins``
``kenitra_bvh_bist_map.txt``       macro to memory test controller map                    ``make handoff-bist``
``kenitra_bvh_scan_chains.txt``    scan chain order with ports, lengths and inversions    ``make handoff-scan``
=================================  =====================================================  ====================

The kit ships its memory macros as abstracts, timing views and models
without drawn layout, so the memory cells in the GDS hold no shapes. The
kit has one set of extraction rules, so the SS and FF parasitics are the
same file under two names.

The timing models are written without case analysis and with the block's
derates, but with no driving cell, load or margin, since the top applies
its own. One model at each corner therefore serves all three modes. The
top must hold ``scan_en`` at 0 in function and memory test, which removes
the arcs of ``scan_en``, and times them in shift at 5 ns. The derates sit
in the models' setup and hold checks, which hold the block's own clock
and data paths; the top derates the delay arcs like its own cells and
must not derate the checks again. Each corner is written in a session of
its own, so that the fast model carries only fast delays. The arcs count
from the block's ``clk`` pin and include its insertion delay.

The following table gives the models' ranges from run 17's views, whose
layout is run 12's; run 23's views give the same figures. The hold figure is the largest entry of each input's
hold tables, and the clock to output figure the first entry (smallest
clock slew and load) of each output's delay tables, over every port with
arcs.

===============================================  ================  ================
Figure                                           SS                FF
===============================================  ================  ================
Hold requirement at an input, largest entry      227 to 330 ps     127 to 181 ps
Clock to output at the smallest load             428 to 611 ps     230 to 324 ps
===============================================  ================  ================

Timed in a top of one instance with the specification's port budgets,
and with the top's registers clocked as the flat analysis clocks its
reference register, the models' input slacks agree with the flat block
within -5.9 to +1.8 ps at SS and -4.4 to +1.7 ps at FF, and the output
slacks read 8.0 to 29.1 ps (SS) and 2.6 to 18.0 ps (FF) lower, which is
pessimism of the model (run 10 describes the check). No port path runs
through a memory macro.

2 Outline, pins and supplies
============================

The block is 272.16 um by 181.44 um (LEF class BLOCK) and uses M1 to M7
for signals. The north edge carries the 516 stream pins (``in_data``,
``in_valid``, ``in_ready``, ``out_data``, ``out_valid``, ``out_ready``,
west to east); every other port sits on the south edge in the centre gap
between the inner bank units. Signal pins alternate between M5 and M7.

The order of the signal pins along each edge is kept in the pin order
file of the layout scripts (``flow/pin_order.txt``), one port a line with
its edge, west to east along that edge. The floorplan places the pins in
that order, spread evenly over the edge. The project's pin check holds
the placed and the routed layout to the file, and the abstract's pins to
the routed layout. ``kenitra_bvh_pins.txt`` gives the edge, position
along the edge, layer and centre (x and y in um) of every signal pin of
the routed block.

The supplies ``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps
(0.48 um wide at a 10.8 um pitch on each layer, the two nets side by side
0.16 um apart). The top must deliver both on M9, onto those straps.
Static IR drop within the block was 2.77% (19.4 mV of 0.63 V, an
estimate, with the macros at their stated power) with ideal supplies over
the 25 M9 pin shapes of each net, the sign-off command's default (run
12). The specification's 3% is shared between the levels, so the top's
own grid and bumps may add at most 0.23% at these pins. Power on the
workload was 131.0 mW at the typical corner, 107.2 mW of it in the
macros' stated figures (an estimate, run 12).

3 Clock and port timing
=======================

``clk`` is the only clock: 943 ps in function and memory test, 5 ns in
scan shift. Inside the block the clock reaches the flip-flops 360.8 ps
after the ``clk`` pin on average at SS and 192.5 ps at FF, with 33.2 ps
(SS) and 26.4 ps (FF) of skew (run 12, the project's clock report with
sign-off's extraction). Every port budget counts from that mean arrival,
as given in the following table.

===============================================  ===========  ===========
Ports                                            Input max    Output max
===============================================  ===========  ===========
north (``in_*``, ``out_*``)                      377 ps       377 ps
south (all others)                               470 ps       470 ps
===============================================  ===========  ===========

Minimum delays are 0 ps. The top's tree must reach the block's ``clk``
pin ahead of its own registers that talk to the block by the block's
insertion delay, 360.8 ps at SS and 192.5 ps at FF, so that those
registers are clocked at the block's mean arrival. The block was signed
off with driving cells ``BUFx4_ASAP7_75t_R`` on every input and loads of
3 fF (north) and 8 fF (south) on the outputs. Paths into the memory
macros rest on their typical-only views and are estimates; their clock
leads ahead of the channel registers are 48.2 ps or more at FF (an
estimate, run 11).

4 Reset, scan and memory test
=============================

``rst_n`` is active low and synchronous, sampled by two registers in
series. The minimum reset is one cycle, and the ports follow the reset
with a fixed latency (interface document, section Reset timing). The
block has no asynchronous reset, and the top drives ``rst_n`` within the
south budget of 470 ps like any other input.

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` (interface
document, section Scan). The tester must keep to the shift protocol of
that section: ``scan_en`` changes only between two rising edges of
``clk`` 5 ns apart, with ``clk`` at 5 ns for one more period on each side,
and is held low in function and memory test. The flow's repair relies on
that protocol for ``scan_en``, and the scan shift simulation asserts it.
``kenitra_bvh_scan_chains.txt`` is traced through the final database from
each ``scan_in`` port to its ``scan_out`` port. It gives a table of each
chain's ports, length (1,226 or 1,227 flip-flops) and inverting stages,
then every flip-flop in shift order with the polarity at which the chain
carries its value. The scan shift simulation of the final netlist reads
that same file. The stuck-at patterns and their protocol are given in
section 12.

The memory test starts on ``mbist_start`` and reports on ``mbist_done``
and ``mbist_fail``. Register ``MBIST`` holds the first fault's macro number
and word address (interface document, sections Register map and Memory
test), and a test overwrites every memory. ``kenitra_bvh_bist_map.txt``
lists the 22 macros. Each row gives the macro instance, its kit cell and
use, its controller (``u_mbist_bank`` or ``u_mbist_queue``), its collar,
the macro number that ``MBIST`` reports for a fault in it, its depth in
words, and the lower left corner and orientation of the placed macro. The
map is traced through the final netlist: the collar is the one whose
registers drive the macro's pins and capture its read data, the
controller is the one that the collar's fail register drives, and the
number is worked out through the gates from that register to ``MBIST``.
The record banks (macros 0 to 15, 256 words) are tested by
``u_mbist_bank``; the task stack and FIFO (16 and 17, 128 words) and the
node staging slices (18 to 21, 64 words) by ``u_mbist_queue``. ``make
check-bist-map`` holds the map to the specification's memory table and
the interface document's numbering, and the testbench's fault runs take
the numbers they expect from the same table.

5 What the top provides
=======================

The top must provide the following.

=====================  ==================================================================
Item                   Requirement
=====================  ==================================================================
Clock                  ``clk`` at 943 ps (5 ns in shift), reaching the block's pin 360.8 ps
                       (SS) and 192.5 ps (FF) ahead of the top's registers on its ports
Supplies               ``VDD`` and ``VSS`` on M9 over the block's straps, with at most 0.23%
                       of drop in the top at those pins
Reset                  ``rst_n`` low for at least one cycle, synchronous to ``clk``
Scan                   the shift protocol of the interface document, ``scan_en`` held at 0
                       in function and memory test (also by case analysis in the top's SDC)
Memory test            ``mbist_start`` raised to start a test, which waits for a running
                       job's last node; the result is read from ``MBIST``
Ports                  the pin order of ``kenitra_bvh_pins.txt``, the budgets of section 3
=====================  ==================================================================

6 Speed grade 1g2
=================

The speed grade is the same block at 833 ps (1.20 GHz), a drop-in
replacement for release 1.0 in the same outline, pin order, pins, layers,
ports and register map (specification, section Speed grade 1g2). ``make
handoff GRADE=1g2`` writes its views to ``build/1g2/handoff/`` under the
file names of section 1, and ``make signoff GRADE=1g2`` runs it after the
grade's whole sign-off, with ``make handoff-check`` and every own check.
The grade's figures below come from run 16, and equal those of the
clean release run 17 (release 1.1). In shift the clock stays at
5 ns. The grade's routed layout is shown below (``make layout-image
GRADE=1g2``).

.. image:: layout_1g2.png
   :width: 480
   :alt: routed kenitra_bvh, speed grade 1g2

The following table gives what differs from release 1.0.

==============================  ==========================  ==========================
Item                            Release 1.0                 Speed grade 1g2
==============================  ==========================  ==========================
Clock, func and mbist           943 ps                      833 ps
Port budgets, north and south   377 ps, 470 ps              333 ps, 415 ps
Netlist                         synthesized at 943 ps       synthesized at 833 ps,
                                (63,687 cells)              64,599 cells
Clock tree buffers              RVT                         LVT
Macro clock taps                3 a tree net                8 a tree net, within
                                                            120 um
Grid over the macros            M5 straps of the core       extra M5 straps at 1.35 um
                                                            over every macro
Scan input hold margin          10 ps, as every end         15 ps
Stated macro power              1.2 mW, 0.8 mW              1.36 mW, 0.91 mW
==============================  ==========================  ==========================

The views of the two are not interchangeable: each timing model, SPEF
and netlist belongs to its own layout. Chain lengths (1,226 or 1,227),
the memory test map and the macro placement are the same, but the
flip-flops' order in the chains follows the grade's placement, so the
grade's scan order file must be used with its netlist.

The following table gives the grade's clock and port figures, measured by
the project's clock report with the sign-off's extraction. Port budgets
count from the mean arrival, as in section 3.

=============================================  ============  ============
Figure                                         SS            FF
=============================================  ============  ============
Mean clock arrival at the flip-flops           308.7 ps      181.6 ps
Earliest and latest flip-flop arrival          296.1, 327.1  167.2, 198.1
Flip-flop skew                                 30.9 ps       30.9 ps
Port registers from the mean, largest          12.5 ps       14.6 ps
Smallest macro clock lead (est.)               86.5 ps       50.0 ps
=============================================  ============  ============

The top's tree must therefore reach the block's ``clk`` pin ahead of its
own registers on the block's ports by 308.7 ps at SS and 181.6 ps at FF.
Timed as in section 1, the grade's models' input slacks agree with the flat block within -0.7
to +0.5 ps at SS and -0.6 to +0.5 ps at FF, and their output slacks read
11.8 to 12.6 ps (SS) and 6.0 to 14.0 ps (FF) lower. The models' ranges,
read as in section 1 from run 17's views (run 23's give the same), are
given in the following table.

===============================================  ================  ================
Figure                                           SS                FF
===============================================  ================  ================
Hold requirement at an input, largest entry      152 to 254 ps     117 to 155 ps
Clock to output at the smallest load             379 to 549 ps     219 to 306 ps
===============================================  ================  ================

Static IR drop within the block was 2.45% on ``VDD`` and 2.60% on
``VSS`` (18.2 mV, an estimate, with the macros at the grade's stated
power), so the top may add at most 0.40% at the block's M9 pins. Power on
the workload was 147.7 mW at the typical corner, 121.1 mW of it in the
macros' stated figures (an estimate).

For the grade the top provides the items of section 5 with ``clk`` at
833 ps (5 ns in shift), its tree ahead of the block's pin by the grade's
mean arrival above, and at most 0.40% of drop at the block's pins.

7 Child counts (release 1.2)
============================

Release 1.2 adds each child's record count to the node, as revision 0x02
of the node format (interface document, node format). Both grades take
it as a functional ECO on their released layouts, in the same outline,
pins, pin order, clock tree and power grid: ``kenitra_bvh_counts`` at
943 ps on release 1.0's layout, and ``kenitra_bvh_1g2_counts`` at 833 ps
on release 1.1's. From release 1.2.1 the change is held as patches in
``eco/counts/``, which the build applies to a copy of the sources; the
layouts are those of release 1.2 with the count registers named without
generate-block prefixes (run 21). ``make handoff ECO=counts`` writes the views of the
first to ``build/eco_counts/handoff/``, and ``make handoff GRADE=1g2
ECO=counts`` those of the second to ``build/1g2/eco_counts/handoff/``,
under the file names of section 1. ``make signoff ECO=counts`` (with
``GRADE=1g2`` for the grade) runs them after the revision's whole
sign-off, with ``make handoff-check`` and every own check.

The top and the software see the following changes.

======================================  ==============================================================
Item                                    Change
======================================  ==============================================================
Node bits 208:198 and 219:209           left and right child counts; bits 255:220 stay 0
``ID``                                  0x4B42_0204 (revision 0x02 in bits 15:8)
``out_data[198]`` to ``out_data[219]``  driven by the output slice's registers, timed with the
                                        north budget; in 1.0 and 1.1 they were tied to 0 and had
                                        no arcs in the models
Job, split and memory test cycles       unchanged (4,361, 32 and 2,568 on the bench)
======================================  ==============================================================

The layouts changed as follows. Each ECO placed the patch's cells in free
sites beside their loads with every released cell held in place, and
routed only the nets that it changed. Figures are those of the sign-off's
frozen-layout check and the ECO stage's report, runs 18 and 19.

=====================================  ======================  ======================
Item                                   1.0 to 1.2 (943 ps)     1.1 to 1.2 (833 ps)
=====================================  ======================  ======================
Cells added, removed                   492, 9                  506, 9
Cells resized, moved                   0, 0                    0, 0
Nets rerouted                          791                     830
New registers and clock sinks          110                     110
Scan chain lengths                     1,226 to 1,234          1,226 to 1,234
Setup, func and mbist, SS              +56.3 ps                +40.2 ps
Hold, every mode, FF                   +4.4 ps                 +8.3 ps
Static IR drop                         2.77% (est.)            2.60% (est.)
Power on the workload, TT              131.1 mW (est.)         147.8 mW (est.)
=====================================  ======================  ======================

The views differ from those of the released layouts as given in the
following table. LEF, pin list and memory test map were written from both
databases of each grade and compared.

=================================  ==================================================================
View                               Against 1.0's and 1.1's
=================================  ==================================================================
``kenitra_bvh.lef``                byte-identical
``kenitra_bvh_pins.txt``           the same pins and positions; the header names other files
``kenitra_bvh_bist_map.txt``       the same map; the header names other files
``kenitra_bvh_scan_chains.txt``    differs: 110 more flops, each after its nearest register
``kenitra_bvh.gds``, netlists      differ: new cells and wires
SPEF at SS and FF                  differ: new and rerouted nets
Timing models                      the same pins; 44 new arcs on ``out_data[198..219]``; common arcs
                                   within 1 ps at the inputs, outputs up to 23.3 ps later (below)
Mode constraints                   the same commands in every mode; only the register that port
                                   budgets count from differs, the one nearest the mean arrival
=================================  ==================================================================

The models and mode constraints of both revisions were compared with
those of their released layouts in run 23. Each revision's models keep
the released pins and add an early and a late clock to output arc on each
count bit. Of the arcs in common, hold at the inputs moved by at most
0.8 ps and setup by at most 7.4 ps (``scan_en`` at 943 ps), and clock to
output by -1.2 to +23.3 ps at 943 ps and -9.0 to +11.0 ps at 833 ps (SS),
the largest on the output slice's bits 148 to 197, whose nets were
rerouted around the new registers. The mode constraints are the same
command for command, except that port budgets count from
``u_emit.item_q[300]`` instead of ``u_ingest.beat[47]`` at 943 ps and from
``u_bins.g_bin[5].box_q[51]`` instead of ``u_split.bin_box[113]`` at 833
ps. The budgets count from the register nearest the flip-flops' mean
clock arrival, which the new sinks moved by 0.2 to 0.3 ps, so the top's
figures do not change.

The models' ranges, read as in section 1 from run 23's views, are given
in the following table.

===============================================  ================  ================  ================  ================
Figure                                           1.2 at 943 ps,    1.2 at 943 ps,    1.2 at 833 ps,    1.2 at 833 ps,
                                                 SS                FF                SS                FF
===============================================  ================  ================  ================  ================
Hold requirement at an input, largest entry      227 to 330 ps     127 to 181 ps     153 to 255 ps     117 to 155 ps
Clock to output at the smallest load             429 to 611 ps     230 to 324 ps     384 to 565 ps     222 to 306 ps
===============================================  ================  ================  ================  ================

The mean clock arrival at the flip-flops moved by 0.3 ps or less, so the
top's tree keeps the offsets of sections 3 and 6. A top built around release
1.0 or 1.1 takes release 1.2 of the same grade with its new netlist,
parasitics, models and scan order, and without a change of floorplan or
power grid.

8 Compact derivative (release 1.3)
==================================

The compact derivative, ``kenitra_bvh_compact``, is release 1.0's
netlist and function in a smaller outline (specification, section
Compact derivative). Ports, pin order, layers, port budgets, register map,
protocols and modes are those of release 1.0, so a top takes it in place
of 1.0 with a new floorplan slot, new pin positions and its own views.
``make handoff VARIANT=compact`` writes the views to
``build/compact/handoff/`` under the file names of section 1, and ``make
signoff VARIANT=compact`` runs it after the derivative's whole sign-off,
with ``make handoff-check`` and every own check. The figures below come
from run 26 and equal those of the clean release run 27 (release 1.3,
commit 456ce1d), whose views are byte-identical to run 26's. The
derivative's routed layout is shown below (``make
layout-image VARIANT=compact``).

.. image:: layout_compact.png
   :width: 480
   :alt: routed kenitra_bvh, compact derivative

The following table gives what differs from release 1.0 for the top.

==============================  ==========================  ==========================
Item                            Release 1.0                 Compact derivative
==============================  ==========================  ==========================
Outline                         272.16 x 181.44 um,         243.00 x 162.00 um,
                                49,381 um2                  39,366 um2
North pins                      516 over 267.84 um,         516 over 238.68 um,
                                0.52 um apart               0.46 um apart
South pins                      113 in the centre gap,      113 in the centre gap,
                                from x 111.42 to 160.76 um  from x 111.28 to 131.72 um
Macro placement                 staging macros in the       staging macros in the
                                north band's centre         north-east corner
Mean clock arrival, SS and FF   360.8 ps, 192.5 ps          408.8 ps, 214.3 ps
Static IR drop, VDD and VSS     2.77%, 2.74% (est.)         2.58%, 2.76% (est.)
Drop left for the top           0.23%                       0.24%
Power on the workload, TT       131.0 mW (est.)             130.7 mW (est.)
Hold margin inside the block    +4.4 ps (FF)                +14.5 ps (FF)
==============================  ==========================  ==========================

Pin positions are in the derivative's ``kenitra_bvh_pins.txt``. The
supplies are the straps of section 2 over the smaller die, 37 shapes of
each net on M8 and M9; the M9 pins of the analysis are 22 shapes of
each. The top's tree must reach the block's ``clk`` pin ahead of its own
registers on the block's ports by the derivative's mean arrival, 408.8
ps at SS and 214.3 ps at FF, 48 ps and 22 ps more than for release 1.0.
Skew at the flip-flops is 31.9 ps and the port
registers lie within 10.7 ps (SS) and 6.7 ps (FF) of the mean. The port
budgets count from that mean arrival, as in section 3.

The models' ranges, read as in section 1 from run 26's views, are given
in the following table.

===============================================  ================  ================
Figure                                           SS                FF
===============================================  ================  ================
Hold requirement at an input, largest entry      316 to 389 ps     182 to 204 ps
Clock to output at the smallest load             480 to 700 ps     252 to 356 ps
===============================================  ================  ================

Timed as in section 1, the models pass ``make handoff-check`` in every
mode at both corners. Against release 1.0's models, every common arc
moved by the later insertion: clock to output by -19.0 to +155.4 ps at
SS, largest on ``scan_out``, whose chains end on other flip-flops than
in 1.0. The mode constraints hold the same commands, with the port
budgets counted from ``u_bins.g_bin[0].box_q[49]``, the register nearest
this layout's mean arrival.

The views of the two are not interchangeable. Chain lengths (1,226 or
1,227 flip-flops) and the memory test map are those of release 1.0, but
the flip-flops' order in the chains follows the derivative's placement
and keeps each clock branch together, so its scan order file must be
used with its netlist.

For the derivative the top provides the items of section 5 with ``clk``
at 943 ps (5 ns in shift), its tree ahead of the block's pin by the mean
arrival above, and at most 0.24% of drop at the block's pins.

9 Power-recovery derivative (release 1.4)
=========================================

The power-recovery derivative, ``kenitra_bvh_lp``, is release 1.0's
function in the compact derivative's outline, pins and floorplan, with
clock gates on the macros and on registers that loaded every cycle
(specification, section Power-recovery derivative). Ports, pin order and
positions, layers, port budgets, register map, protocols, modes and the
memory test map are those of the compact derivative, so a top takes it
in the compact derivative's slot with its own views. ``make handoff
VARIANT=lp`` writes them to ``build/lp/handoff/`` under the file names of
section 1, and ``make signoff VARIANT=lp`` runs it after the whole
sign-off. The figures below come from run 30; the clean release run 31
(release 1.4, commit 46cba53) rebuilt the same routed DEF and views. The
derivative's routed
layout is shown below (``make layout-image VARIANT=lp``).

.. image:: layout_lp.png
   :width: 480
   :alt: routed kenitra_bvh, power-recovery derivative

The following table gives what differs from release 1.3 for the top.

==============================  ==========================  ==========================
Item                            Release 1.3 (compact)       Release 1.4 (lp)
==============================  ==========================  ==========================
Power on the workload, TT       130.7 mW (est.)             77.8 mW (est.)
of it in the macros             107.1 mW                    56.3 mW
Mean clock arrival, SS and FF   408.8 ps, 214.3 ps          405.6 ps, 215.0 ps
Clock skew at the flip-flops    31.9 ps                     28.5 ps
Static IR drop, VDD and VSS     2.58%, 2.76% (est.)         1.38%, 1.49% (est.)
Drop left for the top           0.24%                       1.51%
Hold margin inside the block    +14.5 ps (FF)               +14.5 ps (FF)
Hold at an input, largest       316 to 389 ps (SS),         282 to 377 ps (SS),
entry                           182 to 204 ps (FF)          171 to 204 ps (FF)
Clock to output, smallest load  480 to 700 ps (SS),         446 to 652 ps (SS),
                                252 to 356 ps (FF)          246 to 350 ps (FF)
==============================  ==========================  ==========================

The pin list and the memory test map are line for line those of release
1.3. Each macro's clock now runs only in cycles with an access, so the
macros draw supply current in bursts that follow the job: during ingest
the bank macros write one cycle in four, and during emission they read
in most cycles. The figures above are averages over the workload; the
drop is the static drop of that average. A job or memory test that
accesses the macros more often draws more: with every macro clock running
in every cycle the macros' clock pins draw 80.1 mW, as in release 1.3,
against 29.3 mW on the workload.

The top's tree must reach the block's ``clk`` pin ahead of its own
registers on the block's ports by the mean arrival above, 3 ps earlier at
SS and 1 ps later at FF than for release 1.3. The port registers lie
within 12.7 ps (SS) and 7.9 ps (FF) of the mean, and the port budgets
count from that mean arrival, as in section 3. The mode constraints hold
the same commands as release 1.3's, with the budgets counted from
``u_emit.g_slot[1].row[349]``, the register nearest this layout's mean.
Against release 1.3's models, clock to output moved by -61.1 to +63.6 ps
at SS and hold at an input by -62.8 to +37.8 ps; every port's arc
changed with the new placement and tree.

The scan order file must be used with the derivative's netlist: chain
lengths are release 1.0's (1,226 or 1,227 flip-flops), but the order
follows this layout. The macro clock gates and the collars' read
register gates take ``scan_en`` as their test enable, so every clock runs
during shift.

For the derivative the top provides the items of section 5 with ``clk``
at 943 ps (5 ns in shift), its tree ahead of the block's pin by the mean
arrival above, and at most 1.51% of drop at the block's pins for the
workload's average current.

10 Spare-cell base and metal revision 1 (release 1.5)
=====================================================

``kenitra_bvh_lp_spare`` is the power-recovery derivative with spare
cells and the ``REVISION`` field designed in, and ``kenitra_bvh_lp_metal``
is its metal revision 1 (specification, section Spare cells and metal
revisions). Both keep the ports, pin order and positions, layers, port
budgets, modes, protocols and memory test map of the power-recovery
derivative, so a top takes either in its slot with its own views. ``make
handoff VARIANT=lp_spare`` writes the base's views to
``build/lp_spare/handoff/`` and ``make handoff VARIANT=lp_spare
ECO=metal`` the revision's to ``build/lp_spare/eco_metal/handoff/``,
under the file names of section 1. The base's figures come from run 33,
the revision's from run 35.

.. image:: layout_lp_spare.png
   :width: 480
   :alt: routed kenitra_bvh, spare-cell base with its spare clusters marked

The following table gives what differs for the top.

==============================  ==========================  ==========================  ==========================
Item                            Release 1.4 (lp)            Spare-cell base             Metal revision 1
==============================  ==========================  ==========================  ==========================
``REVISION`` (0x20)             reads 0 (no field)          reads 0                     reads 1
``STATUS.DONE`` on a write      ignored                     ignored                     cleared by a write of 1
of 1
Power on the workload, TT       77.8 mW (est.)              77.9 mW (est.)              77.9 mW (est.)
Mean clock arrival, SS and FF   405.6 ps, 215.0 ps          374.5 ps, 206.9 ps          the base's (the same tree)
Static IR drop, VDD and VSS     1.38%, 1.49% (est.)         1.39%, 1.49% (est.)         1.39%, 1.49% (est.)
Hold at an input, largest       282 to 377 ps (SS),         306 to 382 ps (SS),         the base's, within 0.5 ps
entry                           171 to 204 ps (FF)          188 to 220 ps (FF)
Clock to output, smallest load  446 to 652 ps (SS),         475 to 672 ps (SS),         the base's, within 0.7 ps
                                246 to 350 ps (FF)          256 to 361 ps (FF)
==============================  ==========================  ==========================  ==========================

Software tells the builds apart by ``REVISION``: a build that reads 0 at
0x20 clears ``DONE`` only by the next START, and one that reads 1 or more
also on a write of 1 to ``STATUS`` bit 1 (interface, section Metal
revisions). The top's tree must reach the base's ``clk`` pin ahead of
its own registers on the block's ports by the mean arrival above, 31.1
ps less at SS and 8.1 ps less at FF than for release 1.4, since the
base's tree is faster; the port budgets count from that mean arrival as
in section 3.
Against release 1.4's models, clock to output moved by -111.9 to +73.1
ps at SS and -54.7 to +34.4 ps at FF, and hold at an input by -24.5 to
+64.9 ps at SS and -1.5 to +37.0 ps at FF; every port's arc changed with
the new placement and tree.

The revision's base layers are the base's, cell for cell and fill for
fill, and its wires differ on M1 to M3, V1 and V2 alone (run 37; M1 to M6
and V1 to V5 in release 1.5), so its views differ from the base's only where
the patch's nets run. Against the base's models, clock to output moved by 0
to +0.7 ps and hold at an input by -0.5 to +0.04 ps (run 35), so a top timed
against the base's views holds for the revision.

The GDS of every configuration now carries fixed library and structure
dates (1 January 1970), which the GDS merge would otherwise stamp with the
time of writing, so a rebuilt layout gives the same GDS byte for byte.

11 Wide-bank derivative (release 1.6)
=====================================

``kenitra_bvh_wide`` is the spare-cell base with each record bank on one
256x128 macro (specification, section Wide-bank derivative), so the block
holds 14 macros instead of 22. Ports, pin order and positions, layers,
port budgets, register map, protocols and modes are those of the
spare-cell base (interface document, sections Metal revisions and Node).
``make handoff VARIANT=wide`` writes the views to ``build/wide/handoff/``
under the file names of section 1, and copies of the abstract, timing
models, mode constraints, pin list, memory test map and scan order stand
in ``handoff/wide/``, which the derivative's sign-off compares with fresh
ones. The figures below come from run 43 (release 1.6).

.. image:: layout_wide.png
   :width: 480
   :alt: routed kenitra_bvh, wide-bank derivative with its spare clusters marked

The following table gives what differs from the spare-cell base for the
top.

==============================  ==========================  ==========================
Item                            Spare-cell base (1.5)       Wide-bank (1.6)
==============================  ==========================  ==========================
Memories                        22 (16 bank halves)         14 (8 banks)
Memory test macro numbers       0 to 21                     0 to 13
Power on the workload, TT       77.9 mW (est.)              66.7 mW (est.)
Leakage                         2.86 mW                     1.83 mW
Mean clock arrival, SS and FF   374.5 ps, 206.9 ps          411.9 ps, 218.9 ps
Static IR drop, worst rail      1.49% (est.)                1.47% (est.)
Hold margin inside the block    +13.0 ps (FF)               +13.6 ps (FF)
Hold at an input, largest       306 to 382 ps (SS),         283 to 358 ps (SS),
entry                           188 to 220 ps (FF)          171 to 196 ps (FF)
Clock to output, smallest load  475 to 672 ps (SS),         466 to 689 ps (SS),
                                256 to 361 ps (FF)          250 to 369 ps (FF)
==============================  ==========================  ==========================

The memory test reports the numbers of the interface's section 9.3: a
fault in record bank b is reported as macro b at any of its 128 bits, the
stack as 8, the FIFO as 9 and the staging slices as 10 to 13. ``ID`` and
``REVISION`` read the same as in the spare-cell base, so the registers do
not tell the two numberings apart: the top's software must take the
numbering from the configuration that it instantiates. The memory test
map in the hand-off (``kenitra_bvh_bist_map.txt``) gives each macro's
instance, controller, collar, number, depth and place.

The bank row stands along the north edge under the stream pins, whose
wires reach the logic over the macros on M5 and M7, and the pin
positions are those of the spare-cell base. The top's tree must reach
the block's ``clk`` pin ahead of its own registers on the block's ports
by the mean arrival above, 37.4 ps more at SS and 12.0 ps more at FF
than for the spare-cell base, since the staging macros' clocks are taken
from the root net. Against the spare-cell base's models, clock to output
moved by -68.4 to +100.6 ps at SS and -35.8 to +43.5 ps at FF, and hold
at an input by -83.0 to +6.9 ps at SS and -40.0 to +0.1 ps at FF (``make
VARIANT=wide compare-views``); every port's arc changed with the new
placement and tree.


12 Scan test (release 1.7)
==========================

The stuck-at patterns of a configuration are written by ``make
scan-test`` to ``build/<configuration>/scan_test/patterns.txt``, with the
chain test's three loads first (patterns 0 to 2). The protocol is that of the specification (section Scan
test): ``rst_n`` 1 and ``mbist_start`` 0 throughout, every other input X,
L shifts at 5 ns with ``scan_en`` 1, then ``scan_en`` 0 for one or three
capture pulses at 5 ns, then ``scan_en`` 1 for the unload, which overlaps
the next load. The file is plain text, one statement a line, with ``#``
comments. Its statements are listed in the following table.

==================================  ==================================================================
Statement                           Meaning
==================================  ==================================================================
``design NAME``                     the block's module name
``shifts L``                        shifts of every load and unload
``hold PORT VALUE``                 a port held through the whole test
``chain C IN OUT LENGTH``           chain C from port IN to port OUT with LENGTH registers
``pattern N chain``                 the chain test: a load and its unload with no capture
``pattern N pulses P masked M``     pattern N with P capture pulses and M masked response bits
``load C BITS``                     the L bits of chain C in the order given at ``scan_in``
``unload C BITS``                   the L bits expected at ``scan_out`` of chain C, X not compared
==================================  ==================================================================

Bit i of a load (from the left, i = 0 first) is driven on ``scan_in``
ahead of the (i+1)th shift edge. Bit i of an unload is the value on
``scan_out`` while ``scan_en`` is high after the capture, ahead of the
(i+1)th shift edge of the next load, so bit 0 is the last register of
the chain. A chain of LENGTH below L drops the first L - LENGTH bits of
its load, and its last L - LENGTH unload bits are X. The polarity of
every register is already folded in, so a tester applies and compares
the bits as they stand. The chain order file of the hand-off
(``kenitra_bvh_scan_chains.txt``) gives the register behind each bit.

The coverage of each configuration on its routed netlist is given in the
following table, from the release run (run 47) for release 1.0 and the
wide-bank derivative, and from run 48 for the others, at the threads
named, with the generator of release 1.7. Test coverage is of the collapsed faults, with the uncollapsed
figure in parentheses. Every configuration's patterns shift L = 1,227
but the wide-bank derivative's (1,217) and 1.2's count revisions' (1,234).

======================  =========  ================  ========  ========  ===========  =============
Configuration           Faults     Test coverage     Fault     Patterns  Tester time  Run, threads
                        collapsed                    coverage
======================  =========  ================  ========  ========  ===========  =============
kenitra_bvh             492,441    98.78% (97.83%)   93.03%    9,213     56.6 ms      47, 7
kenitra_bvh_1g2         497,865    98.68% (97.82%)   93.30%    9,248     56.8 ms      48, 4
kenitra_bvh_counts      495,031    98.76% (97.81%)   93.02%    9,080     56.1 ms      48, 4
kenitra_bvh_1g2_counts  500,441    98.77% (97.87%)   93.39%    9,431     58.3 ms      48, 4
kenitra_bvh_compact     490,506    98.77% (97.80%)   93.00%    9,334     57.3 ms      48, 4
kenitra_bvh_lp          477,381    98.75% (97.68%)   93.53%    9,124     56.1 ms      48, 3
kenitra_bvh_lp_spare    483,707    98.77% (97.73%)   92.07%    8,942     54.9 ms      48, 3
kenitra_bvh_lp_metal    483,701    98.77% (97.73%)   92.07%    8,938     54.9 ms      48, 3
kenitra_bvh_wide        479,267    98.91% (97.60%)   92.33%    9,245     56.3 ms      47, 7
======================  =========  ================  ========  ========  ===========  =============

The seven configurations of run 48 were generated without the netlist
simulation and the forced fault check, which ran for release 1.0 and the
wide-bank derivative alone. The pattern files of the other
configurations are written by ``make scan-test`` in their own build
folders.
