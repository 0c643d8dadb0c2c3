.. ----------------------------------------------------------------------
.. 08_clean_signoff_grid.rst
.. make signoff from a clean checkout of commit ceb4aad
.. ----------------------------------------------------------------------

=====================================================
08 make signoff from a clean checkout, macros on grid
=====================================================

A fresh clone of commit ceb4aad (the floorplan and clock tree of run 07),
beside the locked limits, with an empty build folder and an empty
``HOME``, ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis, the layout
flow to GDS, the whole sign-off in ``func``, ``shift`` and ``mbist``, and the
project's own checks. It took 50 minutes and ended with exit code 0. The
layout equals that of run 07 figure for figure (the same clock report,
wire length and slack), as the flow runs at a fixed 8 threads.

1 Verdict
=========

The sign-off command ended::

    SIGNOFF PASS kenitra_bvh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` ran and passed. ``record`` wrote the run's 15 figures to
``runs/signoff.csv`` rather than comparing them, since the layout changed;
that file is committed from this run, and the next whole run compares
against it.

========================================  ===========================
Figure                                    Value
========================================  ===========================
Setup slack, func and mbist, SS           +41.8 ps
Hold slack, all modes (FF / SS)           +6.2 ps / +16.7 ps
Setup slack, shift, SS                    +3.56 ns
Port register skew (sign-off)             18.1 ps
Clock skew / mean latency, SS             29.7 ps / 374.7 ps
Clock slew at registers, TT               31.2 ps
Power, workload, TT                       131.2 mW (107.2 mW macros)
Static IR drop                            2.77% (19.4 mV)
DRC / router violations                   0 / 0
Wire length                               676,518 um
Cell area / utilization                   13,497 um2 / 55.7%
Coverage, lines / branches                99.7% / 99.4%
Mutants caught, all / control             96.7% / 90%
Job, split, memory test                   4,361 / 32 / 2,568 cycles
========================================  ===========================

Against run 06 (the old floorplan), setup slack is 2.2 ps lower
(+44.0 ps), hold the same, cell area 1.0% higher, and
clock skew 38 ps lower.

2 The project's own checks
==========================

Every own check passed:

* scan shift simulation of the final netlist: ``SCAN PASS: 16 chains,
  19617 flops, 3778 shifts``;
* four-state reset simulation of the final netlist: ``RESET XCHECK PASS``;
* threshold voltages: RVT 84.8%, LVT 15.2%, SLVT 0.0% (at most 25%);
* layout checks on the placed DEF: all 24 passed;
* clock report on the final database with the sign-off's parasitics::

    skew, latest minus earliest                       29.6        26.5
    earliest against the mean                        -10.3        -5.5
    latest against the mean                            7.9         8.9
    PASS  every limit met

  with the smallest macro lead 45.9 ps at FF (node staging slice 3,
  write clock), against 45 ps.

The layout checks on the routed DEF (``make check-layout-final``, commit
4cac692, which adds only that target and the parser for routed wiring)
were run afterwards on the same build: all 24 passed, utilization 55.3%
without fill and decap, signal wires on M2 to M7 only.

3 Macro clock hookup at the estimate
====================================

The tree step reported a macro whose clock lead stayed outside its aim
of 50 to 85 ps at FF only where the best try moved the macro's buffer to
another net. Reported for every such macro (commit 1944cdd, which
changes only that message; a rebuild gave the same final DEF and netlist
as run 08), the log shows five::

    cts: kept u_bank3.u_ram_hi.u_macro                 on clknet_3_0__f_clk         16.2 ps outside the range
    cts: kept u_bank5.u_ram_lo.u_macro                 on clknet_3_5__f_clk          0.5 ps outside the range
    cts: kept u_node_asm.g_slice\[3\].u_ram.u_macro    on clknet_3_6__f_clk         15.0 ps outside the range
    cts: kept u_bank4.u_ram_lo.u_macro                 on clknet_3_5__f_clk          3.2 ps outside the range
    cts: kept u_queue.u_fifo_ram.u_macro               on clknet_leaf_4_clk          1.1 ps outside the range

These are leads in the placement estimate with M5's wire values. With
the extracted parasitics of the routed block the clock report gives every
macro 45.9 ps or more at FF (bank 3 high half 59.9 ps, node staging slice
3 write clock 45.9 ps), and hold passes at FF in every mode at sign-off.
