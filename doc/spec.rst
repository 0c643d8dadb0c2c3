.. ----------------------------------------------------------------------
.. spec.rst
.. Kenitra-BVH block specification
.. ----------------------------------------------------------------------

==============================
Kenitra-BVH specification
==============================

1 Design
========

Kenitra-BVH builds a binary bounding volume hierarchy from one job of up to
2,048 primitive records that arrive sorted by a 30-bit Morton key. It is one
of eight builders in the acceleration-structure engine of a data-centre GPU.
The records are written into eight banks while the root's bins are
accumulated. Ranges above 64 records are split by a binned surface-area
heuristic that reads eight records a cycle, and ranges of 64 records or fewer
are finished by a linear emitter that splits at the highest differing key
bit. Every internal node leaves the block as one 256-bit beat.

The block is flat, has one clock and is built in ASAP7 with 22 SRAM macros.
It runs at 943 ps (1.06 GHz) at the slow corner (SS, 0.63 V, 100 C). Memory
BIST and full scan with clock gating are part of the design from the first
netlist. A faster speed grade of the same block runs at 833 ps (1.20 GHz) in
the same outline and pin order (section 10).

The ports, registers, data formats and tree rules are specified in the
Kenitra-BVH interface document, which is the contract for verification. The
units and their timing are given in the Kenitra-BVH microarchitecture
document. This document gives the plan, the budgets, the memories, the
clocking and the floorplan, with the main sizes derived.

2 Targets
=========

The targets of the block are listed in the following table. The limits file
of the sign-off configuration holds the same values.

================================  ==============================================
Item                              Target
================================  ==============================================
Clock                             943 ps at SS 0.63 V 100 C; setup uncertainty
                                  28 ps, hold 8 ps
Modes                             ``func``, ``shift`` (5 ns), ``mbist`` (943 ps)
Setup                             closed at SS with 5% OCV in func and mbist
Hold                              closed at SS and FF in every mode
Port budgets                      377 ps north, 470 ps south, from the mean
                                  clock arrival
Job time                          at most 4,600 cycles, 2,048 uniformly
                                  distributed keys, each record's box around
                                  the point that its key encodes (most under
                                  64 units a side), eight lanes, output always
                                  ready
Split decision                    at most 40 cycles (section 5.1)
Memory test                       March C- over 22 macros within 6,000 cycles
Scan                              16 chains within 5% of each other in length
SLVT share                        at most 25% of cells
Static IR drop                    at most 3% per rail
Cells                             about 64,000, corrected from 50,000 by
                                  the first synthesis (section 5.4);
                                  ceiling 100,000
Utilization at the floorplan      52%, outline 3:2 with the long edge north
Signal layers                     M1 to M7; M8 and M9 for power
================================  ==============================================

3 Operation
===========

3.1 Job flow
------------

A job is armed by a write of ``CTRL.START`` after ``JOB_COUNT``. The ingest
accepts one beat (two records) a cycle, checks the key order, clamps a key
below its predecessor to it, and writes the records into the banks. For a
job of more than 64 records it also feeds the root's bins on key bits 29:26
as the records arrive. When the first and last keys differ in bit 29 this is
exactly the binned rule for the root, and the root's split starts at the last
beat. Otherwise the root is queued as an ordinary task and read again.

Binned tasks wait on a stack and are read row by row, eight records a cycle.
Each row passes a segmented min/max tree that merges records of equal bin,
and the bins accumulate the row in one cycle. At a range's last row the split
unit copies the bins, so that the next range can accumulate while the
decision runs. The split unit sweeps the 16 bins from both ends, costs the 15
boundaries, emits the node and writes the child tasks: ranges above 64
records to the stack, ranges of 2 to 64 records to the linear FIFO, and single
records as leaves in the node itself.

The linear emitter takes ranges from the FIFO, reads them one row at a time
with priority at the banks, and walks the gaps between records with a stack
of open nodes ordered by each gap's common prefix length. The ingest stores
that length with every record, so the emitter needs no keys. A node leaves
when it is closed, and the emitter looks one gap ahead so that a node whose
right child is a single record leaves without being pushed. Runs of equal
keys are held as one stack entry and re-read afterwards to emit their midpoint
subtrees.

The node assembler takes the split unit's nodes first and the emitter's
otherwise, stages them in a 64-entry FIFO of four macros, and sends them on
the output port. It marks the job's last beat and ends the job.

3.2 Deadlock and backpressure
-----------------------------

A binned range is read only when two stack entries, two FIFO entries and one
staging entry are reserved for its decision. A decision therefore never waits
on a full queue, and the split latency bound holds under any backpressure at
the output port. The emitter never waits on the binned path, so the queues
cannot deadlock. Tasks on the stack cover disjoint ranges of more than 64
records, so the stack never holds more than 31 of them.

A range's last row is issued only when the split unit's snapshot will be free
as that row reaches the bins, and only one last row is in flight at a time.
Rows of a later range may follow at once, since the bins clear in the edge
that fills the snapshot.

4 Tree rules
============

The tree depends only on the records, as given in the interface document
(tree rules). Node indices follow the record order. The root is node 0, an
internal left child takes the index of its last record and an internal right
child the index of its first record, so every index from 0 to N-2 is used
once and the output order is free.

The SAH cost of a boundary is the left box's surface area times the left
count plus the same for the right. The surface area is ex*ey + ey*ez + ez*ex
on 12-bit extents, a 26-bit value. Multiplied by a count of up to 2,048 and
summed it needs 39 bits, and the split unit carries exactly that width, so no
cost saturates. Ties go to the lower boundary and a boundary with an empty
side is never chosen. Because the binned prefix is that of the range's first
and last keys, the first record falls in bins 0 to 7 and the last in bins 8
to 15, and a valid boundary always exists.

A range whose keys are all equal is split at its midpoint. In the binned path
its records are sorted into bin 0 (first half) and bin 15 (second half), so
the ordinary boundary search returns the midpoint. In the emitter each run of
equal keys is re-read once its length and its side are known, and its
subtree is emitted by the midpoint rule with a stack of at most 7 entries.

5 Budgets
=========

5.1 Split decision latency
--------------------------

The latency of a binned decision counts the cycles from the one in which the
read scheduler issues the range's last row (counted as 1) to the one in which
the last child task is written, inclusive. For the root binned on arrival it
starts in the cycle in which the ingest sends the end of the root range. The
split unit measures it for every task, keeps the worst value of the job in
``SPLIT_MAX`` and asserts the bound of 40 cycles. The planned stages are given
in the following table.

