.. ----------------------------------------------------------------------
.. integration.rst
.. Kenitra-BVH integration notes
.. ----------------------------------------------------------------------

===============================
Kenitra-BVH integration notes
===============================

This document tells a chip integrator what the routed block delivers and
what it expects of the top. Ports, registers, formats and protocols are
specified in the Kenitra-BVH interface document; the plan, budgets and
floorplan in the Kenitra-BVH specification. Figures here come from the
run named with each and are kept current with the README.

1 Views
=======

``make handoff`` writes the views of the routed block to
``build/handoff/`` from the final database, one tool session for each
corner or mode.

===============================  ====================================================
File                             Contents
===============================  ====================================================
``kenitra_bvh.gds``              layout; the three memory cells in it are empty
``kenitra_bvh.lef``              abstract: size, pins, obstructions on M1 to M9
``kenitra_bvh_slow.lib``         timing model at SS, 0.63 V, 100 C
``kenitra_bvh_fast.lib``         timing model at FF
``kenitra_bvh.v``                netlist of the routed block
``kenitra_bvh.spef``             extracted parasitics of the routed block
``kenitra_bvh_func.sdc``         function mode's constraints, every figure resolved
``kenitra_bvh_shift.sdc``        scan shift mode's constraints, likewise
``kenitra_bvh_mbist.sdc``        memory test mode's constraints, likewise
``kenitra_bvh_scan_chains.txt``  scan chain order, with each inverting stage
===============================  ====================================================

The kit ships its memory macros as abstracts, timing views and models
without drawn layout, so the memory cells in the GDS hold no shapes.

The timing models are extracted in function mode (``scan_en`` at 0, the
memory collars in function) from constraints that set no driving cell,
load, margin or derate, since the top applies its own; a driving cell on
the clock port would otherwise be counted into every arc. Each corner is
written in a session of its own, so that the fast model carries only fast
delays. The arcs count from the block's ``clk`` pin and so include the
block's clock insertion delay.

2 Outline, pins and supplies
============================

The block is 272.16 um by 181.44 um (LEF class BLOCK) and uses M1 to M7
for signals. The north edge carries the 516 stream pins (``in_data``,
``in_valid``, ``in_ready``, ``out_data``, ``out_valid``, ``out_ready``,
west to east); every other port sits on the south edge in the centre gap
between the inner bank units. Signal pins are on M2 to M7.

The supplies ``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps
(0.48 um wide at a 10.8 um pitch on each layer, the two nets side by side
0.16 um apart), which the top reaches on M9. Static IR drop within the
block was 2.77% (19.4 mV of 0.63 V) with the grid fed over all of its top
straps, the sign-off command's default (run 08); the drop of the top's
own grid and bumps to those straps comes on top of that. Power on the
workload was 131.2 mW at the typical corner, 107.2 mW of it in the
macros' stated figures (run 08).

3 Clock and port timing
=======================

``clk`` is the only clock: 943 ps in function and memory test, 5 ns in
scan shift. Inside the block the clock reaches the flip-flops 374.8 ps
after the ``clk`` pin on average at SS (195.7 ps at FF), with 29.6 ps of
skew at SS (run 08, the project's clock report). Every port budget
counts from that mean arrival:

===============================================  ===========  ===========
Ports                                            Input max    Output max
===============================================  ===========  ===========
north (``in_*``, ``out_*``)                      377 ps       377 ps
south (all others)                               470 ps       470 ps
===============================================  ===========  ===========

Minimum delays are 0 ps. The top's registers that talk to the block
should be clocked close to the block's mean arrival, that is, the top's
tree should reach the block's ``clk`` pin about that insertion delay ahead
of its own registers on these paths; the timing models express this as
hold requirements of 175 to 257 ps on the inputs and clock-to-output
delays of 445 to 633 ps at the smallest load, both at SS (run 08's
models). The block was signed off with driving cells
``BUFx4_ASAP7_75t_R`` on every input and loads of 3 fF (north) and 8 fF
(south) on the outputs.

4 Reset, scan and memory test
=============================

``rst_n`` is active low and synchronous, sampled by two registers in
series; the minimum reset is one cycle (interface document, section
Reset timing). The block has no asynchronous reset.

The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` (interface
document, section Scan), 1,226 or 1,227 flip-flops each in run 08.
``scan_en`` changes only while ``clk`` runs at the 5 ns shift period and
is held low in function and memory test. Every
scan flip-flop drives its inverted output into the chain; the chain
order file marks each register whose value the chain carries inverted.
Chains were flushed through the final netlist by the project's scan shift
simulation; no capture patterns have been generated.

The memory test starts on ``mbist_start`` and reports on ``mbist_done``
and ``mbist_fail``; register ``MBIST`` holds the first fault's macro
number and word address (interface document, sections Register map and
Memory test). A test overwrites every memory.
