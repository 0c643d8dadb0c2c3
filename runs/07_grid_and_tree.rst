.. ----------------------------------------------------------------------
.. 07_grid_and_tree.rst
.. Macros on the site grid, and port registers near the mean clock
.. ----------------------------------------------------------------------

===================================================
07 Macros on the site grid, port registers balanced
===================================================

Two open items of run 06 were taken up in layout runs of scratch copies
of the tree, each from an empty build folder to GDS at 8 threads: the
port register that the clock report found 34 ps from the flip-flops'
mean arrival (the plan allows 30 ps), and the four macros that the
routing hook moved 8 to 20 nm off the 0.054 um site grid.

1 Port registers
================

Failing lines (run 04, final database, extracted)::

    earliest against the mean                        -33.4       -19.0
    latest against the mean                           34.2        15.0
    FAIL  slow: a port register is 34.2 ps from the mean

Diagnosis. Grouped by the clock gate above them, the port registers'
offsets at the slow corner (tree database, placement estimate) were
-34 to -26 ps behind the ingest beat gate (244 registers), +15 to +21 ps
behind the node output gate (198), +23 ps for one emitter slot register,
and -19 to +19 ps for the free ones. The tree builder balances each gated
branch within itself but only coarsely against the free branches. A
first script that moved single registers to another leaf net of the same
source found no leaf in reach for 448 of them: every leaf behind a gate
sat at about the same offset.

Fix. ``flow/port_clock.tcl`` (commit 9c2c581), after the macro clock
hookup: a gate with port registers whose registers' mean offset lies
beyond 15 ps gets buffers after it (early) or its clock pin one buffer
level up (late), measured after each step; late free port registers get
a leaf buffer of their own. Moving single late registers one level up
without a buffer was tried and overshot by 40 ps.

On the old floorplan it moved five gates and split seven leaves; the
estimate went from -33.9..+22.9 ps to -22.0..+16.6 ps, and the slack
after the tree's repair was setup +25.2 ps and hold +9.9 ps (margin
10 ps). That layout was not signed off, because the floorplan changed
next.

2 Macros on the site grid
=========================

The routing hook had moved the FIFO macro by -8 nm (an M5 track 14 nm
inside its stubs) and closed three gaps of 10 to 20 nm between macros
side by side. The floorplan now leaves one M4 pitch (48 nm) between bank
units and staging pairs and moves the queue pair along the site grid
until the first M5 track lies 12 to 18 nm inside both macros' stubs
(14 and 18 nm); the routing hook only checks (commit d28f5f4).

The layout of this floorplan (with the port script in place):

==========================================  ===================
Figure                                      Value
==========================================  ===================
Port registers before the script (est.)     -4.3 to +8.8 ps
Gates and leaves moved by the script        none
Slack after the tree's repair               +25.6 ps, hold +10.0 ps
Global route overflow                       3 tracks on 3 edges
Router violations                           0
Final slack, flow (slow / fast)             +29.8 ps / hold +6.1 ps
Wire length                                 676,517 um
==========================================  ===================

The clock report on the final database with extracted parasitics
(``signoff run --only timing`` of that layout for the SPEF)::

    skew, latest minus earliest                       29.6        26.5
    earliest against the mean                        -10.3        -5.5
    latest against the mean                            7.9         8.9
    PASS  every limit met

The flip-flops' skew fell from 67.7 to 29.6 ps at the slow corner and
the mean insertion delay from 400.5 to 374.8 ps. The smallest macro lead
is 45.9 ps at the fast corner (node staging slice 3, write clock),
against 45 ps. The new macro positions gave the tree builder a different
problem, and its result happened to be much better balanced; the script
stays as a guard for the next change. The timing part of the sign-off
(slack, electrical, parasitics, corners) passed on that layout before it
was stopped for the whole run of commit ceb4aad (run 08).

3 Checks seen to fail
=====================

Both new checks were run once on the old floorplan's layout and failed
there. The routing hook's macro check, on the tree database of the port
script's run on the old floorplan::

    route: macro placement: u_bank0.u_ram_hi.u_macro and u_bank1.u_ram_lo.u_macro stand 0.02 um apart;
    u_bank6.u_ram_hi.u_macro and u_bank7.u_ram_lo.u_macro stand 0.02 um apart;
    u_node_asm.g_slice\[1\].u_ram.u_macro and u_node_asm.g_slice\[2\].u_ram.u_macro stand 0.01 um apart;
    u_queue.u_fifo_ram.u_macro has its first M5 track 0.006 um inside its stubs

The layout checks on the routed DEF of run 06, where the routing hook had
moved the four macros::

    FAIL  macros on the site and row grid: ['u_bank1.u_ram_lo.u_macro', 'u_bank6.u_ram_hi.u_macro',
          'u_node_asm.g_slice\\[1\\].u_ram.u_macro', 'u_queue.u_fifo_ram.u_macro']
    FAIL  no channel under 14 um; seams are blocked and rowless: ['u_node_asm.g_slice\\[1\\].u_ram.u_macro / core: 0.08 um']