=================================================  ======
Step                                               Cycles
=================================================  ======
issue, bank channel, macro, read register          3
transport register at the merge tree               1
segmented min/max tree                             3
bin accumulate and snapshot                        1
sweeps from both ends, one boundary a cycle        15
cost pipeline, compare and child tasks             8
two queue writes                                   2
Total (40 allowed)                                 33
=================================================  ======

5.2 Job time
------------

The job time for the workload of the job time target (section 2) is planned
in the following table. SAH splits on 16 bins are not exact halves, so about
45 tasks are binned and about 45 ranges go to the emitter. The emitter sets
the pace once the first range of 64 or fewer is reached, and the binned path
works beside it.

==========================================================  ======
Phase                                                       Cycles
==========================================================  ======
ingest, one beat a cycle                                    1,024
root decision                                               33
descent to the first linear range                           360
linear emission of about 2,000 nodes at 0.86 a cycle        2,330
emitter waits for ranges and banks                          150
output drain                                                20
Total (4,600 allowed)                                       3,917
==========================================================  ======

The reference model gives its own estimate for each test case, and the
testbench prints the measured figure.

5.3 Lanes
---------

``LANES`` sets how many records of a binned row the merge tree takes in a
cycle. The RTL supports 4 and 8, the powers of two that divide the row of
eight banks. The cell counts of the first synthesis at each setting and the
workload's job time are given in the following table (synthesis with unit
borders kept, the testbench's workload case).

=======  ======  ======  ==========  =============
LANES    Cells   Flops   Job cycles  Split cycles
=======  ======  ======  ==========  =============
8        70,953  20,170  3,915       31
4        65,422  19,617  4,361       32
=======  ======  ======  ==========  =============

``LANES`` is set to 4, which comes nearest the planned 50,000 cells and
still meets the 4,600-cycle job time with 239 cycles to spare. With 4 lanes
a binned row is merged in two halves and binned rows issue at most once every
two cycles.

5.4 Planned size
----------------

The first estimate of about 50,000 cells is corrected to about 64,000 cells
with 19,617 flip-flops. The estimate counted logic and registers but not the
inverters that the cell library adds behind registers. Every ASAP7 flip-flop
that the flow maps to, and every scan flip-flop, has only an inverted output,
and synthesis keeps each register's own polarity so that the equivalence
proofs can match registers by name. In the synthesized netlist of the frozen
RTL with the emitter change of section 9 (63,709 cells), 10,875 inverters are
driven directly by a flip-flop's output, and 11,249 sit next to a flip-flop on
its input or output. Without them the block would be about 52,500 cells, near
the first estimate. The count by unit is given in the following table, from a
synthesis that keeps every unit's borders (``make synth-units``), which
optimizes less across units than the flat netlist of the flow.

==================================  ======  ======  ========
Unit                                Cells   Flops   Area um2
==================================  ======  ======  ========
linear emitter (``u_emit``)         18,630  7,184   3,319.7
split unit (``u_split``)            12,123  3,138   1,962.5
bins (``u_bins``)                   9,741   1,424   1,293.0
merge tree (``u_merge``)            7,181   2,594   1,121.4
record banks (``u_bank0`` to 7)     8,257   2,416   12,174.2
node assembler (``u_node_asm``)     3,435   989     1,408.5
ingest (``u_ingest``)               2,755   959     412.1
task queue (``u_queue``)            1,888   475     812.1
registers (``u_regs``)              528     131     74.4
read scheduler (``u_read_sched``)   502     152     73.9
memory test controllers (two)       562     151     80.4
reset pipeline and top level        110     4       10.3
Total                               65,712  19,617  22,742.7
==================================  ======  ======  ========

Areas include the macros of each unit. The emitter is larger than the plan's
11,000 because its 30-entry open-node stack and 42-entry run queue are
registers (7,184 flip-flops with their inverters), and the cell count follows
the register count in every unit.

6 Memories and memory test
==========================

The 22 macros are listed in the following table. The kit's access time is
218 ps and its views are typical only, so sign-off derates the macros by 10%.

=============================  =========================  =====  =========================  ==================
Use                            Kit macro                  Count  Wrapper                    Test controller
=============================  =========================  =====  =========================  ==================
record banks, low/high halves  ``fakeram_256x64``         16     ``sram_sp_256x64``         ``u_mbist_bank``
binned stack, linear FIFO      ``fakeregfile_128x64``     2      ``sram_1r1w_128x64``       ``u_mbist_queue``
node staging                   ``fakeregfile_64x64``      4      ``sram_1r1w_64x64``        ``u_mbist_queue``
=============================  =========================  =====  =========================  ==================

Every macro input is registered in the macro's own channel and passes the
collar's multiplexer after that register, and every read is captured by the
collar. The project's own simulation models replace the kit's, which OR new
data into the old word and give the 1R1W macros the wrong ports. They take
faults from a testbench package (stuck-at, transition, idempotent coupling
between words and address decoder faults, several at once), so that the
memory test can be shown to find each fault class that March C- finds.

Each collar registers the controller's broadcast (operation, address and one
background bit), drives its macro in test mode, blocks its enables at
addresses beyond its own depth and while ``scan_en`` is high, compares its
read data locally and returns one registered fail bit. The two controllers run
March C- (10 operations a word) in parallel. The bank controller takes 2,560
operations for 256 words and the queue controller 1,280 for 128 words, so a
test takes about 2,600 cycles against 6,000 allowed. The first fault is kept
with its macro number and address.

7 Clock, reset and test
=======================

7.1 Clock
---------

