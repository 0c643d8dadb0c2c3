.. ----------------------------------------------------------------------
.. 00_synthesis.rst
.. First synthesis, the binned path's size and LANES
.. ----------------------------------------------------------------------

======================================
00 Synthesis counts and LANES
======================================

1 First synthesis
=================

The first full synthesis of the complete RTL at eight lanes gave 90,374
cells and 24,685 flip-flops (26,609 um2 with the macros), against the
plan's 52,000 cells. Counted with unit borders kept, the binned path alone
was 51,700 cells: the merge tree 12,200, the bins 23,400 and the split
16,100, against about 23,000 planned. Most of the bins' size was the select
from eight lanes to sixteen bins, 176 bits wide, since every bin carried
its first and last key and primitive ID. The estimate also missed the clock
by 127 ps on ``u_reset`` to ``reg_rdata`` and ``mbist_*``::

    the clock of 943 ps is missed by 72 ps ... the latest path runs from
    u_reset/stage2$_DFF_P_/QN to reg_rdata[16]

2 Fixes
=======

Each bin now keeps its box, count and one prefix length (89 bits), and the
range's first and last primitive IDs are captured once per range. A child's
prefix length follows from the bins' prefix lengths and bin indices, which
for sorted keys equals that of its first and last key. Nodes, tasks and the
split latency are unchanged, as the binned unit test and the bench show.

The ports were gated by the reset that reaches every register, so the
reset's buffer tree sat on the port paths. Two copies of the reset
pipeline's second stage now gate the north and south ports with the same
latency.

3 Results
=========

The following table gives the counts before and after, with unit borders
kept.

===============================  ==============  ==============
Figure                           Before          After
===============================  ==============  ==============
Merge tree, bins, split (cells)  51,738          34,661
Block cells, eight lanes         88,794          70,953
Block flip-flops, eight lanes    24,685          20,170
===============================  ==============  ==============

``LANES`` was then tried at both settings that the RTL supports. The bench
ran the workload case at each.

=======  ======  ======  ==========  ============
LANES    Cells   Flops   Job cycles  Split cycles
=======  ======  ======  ==========  ============
8        70,953  20,170  3,915       31
4        65,422  19,617  4,361       32
=======  ======  ======  ==========  ============

Four lanes come nearest the planned 50,000 cells and still meet the
4,600-cycle job time, so ``LANES`` is 4. The flat netlist used by the flow
has 64,229 cells. About 16,000 of them are inverters behind flip-flops,
because every ASAP7 flip-flop of the flow has only an inverted output and
synthesis keeps each register's polarity for the equivalence proofs.