One clock tree serves all flip-flops, the clock gates and the 22 macros. A
macro's hold requirement is a flat 50 ps at every corner, and the channel
register to macro pin path is short, so each macro's clock must arrive at
least 45 ps before the clock of its channel registers at FF. The offset shrinks
with the buffers' delay from SS to FF, so it is set at FF, about 75 ps at SS.
The macro input paths keep about 650 ps of setup slack at SS (an estimate,
since the macros' timing views are typical only), which pays for the early
macro clock. Port registers lie within 30 ps of the mean clock
arrival, and the tree's skew, insertion delay and macro offsets are reported
by the project's own script.

Clock gates are ICG cells behind the ``cell_clock_gate`` wrapper, with
``scan_en`` as test enable.

7.2 Reset
---------

``rst_n`` is registered twice and then fans out as a synchronous reset. The
ports follow it with the latency given in the interface document (clock and
reset), and the minimum reset length is one cycle. The ASAP7 scan flip-flop
has no asynchronous reset, so every reset in the block is synchronous.

7.3 Modes
---------

The timing modes are defined in the following table.

========  ========  =============================================  ======================
Mode      Clock     Case analysis                                  Checks
========  ========  =============================================  ======================
func      943 ps    ``scan_en`` 0, collar selects at function      setup SS, hold SS, FF
mbist     943 ps    ``scan_en`` 0, collar selects free             setup SS, hold SS, FF
shift     5 ns      none, ``scan_en`` free with its input delay    hold SS and FF, setup
========  ========  =============================================  ======================

``scan_en`` is left free in ``shift``, so its own net, the shift paths and
every gated register are timed. An ICG whose test enable is held at 1 passes
no clock edge in the timer, so holding it would leave the gated registers
untimed. The collar selects are free in ``mbist``, so both the function and
test paths to the macros are timed there. The flow repairs with one
constraint file at 943 ps with ``scan_en`` and the collar selects free.

7.4 Scan
--------

Flip-flops are replaced by scan flip-flops after the floorplan and stitched
by location after global placement into 16 chains whose lengths lie within
5% of each other. The ASAP7 scan flip-flop has only an inverted output, so
the chain order file records each inversion.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 3:2 rectangle with the long edge north, sized for 52%
utilization of standard cells and macros at the floorplan. The 22 macros
cover 12,734 um2 (16 x 702.2, 2 x 280.9 and 4 x 234.1). With the plan's
8,500 um2 of cells the core is (8,500 + 12,734) / 0.52 = 40,834 um2, about
247 um by 165 um. The outline was recomputed from the synthesized netlist
and is fixed at RTL freeze (section 9).

8.2 Placement of the units
--------------------------

Each record bank is a unit of two macros facing each other across a 20 um
channel. The low half is mirrored so that both pin edges face the channel,
and the channel holds the bank's registers and collars. A unit is 2 x 16.72 +
20 = 53.4 um wide and 42 um tall. The first placement of the units is given
in the following table.

===================================  ==============================================
Region                               Contents
===================================  ==============================================
south row, west and east of centre   banks 0, 1 (west) and 6, 7 (east), flush with
                                     the south edge
south centre gap                     south pins, register block, memory test
                                     controllers
west column above the south row      banks 2, 3
east column above the south row      banks 4, 5
centre                               read scheduler, merge tree, bins, split unit,
                                     task queue macros, emitter
north band                           ingest under the ``in_data`` pins (west half),
                                     node staging macros and output slice under
                                     the ``out_data`` pins (east half)
===================================  ==============================================

The eight lane buses, 128 bits each, run from the bank channels to the merge
tree in one registered cycle, over the macros on M5 to M7. The write bus from
the ingest to the banks has one register stage in the centre. Macros keep R0
or MY, sit on the placement grid, have halos, and leave no channel under
14 um, since rows there get no taps. Macros side by side that do not abut
leave at least one M4 pitch (48 nm) between them, and the queue macros sit
where an M5 track lies 12 to 18 nm inside their pin stubs, which the router
needs to reach them.

8.3 Pins and power
------------------

The north edge carries the 516 stream pins in the interconnect's fixed order,
about 0.48 um apart over the 247 um edge. The register port, scan and memory
test pins, clock and reset sit on the south edge in the centre gap.

Signals use M1 to M7. The power grid uses M1 and M2 rails, M5 and M6 straps
(also over the macros, to reach their M4 supply pins), and M8 and M9 straps
that carry the block's supply pins. Static IR drop is held to 3% per rail. The
macros account for 16 x 1.2 + 6 x 0.8 = 24 mW in the analysis.

9 RTL freeze and outline
========================

The RTL is frozen at commit 5618bc7 (``LANES`` = 4), the RTL of the first
whole sign-off run. A later change to the RTL needs a reason from a report,
a review or a failing test, named in its commit. One change has been made
since: the equivalence report showed two reads in the linear emitter that
could pass the end of their arrays (the run queue's head entry and the item
queue's shift), so the proof had to let unknown bits of the reference take
any value. Both reads now select only entries that exist (commit 206e367),
with no change of behaviour at the ports.

The outline for the frozen netlist is given in the following table. The flow
prints the same derivation at every floorplan, from the netlist that it reads
(63,687 standard cells after the emitter change, against 64,229 at the
freeze), and keeps the outline fixed.

=========================================  ==================
Item                                       Value
=========================================  ==================
standard cells (63,687)                    10,202 um2
scan flip-flops over plain ones (19,617)   1,430 um2
macros (22)                                12,734 um2
core needed at 52% utilization             46,857 um2
core (rows and macro pins on 2.16 um)      267.84 x 177.12 um
die (2.16 um margin)                       272.16 x 181.44 um
utilization at the floorplan               51.4%
=========================================  ==================

The status of the implementation, the measured figures and the runs that
produced them are kept in the README and the run records.

10 Speed grade 1g2
==================

The engine's faster bin needs the same block at 1.20 GHz. Speed grade 1g2
is built from the same RTL (``LANES`` = 4) and drops into the same place as
release 1.0, so its outline, pin order, layers and port functions are those
of 1.0. The netlist is synthesized again for the shorter period, and the
layout, clock tree and repair are the grade's own. ``make GRADE=1g2``
builds it into ``build/1g2``, and its sign-off configuration is
``kenitra_bvh_1g2``.

The targets of the grade are listed in the following table. Items that are
not listed are those of section 2.

==========================  ===========  ===========  ==========================================
Item                        1.0          1g2          Reason
==========================  ===========  ===========  ==========================================
Core clock, func and mbist  943 ps       833 ps       1.20 GHz at SS 0.63 V 100 C, the bin's
                                                      clock
Uncertainty, setup, hold    28 ps, 8 ps  28 ps, 8 ps  same clock source and tree method
OCV derate                  5%           5%           same process and corners
Scan shift                  5 ns         5 ns         the tester's shift clock does not change
North port budgets          377 ps       333 ps       40% of the period, as in 1.0, since the
                                                      neighbour closes at the same clock
South port budgets          470 ps       415 ps       the same share of the period as in 1.0
Macro power, 256x64, 1R1W   1.2, 0.8 mW  1.36,        stated power scaled with the clock
                                         0.91 mW      (943/833)
Static IR drop              3% per rail  3% per rail  same supply and top
SLVT share                  25%          25%          same leakage budget
Outline, pins, layers       section 2    unchanged    drop-in for 1.0 (die 272.16 x 181.44 um,
                                                      49,381 um2, same pin order file)
Cells                       100,000      100,000      same ceiling
Job, split, memory test     4,600, 40,   4,600, 40,   the same RTL, so the same cycle counts;
                            6,000        6,000        each cycle is shorter
Scan                        16 within    16 within    same tester
                            5%           5%
==========================  ===========  ===========  ==========================================

Setup closes at SS with OCV in ``func`` and ``mbist``, and hold closes at
SS and FF in every mode, as for 1.0. The modes of section 7.3 are the same,
with the core clock at 833 ps in ``func`` and ``mbist``. The testbench of
1.0 runs unchanged at the grade's period.


11 Child counts (revision 0x02)
===============================

The engine's refit and treelet passes read the number of records under each
child of a node, so that they need not walk a subtree to find it. Revision
0x02 of the node format carries these counts in node bits 208:198 (left)
and 219:209 (right). A count is the number of records in the child's range
(1 for a leaf, at most 2,047), and the single node of a one-record job
carries a left count of 1 and a right count of 0. ``ID`` reads 0x02 in bits
15:8 (0x4B42_0204), so that software can tell the formats apart. The
interface document gives the format.

The change is an ECO on the released layouts. The sources in ``rtl/``,
``tb/``, ``tests/`` and ``model/`` stay those of release 1.1, so that they
rebuild the netlists and layouts of releases 1.0 and 1.1. The change is
held in ``eco/counts/`` as three patches (RTL; bench, model and case
generator; cases that only revision 0x02 needs), which ``make ECO=counts``
applies to a copy of those sources in its build folder. The counts are
formed as follows.

* The split unit takes the left and right counts of the chosen boundary,
  which its child tasks already carry.
* The linear emitter takes each child's size from the record indices of the
  subtrees that it joins: the right child (or both children of a direct
  close) from its first and last record, and a popped node's left child from
  the distance between the left subtree's first record and the right
  child's first record. A linear range holds at most 64 records, so the
  differences are taken on the low seven index bits, and an assertion holds
  every subtree of the walk inside that width.
* Both feed 22 more bits of the node assembler's write register, staging
  slice 3 and the output slice with its skid register.

The job, split and memory test cycle counts do not change, since no control
path waits on the counts.

Both released layouts take the change as a functional ECO on their routed
databases (``make ECO=counts``, with ``GRADE=1g2`` for the grade). A patch is
computed from the released and the new netlist, which the same synthesis
script writes, and is placed and routed into the released layout without
moving any of its cells. The configurations ``kenitra_bvh_counts`` and
``kenitra_bvh_1g2_counts`` sign each revision off against its grade's
limits, with a frozen-layout check against the released database. The run
records give the patch, its cells and its timing.

12 Compact derivative
=====================

Every square micron of the block is paid eight times in the engine. The
compact derivative is release 1.0's netlist (``LANES`` = 4, the same
synthesis) and function in a smaller outline, with every target of
release 1.0 kept and more hold margin. ``make VARIANT=compact`` builds it
into ``build/compact`` from the netlist in ``build/synth``, and its
sign-off configuration is ``kenitra_bvh_compact``.

The targets that differ from section 2 are listed in the following table.
Items that are not listed, the pins and their order, port budgets, modes,
layers, grid limits, scan and cycle counts among them, are those of
section 2.

==========================  ==================  ==================  ========================================
Item                        1.0                 Compact             Reason
==========================  ==================  ==================  ========================================
Die area                    49,381 um2          40,000 um2 at most  area recovery; a 3:2 rectangle with the
                                                                    long edge north, as for 1.0
Hold, every mode, SS, TT    0 ps                +10 ps              1.0's thinnest margin (+4.4 ps at FF),
and FF                                                              raised for the top's flat timing
Utilization                 52% at the          follows from the    the outline sets it
                            floorplan           outline
==========================  ==================  ==================  ========================================

12.1 Outline
------------

The outline is the largest 3:2 die in whole macro grid steps (2.16 um)
whose area stays within 40,000 um2, with the margin of one step around
the core that 1.0 has. ``flow/outline.tcl`` prints the derivation at
every floorplan, given in the following table.

=========================================  ==================
Item                                       Value
=========================================  ==================
standard cells (63,687)                    10,202 um2
scan flip-flops over plain ones (19,617)   1,430 um2
macros (22)                                12,734 um2
core (73 grid steps high)                  238.68 x 157.68 um
die (2.16 um margin)                       243.00 x 162.00 um
die area                                   39,366 um2
utilization at the floorplan               64.7%
=========================================  ==================

One more grid step gives a die of 246.24 x 164.16 um, 40,423 um2.

12.2 Floorplan
--------------

All eight banks feed the merge tree's transport register and take the
ingest's write bus, so the bank units ring the centre at equal reach as
in 1.0. The outline changes the rest, as given in the following table.

===================================  ==============================================
Region                               Contents
===================================  ==============================================
south row                            banks 0, 1 (west) and 6, 7 (east), flush with
                                     the south and side edges
south centre gap, 24.6 um            south pins, register block, memory test
                                     controllers
west and east columns                banks 2, 3 and 5, 4, up to 129.6 um
centre                               read scheduler, merge tree, bins, split unit,
                                     task queue macros, emitter
north band, 28.1 um                  ingest under the ``in_data`` pins (west);
                                     node staging macros in the north-east corner
                                     above bank 4, flush with the east edge, under
                                     the ``out_data`` pins
===================================  ==============================================

Four bank units take 214.1 um of the 238.7 um core width, which leaves the
south gap 24.6 um wide (36 um in 1.0). Three units stack to 129.6 um,
which leaves a north band exactly as tall as a staging macro, so the
staging macros move from the centre of the band to its north-east corner.
The rules of section 8.2 for macros, channels and gaps hold unchanged.

The power grid is that of 1.0 with M5 straps at a 1.35 um pitch over
every macro, as in the speed grade, so that each M4 supply pin of a
staging macro is crossed about six times per net. Scan chains keep each
clock branch's flip-flops together, so that a shift path crosses between
gated branches only where a chain passes from one branch to the next.
After routing, a last hold repair buffers every endpoint under 16 ps on
the extracted wires, a margin that allows for the sign-off's extraction
reading up to 5 ps below the flow's.

13 Power-recovery derivative
============================

The block is one of eight builders in the engine, so its power is paid
eight times. The power-recovery derivative is release 1.0's function at
943 ps in the compact derivative's outline, pins and floorplan (section
12), with clock gates added where the workload's power showed a reason.
``make VARIANT=lp`` applies ``variant/lp/1_rtl.patch`` to a copy of the
RTL in ``build/lp/src``, synthesizes the copy into ``build/lp/synth`` and
lays it out into ``build/lp`` with the compact derivative's settings. Its
sign-off configuration is ``kenitra_bvh_lp``. The RTL in ``rtl/`` is
unchanged, so every released netlist stays as it was.

The only target that differs from section 12 is given in the following
table.

==========================  ==================  ==================  ========================================
Item                        Compact             Low power           Reason
==========================  ==================  ==================  ========================================
Workload power at TT        130.7 mW            117.6 mW at most    the compact derivative's less 10%, on
                            (measured)                              the same workload, corner and macro
                                                                    power figures
==========================  ==================  ==================  ========================================

13.1 Where the power goes
-------------------------

The kit's macro views charge 1.345 pJ at every edge of each macro clock
pin, whether or not the macro is enabled, so a 256x64 macro draws 2.86 mW
and a 1R1W macro, with its read and write clocks, 5.71 mW at 943 ps. In
the compact derivative the macros' clock pins drew 80.1 mW of the 130.7
mW, while the bank macros were enabled in 40% of the cycles of the
workload, the staging macros in 47% and the queue macros in 1%. The
fixed macro figures of the limits (24.0 mW) are added to every
configuration alike. The flip-flops drew 11.3 mW, 6.2 mW of it in the
4,465 flops on the free-running tree, and the clock tree 6.1 mW. The
breakdown is kept in the runs (run 28).

13.2 Clock gates
----------------

The derivative adds the clock gates listed in the following table. Each
is a ``cell_clock_gate`` with ``scan_en`` as its test enable, so every
gated clock runs during shift.

==========================================  =====  =======================  ==========================================
Gate                                        Count  Enable                   Clocks
==========================================  =====  =======================  ==========================================
``sram_sp_256x64.u_clock_gate``             16     ``ce``                   the bank macro
``sram_1r1w_*.u_read_gate``                 6      ``ren``                  the read clock of a queue or staging macro
``sram_1r1w_*.u_write_gate``                6      ``wen``                  the write clock of a queue or staging macro
``mbist_collar.u_read_gate``                22     ``read_pending``         the collar's read register (64 bits)
``bvh_task_queue.u_stk_write_gate``         1      ``stk_spill``            the stack macro's write address and data
``bvh_task_queue.u_fifo_write_gate``        1      ``fifo_write``           the FIFO macro's write address and data
==========================================  =====  =======================  ==========================================

A macro neither reads nor writes in a cycle whose enable is low, and its
read data holds, so a gated macro clock changes nothing at its pins. The
enable is the one that the collar drives into the macro, in the function
and in the memory test alike. The collar's read register loads only when
``read_pending`` is high in release 1.0 as well, so its gate stops the
clock only where the register holds.

The queue's write address and data registers loaded every cycle in
release 1.0. In the derivative they load only on a spill to the stack
macro (``stk_spill``) or a write to the FIFO macro (``fifo_write``), and
between loads they hold a value that release 1.0 would have replaced.
That value is never written: the macro's write enable is the same
condition registered (``stk_wen_q``, ``fifo_wen_q``), so every macro write
takes the address and data loaded in the cycle before it. In the memory
test the collar writes the controller's data and address instead of
these registers. The unit test of the gates (``make lp-gates``) compares
both registers with copies of release 1.0's at every macro write.

13.3 Clock tree
---------------

Each macro's gate stands where release 1.0's macro clock buffer stood,
beside the macro's clock pins, and the tap buffer that feeds it hangs on
the register tree at a point that leads the macro's channel registers by
55 to 85 ps at FF, as in the compact derivative. The netlist's gate takes
about 60 ps at FF into the 25 fF clock pin, which left no point within
reach with the 45 ps lead that section 7 asks for. The layout therefore
sizes the macro gates up to the kit's strongest clock gate, which takes
about 17 ps, against 10 ps for the buffer.

14 Spare cells and metal revisions
==================================

A late fix should cost metal masks only, so that wafers already started
keep their base layers. ``kenitra_bvh_lp_spare`` is the power-recovery
derivative (section 13) with spare cells and a metal-programmable revision
field designed in, and ``kenitra_bvh_lp_metal`` is its metal revision 1, a
metal-only ECO on its routed database. Both keep every target of section 13.
``make VARIANT=lp_spare`` applies ``variant/lp/1_rtl.patch`` and
``variant/lp_spare/1_revision.patch`` to a copy of the RTL, synthesizes it
into ``build/lp_spare/synth`` with the same script and lays it out with the
power-recovery derivative's settings, the spare cells and the revision
field added. Every released netlist and layout stays as it was.

14.1 Spare cells
----------------

The spare cells stand in clusters, one cluster in each tile of a grid of 15
columns by 10 rows over the core (15.91 um by 15.77 um), so that a register
is at most about 11 um from its tile's centre. A cluster is one run of
cells in a placement row (6.75 um), placed at the free run nearest its
tile's centre within the tile. Where the tile has no free run that long
(a narrow channel beside a macro, say), the cluster is split into two
halves, each at the free run nearest the centre. A tile with no room for
either half (under a macro) has no cluster, and the registers nearest to
it are served by a neighbouring tile. The layout check holds every
register within 15 um of a cluster cell on the placed design, and reports
the worst one.

==========  =====  ===================  ==============================================
Type        Count  Cell                 Reason
==========  =====  ===================  ==============================================
inverter    2      ``INVx2``            polarity of a net or a register output; with
                                        the mux, the inverted select
NAND2       2      ``NAND2x2``          decodes and AND terms, the commonest patch gate
NOR2        2      ``NOR2x2``           OR terms and terms of active-low signals
AOI21       1      ``AOI21x1``          a set or clear term on a next state in one cell
OAI21       1      ``OAI21x1``          the same term with the other polarity
XOR2        1      ``XOR2x2``           compares, parity and toggles
buffer      1      ``BUFx4f``           a net across the cluster's reach, or a hold
                                        delay
mux         1      ``AO22x2``           a two-way select with one inverter, since the
                                        kit has no mux cell
scan flop   1      ``SDFHx2``           a new state bit, which a metal change can also
                                        stitch into a chain
tie low     1      ``TIELOx1``          holds every input of the cluster at 0
tie high    1      ``TIEHIx1``          a constant 1 for a patch; its output is open
==========  =====  ===================  ==============================================

Cells are x2 where the kit has an x2 and x1 otherwise (AOI21 and OAI21,
whose smaller sizes are the xp cells barred in the whole block), so that a spare drives a routed net of
about 30 um, twice a cluster's reach. The twelve cells apart from the ties
count as spares, and the plan asks for at least 1% of the placed cells.

Every input of a spare, the flop's clock, scan input and scan enable
included, is tied to the cluster's tie-low cell, and every output is open.
A spare's name gives its tile and type (``spare_CC_RR_TYPE_N``, with column
CC and row RR from the south-west in two digits each), and every script finds the spares by a query on
``spare_*``. They are inserted after the power grid, fixed in place before
global placement, and connected to the supply rails with the other cells.
Every spare gate, tie and tie net is marked dont-touch, so no repair,
resizing or buffer removal changes them. A metal revision lifts the mark
from the cells and nets that its patch reconnects, since the database
refuses a connection to a dont-touch cell or net, and sets it again
after. The spare flop is not marked,
because the tree builder stops on a dont-touch flop. Its clock is tied, so
no clock tree reaches it, it drives nothing, so no repair sizes it, and the
scan stitching leaves out every ``spare_*`` flop.

A spare flop never sees a clock edge, so its output stays unknown in the
four-state reset simulation. This is allowed, because the output drives
nothing and no port or register can read it. The reset behaviour of the
interface document covers the RTL's registers, which the spares are not. A patch that uses a spare
flop connects its clock to a leaf of the tree and its data to the patch,
and takes its reset from the patch's logic, since every reset of the block
is synchronous.

14.2 Revision field
-------------------

``REVISION`` (address 0x20, interface section 4.3) reads bits 3:0 from four
``cell_revision_bit`` wrappers in the register block. Each wrapper holds a
tie-low and a tie-high cell, and its parameter chooses the one that drives
the bit, so both cells are in the netlist and the layout whatever the
value. The cell that drives nothing is kept in synthesis by a keep
attribute. Both cells and the bit's net are marked dont-touch ahead of the
floorplan, because its dead-logic removal would delete the open cell and
its tie fanout repair would replace the other by a new tie beside each
load. The layout fixes each pair side by side
in the south centre gap beside the register block before global placement.
A metal revision changes a bit by moving its net from one cell of the pair
to the other, which is a change of metal and vias alone.

In the base every bit is 0, so the field reads 0 and the block behaves at
its ports as releases 1.0 to 1.4 do, where 0x20 also reads 0. The base's RTL
differs from the power-recovery derivative's only in the decode of 0x20.

14.3 Metal revision 1
---------------------

Metal revision 1 makes ``STATUS.DONE`` clear on a write of 1 and sets
``REVISION`` to 1 (interface section 4.3). It is an ECO by the project's
ECO rule: the base's RTL and scripts stay as they are, and the change is
``eco/metal/*.patch`` on a copy of the base's sources (RTL, and the bench,
model and cases on a copy of the bench), which ``make VARIANT=lp_spare
ECO=metal`` makes in ``build/lp_spare/eco_metal/src``. The revision is built
in the following steps.

1. The patched copy is synthesized with the same script.
2. The netlist difference is computed from the base's and the revision's
   synthesized netlists (``scripts/spare_patch.py``). Registers keep their
   names, so each register whose next state differs, and each revision bit
   whose driver differs, is found by name, and the new logic of its input
   is expressed over nets of the base's routed netlist that carry the same
   values.
3. Where a new next state only narrows or widens the old one, it is built
   as the old state ANDed or ORed with a term of a few layout nets, and
   each such term is proved over the cones of both netlists by an SMT
   solver before it is used. The new logic is re-expressed in the spares'
   cell types, within the cluster nearest the register where its types
   allow, and each gate takes the nearest free spare of its type. The
   patch is a list of pin connections only: no cell is added, moved or
   resized.
4. A scripted stage (``flow/eco_metal.tcl``) starts from the base's saved
   routed database, makes the connections, removes the wires of the nets
   that changed and routes them again, keeping every other wire. The fill
   and every cell stay where they are, and the flow's final report and GDS
   follow.

The revision's sign-off configuration holds the base layers, pins, pin
order, outline and clock tree frozen against the base's routed layout, with
M8 and M9 unchanged. Its run record gives the spares used and left, the
nets and layers that changed and so the masks that the fix costs, and the
worst paths through the patch before and after.

15 Wide-bank derivative
=======================

A record is 128 bits wide, and release 1.0 builds each record bank from
two 256x64 macros that every access clocks together. The kit's single-port
``fakeram_256x128`` holds a whole bank in the outline of two 256x64 (16.72 x
84.0 um, 1,404.5 um2), and its view gives the same 218 ps access, the same
1.345 pJ at each clock edge and the same 0.129 mW leakage as the 256x64. The
wide-bank derivative ``kenitra_bvh_wide`` is the spare-cell base (section
14) with each bank on one such macro, so it has 14 macros instead of 22,
half the bank macros' clock edges and eight fewer memory test collars, in
the same macro area. ``make VARIANT=wide`` applies the power-recovery
derivative's and the spare-cell base's patches and then
``variant/wide/*.patch`` to a copy of the RTL, the bench and the test cases
in ``build/wide/src``, synthesizes the copy into ``build/wide/synth`` and
lays it out into ``build/wide``. The frozen sources and every released
configuration stay as they are. ``REVISION`` reads 0.

The targets are those of section 13 but the workload power, as given in
the following table.

==========================  ==================  ==================  ========================================
Item                        Spare-cell base     Wide-bank           Reason
==========================  ==================  ==================  ========================================
Workload power at TT        77.9 mW             70.1 mW at most     the spare-cell base's less 10%, on the
                            (measured)                              same workload and corner
Macro power for the drop    1.2 mW per 256x64   2.4 mW per 256x128  the same power per bit
analysis
==========================  ==================  ==================  ========================================

Ports, pin order, the register map, job time, the split decision and the
16 scan chains are unchanged. Only the macro numbers of the memory test
differ (interface section 9.3).

15.1 Memories
-------------

The derivative's macros are listed in the following table.

=============================  =========================  =====  =========================  ==================
Use                            Kit macro                  Count  Wrapper                    Test controller
=============================  =========================  =====  =========================  ==================
record banks                   ``fakeram_256x128``        8      ``sram_sp_256x128``        ``u_mbist_bank``
binned stack, linear FIFO      ``fakeregfile_128x64``     2      ``sram_1r1w_128x64``       ``u_mbist_queue``
node staging                   ``fakeregfile_64x64``      4      ``sram_1r1w_64x64``        ``u_mbist_queue``
=============================  =========================  =====  =========================  ==================

A bank's channel registers, its one collar (128 bits) and the macro's
clock gate on ``ce`` are as in the spare-cell base, and the collar's fail
bit goes to bit b of the bank controller's fail vector. The bank controller
tests 8 macros of 256 words and the queue controller 6 of 128 words, both
with the same March C- and the same latency as before, so a test still
takes about 2,600 cycles. The bank controller reports macro numbers 0 to 7
and the queue controller 8 to 13. The bench's copy carries a 256x128 model
that takes the faults of the same package, which is widened to 128-bit
words. It faults every one of the 14 macros with each of the four
classes, at bits in both halves of a bank word: stuck-at and transition
faults with the pairs in run ``mbist_fault``, and coupling and decoder
faults in run ``mbist_classes``, 56 tests in all, since a test reports
only its first fault.

15.2 Where the power goes
-------------------------

The expected change of each class, worked out from the spare-cell base's
breakdown (run 33, 77.93 mW) before the layout, is given in the following
table. A macro clock pin draws 2 x 1.345 pJ a cycle, 2.85 mW at 943 ps,
and a bank macro's clock runs on 40.2% of the workload's edges.

=====================================  ==============  =====================================================
Class                                  Expected mW     Basis
=====================================  ==============  =====================================================
bank macro clock pins                  -9.17           8 of 16 gated macro clocks, 8 x 2.853 x 0.402
macro leakage                          -1.03           8 macros of 0.129 mW fewer (the views' figure)
bank collars                           -0.05           8 broadcast registers and compares fewer; the read
                                                       registers are gated and keep their width
macro clock gates and tree             -0.06           8 gates and their taps fewer
macro data pins                        0.00            0.013 pJ a pin toggle; the same data bits
total                                  -10.3 (67.6)    against 70.1 allowed
=====================================  ==============  =====================================================

The release run measured 66.7 mW, 11.2 mW less, of which 10.3 mW in the
macros' views; the tree rebuilt on the new floorplan and the collars'
registers gave the rest (release history, release 1.6; run 43).

15.3 Floorplan
--------------

An 84.0 um macro stands once in the compact outline's 157.7 um core
height, since two would need 168 um before halos, so the spare-cell base's
bank columns cannot be reused. A bank unit is two bank macros facing each
other across the 20 um channel, which holds both banks' channel registers
and collars, 53.44 um wide and 84 um tall, the west macro mirrored so that
both pin edges face the channel. Four units and the 24.92 um gap between
units 1 and 2 take the core width exactly, as in the compact derivative's
south row.
The data flow runs from the ingest under ``in_data`` (north-west) to the
eight banks, from bank i to lane i of the merge tree, then to the bins,
the split unit and the queue, and from the node assembler through the
staging macros to ``out_data`` (north-east). Two floorplans follow from it
and are judged at placement and global route: first by global route
overflow, then by the worst setup slack after placement, then by the wire
length, with the congestion map read for the hot regions.

==========  ==========================================  ==========================================
Region      A: south row                                B: north row
==========  ==========================================  ==========================================
banks       units 0-1, 2-3 west and 4-5, 6-7 east of    the same four units and gap flush with the
            the south gap, flush with the south edge,   north edge under the stream pins, which
            each bank under its lane                    reach the logic over the macros on M5 and
                                                        M7
south gap   south pins, register block, controllers     south pins, register block, controllers
            (24.6 um between units)                     (the whole south band)
logic       a band 73.7 um tall above the row: merge    a band 73.7 um tall below the row: ingest
            tree and bins in the centre, split and      under the west units, merge tree, bins,
            queue beside them, ingest north-west,       split and queue in the centre, node
            node assembler north-east                   assembler under the east units
queue       pair in the centre of the band              pair in the centre of the band
staging     north-east corner under ``out_data``, two   two facing pairs side by side under unit
            facing pairs side by side flush with the    3, flush with the east edge, one grid
            east edge                                   step below the row
==========  ==========================================  ==========================================

Floorplan A keeps the lane reads short and every macro flush with an edge,
but all 1,024 lane bits and the 256-bit write bus cross the band above the
row, where the power-recovery derivative's congestion was highest. B puts
the write bus next to the ingest and the staging macros under the output,
but the stream pins' wires cross the bank row and the lane reads turn
south into the band. The rules of section 8.2 for macros, channels and gaps
hold for both, the power grid is the compact derivative's with the M5
straps over every macro, and the spare-cell plan of section 14.1 is laid
out again on the chosen floorplan with the same grid, mix and reach.

Floorplan B was chosen: it left no global route overflow against four
tracks for A, 13.7 ps of setup after placement against 1.2 ps, and 5%
less wire (runs 38 and 39). Under the bank row no tree point within the
usual reach leads the staging macros' channel registers by 45 ps at FF,
so their taps hang on the root net, which leads them by up to 137 ps;
the derivative's settings allow a tap 120 um away and a lead of up to
125 ps on the flow's estimate (run 42).


16 Scan test
============

The block is tested for stuck-at faults through its 16 scan chains, the
clock, ``scan_en`` and two held inputs. The patterns and their coverage
are worked out from the routed netlist of each configuration by the
project's own pattern generator and fault simulator, which read the kit's
cell functions from its Liberty files at run time. ``make scan-test``
runs the generation, the netlist simulation of the patterns and the
cross-checks of section 16.5 for one configuration. Transition-delay
patterns are not part of this plan.

16.1 Test protocol
------------------

A pattern is loaded into all 16 chains at the 200 MHz shift clock with
``scan_en`` high, while the previous pattern's response is unloaded. Every
chain shifts L times, L being the longest chain (1,227 in release 1.0 and
1,217 in the wide-bank derivative), so the first bits given to a shorter
chain fall out and are not compared. ``scan_en`` then falls, the clock
gives one capture pulse, or three for a memory pattern (section 16.3),
and ``scan_en`` rises before the first shift of the next load. Every
change of ``scan_en`` falls midway between two rising edges 5 ns apart,
and ``scan_out`` is compared midway between rising edges, as in the shift
protocol of the interface document (section Scan). The test opens with
the chain test: three loads without a capture, the first a repeated 0011
and the others two fixed pseudo-random sequences for each chain, each
compared at the unload that overlaps the next load. The ports are held as
given in the following table.

================  ==============================  ==========================
Port              Load and unload                 Capture
================  ==============================  ==========================
``clk``           L pulses at 5 ns                1 or 3 pulses at 5 ns
``scan_en``       1                               0
``scan_in``       the pattern's bits              X
``scan_out``      compared with the response      not observed
``rst_n``         1                               1
``mbist_start``   0                               0
other inputs      X                               X
other outputs     not observed                    not observed
================  ==============================  ==========================

This is the internal test of a block whose ports face its neighbours in
the engine, without wrapper cells, so the faults that only a port can
control or observe count against the coverage. The internal reset comes
from the two registers of the reset pipeline, which are on the chains, so
a pattern can hold the logic in reset or out of it while ``rst_n`` stays
high. While ``scan_en`` is high every collar holds its macro's enables
off (section 6), so shifting never reads or writes a macro. The patterns
write macro words, so the memories hold no defined contents after the
test.

The capture pulses run at the shift clock. Mode ``shift`` creates ``clk``
at 5,000 ps with no case analysis on ``scan_en`` (constraint file
``constraints/shift.sdc``), so every path from register to register or
macro, at ``scan_en`` 0 as well as 1, and ``scan_en`` itself with its
input delay are timed at 5 ns at SS and FF. A capture needs no mode of its
own.

16.2 Fault model and classes
----------------------------

Each input and output pin of every logic cell of the routed netlist can be
stuck at 0 or at 1, one fault at a time. Fill, tap and decap cells have no
pins, and the macros' pins are not fault sites, since the nets on them are
faulted at the logic cells' pins. The faults are collapsed by equivalence
in two steps: an output and the single input that it drives on a net with
one load, where macro pins and ports count as loads, and an input fault
of a one-output combinational cell whose function it turns into one of
the output's faults (an input of an AND held at 0 and its output held at
0, say), read from the cell's Liberty function. Both counts are given.

A fault is observed where it changes a compared bit: a chain register's
value at the unload, or the chain test's bits at ``scan_out``. A path to
a compared register may pass through a macro, from its input pins to its
read data. The classes of the following table are given in this order, so
that a fault takes the first that fits.

=====  ===========================  ===============================================  ==========
Class  Name                         Meaning                                          Coverage
=====  ===========================  ===============================================  ==========
UU     unused                       no path to a compared bit, not even through a    left out
                                    macro (spare cells, a tie cell that drives
                                    only such cells)
TI     tied                         the site is held by tie cells at the stuck       left out
                                    value
BL     blocked                      every path to a compared bit passes an input     left out
                                    that tie cells hold at its controlling value
DI     detected by the chain test   a known bit of the chain test differs in the     detected
                                    generator's three-valued simulation of the
                                    chain test with the fault; a register that no
                                    longer clocks holds an unknown value, so its
                                    chain is shown to differ for both values
DT     detected                     a compared bit of a pattern is known in both     detected
                                    the good and the faulty circuit and differs
RE     redundant                    proved by the solver, in two values with every   left out
                                    load, port and X source free, to change no
                                    compared bit at one pulse, for a fault that
                                    reaches no macro
AU     ATPG untestable              cannot change a known compared bit under the     against
                                    protocol: seen at an unobserved port alone,
                                    held at the stuck value by the held ports, or
                                    proved by the solver for a fault that reaches
                                    no macro
ND     not detected                 none of the above                                against
=====  ===========================  ===============================================  ==========

Test coverage = (DT + DI) / (all − UU − TI − BL − RE), and fault coverage
= (DT + DI) / all. An undecided or timed-out proof leaves a fault in ND,
as does a fault that reaches a macro and that no pattern detects.

16.3 What the generator models
------------------------------

The generator works with three values (0, 1 and X) in the cells' Liberty
functions, as the netlist simulation does in four states, and treats every
capture pulse as one frame of the combinational logic. It stops on a
latch outside a clock gate, a register clocked through an odd number of
inverters or a combinational loop, which the frame model cannot hold.

============================  ==================================================================
Element                       Model in capture
============================  ==================================================================
scan flip-flop                captures SE ? SI : D when its clock pulses, else holds its
                              value; with an X enable it keeps a known value only where that
                              equals the next state; QN gives the inverse
clock gate (ICG)              passes the pulse where ENA or SE (``scan_en``) is 1 in that
                              cycle, blocks it where both are 0, X otherwise
clock tree                    buffers, inverters and clock gates from ``clk`` to each clock
                              pin, traced through the netlist
spare flip-flop               X, since its clock is tied and it is on no chain
macro                         a memory whose words are X at the start of each pattern (see
                              below)
held ports                    ``scan_en`` 0, ``rst_n`` 1, ``mbist_start`` 0
other inputs                  X
============================  ==================================================================

A read returns a known bit only where the read enable and the macro's
clock are known 1 and the address is known, and only where an earlier
pulse of the same pattern wrote that word with a known enable, clock,
address and mask. Any other read gives X, as does a bit written as X.
A read at the edge of a write returns the old word, as the project's
memory models do. A write whose enable or address holds an X makes every
word that it may reach X for later reads, and a read with an X enable
gives X where the old and the new read data differ. A one-pulse pattern
therefore sees the macros' read data as X. A memory pattern has three
pulses: the first writes a word through the channel registers or the
collar, the second reads it back, and the third loads the read data into
the collar's read register, so the nets between each macro and its
channel and collar registers can be tested. Memory contents are not
carried from one pattern to the next, since the generator's expected bits
must not rest on an earlier pattern. The expected responses mask every
bit that is X in the good circuit, and the number of masked bits is
reported for each pattern.

16.4 Generation
---------------

The chain test comes first and settles the DI faults. Random one-pulse
patterns then load every chain with random bits, each set is fault
simulated, and a pattern that detects no fault not yet detected is
dropped. For every macro the solver then finds loads that write a word at
the first pulse and read it back at the second, half of them with the
word's bits chosen at random, and these memory patterns are fault
simulated over three pulses, followed by random three-pulse patterns.
The faults that remain are given to the solver one at a time, over the
fault's cones in the good and the faulty circuit and in the same three
values, and each test it finds is simulated against every fault left;
tests that do not conflict share a pattern. A fault that the solver
cannot detect under the protocol is tried again in two values with every
source free, to tell RE from AU. Last, the unload of the memory pattern
that leaves each macro's read data most known is fault simulated for
every scan enable still stuck at 0 without a test: such a flop loads D
while the response shifts out, and a collar's read register then loads
the macro's read data, which holds while no macro is accessed. A fault
shown there is DT on that pattern. The pattern file's format is given in
the integration notes (section Scan test).

16.5 Checks
-----------

The generator's own tests run in CI on small circuits whose classes are
known by hand: a few dozen cells, a gated register, an X source and a
redundant fault. On the routed netlist of a configuration, ``make
scan-test`` then runs these checks, each of which must pass.

==============================  ==================================================================
Check                           Passes when
==============================  ==================================================================
patterns in simulation          at least 64 patterns spread over the set, the chain test and the
                                patterns of the forced faults, loaded, captured and unloaded
                                through the ports in the netlist simulation (four states, the
                                kit's cell models, the project's memory models), give no
                                mismatch; an X where a known bit is expected is a mismatch
planted change                  the same harness fails on a netlist with one cell's function
                                changed
detected faults forced          at least 100 faults drawn at random from DT, and half as many
                                again from the solver's patterns and from input pins, each forced
                                in the netlist simulation during the capture of the pattern that
                                the generator gives for it, all make the unload mismatch; an
                                input pin is forced on a wire of its own, so that the other loads
                                of its net do not see it
redundant faults                every RE claim rests on a solver proof
coverage                        test coverage at least 98.0%
==============================  ==================================================================

DI, UU, TI and BL claims are not forced in the netlist simulation, so
they rest on the generator's own chain test simulation and structural
trace alone.

16.6 Targets
------------

The stuck-at test coverage must be at least 98.0% of the collapsed faults
on the routed netlist of release 1.0 (``kenitra_bvh``) and of the
wide-bank derivative (``kenitra_bvh_wide``). The uncollapsed figure is
given beside it. The pattern count and the tester time at 200 MHz are
reported without a target. The tester shifts (P + 4) x L times for P
patterns, the three chain test loads and the last unload, and gives one
or three capture pulses a pattern, all at 5 ns.
