.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, registers and behaviour at the block boundary
.. ----------------------------------------------------------------------

==============================
Kenitra-BVH interface
==============================

1 Overview
==========

Kenitra-BVH (top module ``kenitra_bvh``) builds one binary bounding volume
hierarchy at a time from up to 2,048 primitive records that arrive sorted by
a 30-bit Morton key. A job is set up over the register port, its records
stream in on the north input port, and every internal node leaves on the
north output port as one 256-bit beat. Everything that the block does is
visible at the ports and registers described here, and a testbench can be
written from this document and the tree rules of section 8 alone.

All ports are synchronous to ``clk``. There is no asynchronous input.

2 Ports
=======

The ports are listed in the following table. Budgets are the external input
and output delays against the 943 ps period.

================  =====  =====  =====  =======  ==========================================
Port              Dir    Width  Edge   Budget   Function
================  =====  =====  =====  =======  ==========================================
``clk``           in     1      south  --       core clock, 943 ps (shift: 5 ns)
``rst_n``         in     1      south  470 ps   reset, active low, synchronous
``in_data``       in     256    north  377 ps   two records a beat, record 0 in bits 127:0
``in_valid``      in     1      north  377 ps   input beat valid
``in_ready``      out    1      north  377 ps   input beat accepted when both are high
``out_data``      out    256    north  377 ps   one node a beat
``out_valid``     out    1      north  377 ps   output beat valid
``out_ready``     in     1      north  377 ps   output beat taken when both are high
``reg_req``       in     1      south  470 ps   register request, held until acknowledged
``reg_write``     in     1      south  470 ps   1 for a write, 0 for a read
``reg_addr``      in     8      south  470 ps   byte address
``reg_wdata``     in     32     south  470 ps   write data
``reg_ack``       out    1      south  470 ps   one-cycle acknowledge
``reg_rdata``     out    32     south  470 ps   read data, valid while ``reg_ack`` is high
``scan_en``       in     1      south  470 ps   scan shift enable, clock-gate test enable
``scan_in``       in     16     south  470 ps   scan chain inputs
``scan_out``      out    16     south  470 ps   scan chain outputs
``mbist_start``   in     1      south  470 ps   memory test request (level)
``mbist_done``    out    1      south  470 ps   memory test finished
``mbist_fail``    out    1      south  470 ps   memory test found a fault
================  =====  =====  =====  =======  ==========================================

The north edge carries, from west to east, ``in_data[0]`` to
``in_data[255]``, ``in_valid``, ``in_ready``, ``out_data[0]`` to
``out_data[255]``, ``out_valid`` and ``out_ready``. This order belongs to the
stream interconnect and must not change.

Both stream ports follow the usual valid/ready rules. A beat transfers at a
rising edge of ``clk`` at which valid and ready are both high. The block never
withdraws ``out_valid`` or changes ``out_data`` before the beat transfers, and
``in_valid`` is not required to stay high until ``in_ready`` is high. Every
output of the block comes straight from a register.

3 Clock and reset
=================

3.1 Reset timing
----------------

``rst_n`` is sampled by two registers in series before it reaches the logic.
Let E0 be the first rising edge at which ``rst_n`` is sampled low, and R0 the
first rising edge at which it is sampled high again.

* The internal reset is active in the cycles between E1 and R1 (one edge after
  E0 and R0).
* ``in_ready``, ``out_valid``, ``reg_ack``, ``mbist_done`` and ``mbist_fail``
  are low from E1 until at least R1. No transfer can complete at E2 or any
  later edge until the reset ends.
* A beat or register access that completes at E0 or E1 belongs to the job or
  access that the reset aborts. It has no effect after the reset.
* Every register of the block is cleared at the first edge at which the
  internal reset is active (E2), so the minimum reset length is one cycle:
  ``rst_n`` low at a single rising edge. The reset pipeline itself needs no
  defined start state, because two edges with ``rst_n`` low at the first
  fill it.
* The first cycle after the reset ends is the cycle between R1 and R2. A
  request presented in that cycle is sampled at R2 (section 3.2).

3.2 State after reset
---------------------

After reset the block is idle: no job is armed, ``JOB_COUNT`` is 0, every
status flag and counter is 0, and the memory test is idle and armed. The
contents of the memories are undefined and unused. A register request or an
``mbist_start`` that is high in the first cycle after the reset is served as
a new one. A requester that has seen ``reg_ack`` must therefore have lowered
``reg_req`` by that cycle.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase handshake on ``clk``:

1. The requester drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and
   raises ``reg_req``. All four stay unchanged until ``reg_ack`` is seen.
2. The block samples the request at edge A. ``reg_ack`` is high for exactly
   one cycle, the cycle after edge A+1, together with ``reg_rdata`` for a
   read. A write takes effect at edge A+1. A read returns the values that
   the registers hold after edge A.
3. The requester lowers ``reg_req`` once it has seen ``reg_ack``.
4. After an acknowledge, the block takes a new request only once it has
   sampled ``reg_req`` low. A request that is still high in the cycle after
   ``reg_ack`` is therefore never served twice, outside a reset (section
   3.2).

The block is armed (ready to take a request) after reset and after it has
sampled ``reg_req`` low following an acknowledge. With a requester that
lowers ``reg_req`` in the cycle after ``reg_ack`` and raises it again one
cycle later, one access takes four cycles.

``reg_rdata`` is 0 while ``reg_ack`` is low and for writes.

4.2 Register map
----------------

Addresses are byte addresses of 32-bit registers. Any other address reads 0,
and a write to it is acknowledged and ignored, as is a write to a read-only
(R) register. Bits not listed read 0.

=======  ==============  ======  ==============================================================
Addr     Name            Access  Contents
=======  ==============  ======  ==============================================================
0x00     ``ID``          R       0x4B42 in bits 31:16, node format revision in bits 15:8,
                                 ``LANES`` in bits 7:0 (section 6.2)
0x04     ``CTRL``        W       bit 0 ``START``: write 1 to start a job; reads 0
0x08     ``STATUS``      R/W1C   job and test status, below
0x0C     ``JOB_COUNT``   R/W     bits 11:0, number of records of the next job (1 to 2,048)
0x10     ``JOB_CYCLES``  R       bits 15:0, cycles of the running or last job
0x14     ``SPLIT_MAX``   R       bits 7:0, worst split latency of the running or last job
0x18     ``NODE_COUNT``  R       bits 11:0, nodes sent by the running or last job
0x1C     ``MBIST``       R       memory test result, below
0x20     ``REVISION``    R       bits 3:0, metal revision of the layout (section 4.3)
=======  ==============  ======  ==============================================================

The ``STATUS`` register holds the following bits. Writing 1 to an error bit
clears it; writing 0 leaves it. ``BUSY`` and the test bits ignore writes.
``DONE`` ignores writes up to metal revision 0 and is cleared by a write of 1
from metal revision 1 (section 4.3).

====  ===============  ==========================================================
Bit   Name             Meaning
====  ===============  ==========================================================
0     ``BUSY``         a job is armed or running
1     ``DONE``         the last job finished; cleared by the next accepted START,
                       and from metal revision 1 also by a write of 1
4     ``ERR_COUNT``    START refused for ``JOB_COUNT`` of 0 or above 2,048
                       (section 5.3)
5     ``ERR_BUSY``     START refused while a job or a memory test was pending
                       or running (section 5.3)
6     ``ERR_ORDER``    a key was below its predecessor in a job
8     ``MBIST_BUSY``   a memory test is pending or running
9     ``MBIST_DONE``   the last memory test finished (equals ``mbist_done``)
10    ``MBIST_FAIL``   the last memory test found a fault (equals ``mbist_fail``)
====  ===============  ==========================================================

The ``MBIST`` register holds the first fault of the last test: bits 7:0 its
address, bits 12:8 its macro number (section 9), bit 16 fail and bit 17 done.
With no fault, bits 12:0 are 0. From the start of a test until its end, bits
17 and 16 read 0, and bits 12:0 read 0 until the test's first fault is found
and then hold it.

``JOB_CYCLES`` counts the cycles from the one that transfers the first input
beat to the one that transfers the last node, both included. It stops at
0xFFFF. ``SPLIT_MAX`` is defined in the specification (split decision
latency) and stops at 0xFF.

4.3 Metal revisions
-------------------

Builds with spare cells carry a metal revision in ``REVISION`` bits 3:0, so
that software can tell a metal-only fix from the base layout that it was made
on. Builds without the field read 0 at 0x20, as at any unlisted address. The
revisions are listed in the following table.

==========================  ============  ==============================================
Build                       ``REVISION``  Register behaviour
==========================  ============  ==============================================
releases 1.0 to 1.4         0 (no field)  ``DONE`` ignores writes
``kenitra_bvh_lp_spare``    0             as releases 1.0 to 1.4 (base with spare cells)
``kenitra_bvh_lp_metal``    1             a write of 1 to ``STATUS`` bit 1 clears
                                          ``DONE``; START still clears it as before
``kenitra_bvh_wide``        0             as the spare-cell base
==========================  ============  ==============================================

A write to ``STATUS`` takes effect at edge A+1 like any other write, and
each of its bits acts alone, so one write can clear ``DONE`` and the error
flags together. ``DONE`` rising at the edge that transfers a job's last node
wins over a write of 1 that takes effect at the same edge, as a new error
wins over its clear.

5 Jobs
======

5.1 Normal operation
--------------------

1. Write ``JOB_COUNT`` with N (1 to 2,048).
2. Write ``CTRL.START``. At the write's edge the job is armed: ``BUSY`` rises,
   ``DONE`` falls and ``JOB_CYCLES``, ``SPLIT_MAX`` and ``NODE_COUNT`` clear.
   The job keeps the value of N that ``JOB_COUNT`` held at that edge.
3. The block accepts exactly ceil(N/2) beats on the input port. Record
   2j is bits 127:0 of beat j and record 2j+1 is bits 255:128. When N is odd
   the upper half of the last beat is ignored. ``in_ready`` is low while no
   job is armed and after the last beat, and may be low at any time in
   between.
4. The block sends N-1 nodes on the output port (one node when N is 1), in
   an order that the block chooses. The node with the last-node flag is the
   last beat of the job, whatever its index.
5. At the edge that transfers the last node, ``BUSY`` falls and ``DONE``
   rises.

5.2 Key order
-------------

Keys should arrive in non-decreasing order. The block compares each key with
the key that it kept for the record before. A key below that one is replaced
by it for every later use, and ``ERR_ORDER`` is set. The job then completes
normally, with every primitive in exactly one leaf. ``ERR_ORDER`` is set at
the second edge after the edge that transfers the beat holding the key.

5.3 Requests that meet
----------------------

The following table gives the outcome wherever two requests meet on one
register or resource.

=========================================  ==============================================
Case                                       Outcome
=========================================  ==============================================
START while ``BUSY``                       ignored; only ``ERR_BUSY`` is set, whatever
                                           ``JOB_COUNT`` holds; the job runs on
START while a memory test is pending       ignored; only ``ERR_BUSY`` is set, whatever
or running                                 ``JOB_COUNT`` holds
START taking effect at the edge that       ignored; ``ERR_BUSY`` set
transfers the last node
START taking effect at the edge at which   ignored; ``ERR_BUSY`` set
``mbist_done`` rises
START with ``JOB_COUNT`` 0 or above 2,048  ignored; ``ERR_COUNT`` set; block stays idle
``JOB_COUNT`` written during a job         stored; used by the next START only
Any read during a job or a test            served normally, with the values of section
                                           4.1
``mbist_start`` during a job               the test is pending (``MBIST_BUSY`` high) and
                                           starts in the cycle after the job's last node
``mbist_start`` during reset               no effect until the reset ends (section 3.2)
``mbist_start`` lowered and raised again   not taken then. If it is sampled high at the
while a test is pending or running         edge at which ``mbist_done`` rises, a new test
                                           starts at the next edge, so ``mbist_done`` is
                                           high for one cycle. A request withdrawn before
                                           that edge is dropped.
``mbist_start`` held high through a test   no second test; a new one needs the level
                                           to be sampled low first
Reset during a job or a test               both are abandoned; see section 3
Two nodes ready at once                    output order is free; nodes are identified by
                                           their index
Input beats with no job armed              not accepted (``in_ready`` low)
Write of 1 to ``DONE`` taking effect at    metal revision 1: ``DONE`` rises and stays
the edge that transfers the last node      set; the write has no effect on it
Write of 1 to ``DONE`` while a job is      metal revision 1: no effect, since ``DONE`` is
armed or running                           already 0; it rises at the job's last node
Write of 1 to ``DONE`` with ``DONE`` set   metal revision 1: ``DONE`` clears at edge A+1;
and no job running                         the error bits follow their own bits of the
                                           write; ``BUSY`` and the test bits are unchanged
=========================================  ==============================================

6 Data formats
==============

6.1 Record
----------

A record is 128 bits. Boxes are quantized to 12 bits per axis.

========  ===================================
Bits      Field
========  ===================================
29:0      Morton key
41:30     box minimum x
53:42     box minimum y
65:54     box minimum z
77:66     box maximum x
89:78     box maximum y
101:90    box maximum z
121:102   primitive ID
127:122   reserved, ignored
========  ===================================

6.2 Node
--------

A node is 256 bits. A box in a node has the record's box layout shifted to
bit 0, that is minimum x in bits 11:0 up to maximum z in bits 71:60.

========  =====================================================
Bits      Field
========  =====================================================
71:0      left child box
143:72    right child box
164:144   left child reference
185:165   right child reference
196:186   node index
197       last-node flag, set only on the job's final beat
208:198   left child count (revision 0x02), else 0
219:209   right child count (revision 0x02), else 0
255:220   0
========  =====================================================

A child's count is the number of records in its range, 1 for a leaf and at
most 2,047. Two node formats exist, and ``ID`` bits 15:8 tell them apart.
The following table lists them.

========  ===========  ============  ================================================
Revision  ``ID``       Bits 219:198  Builds
========  ===========  ============  ================================================
0x01      0x4B42_0104  0             releases 1.0 and 1.1, from the sources as frozen,
                                     and the derivatives on release 1.0's RTL
                                     (compact, lp, lp_spare, lp_metal, wide)
0x02      0x4B42_0204  child counts  releases 1.2 and 1.2.1 (``kenitra_bvh_counts``,
                                     ``kenitra_bvh_1g2_counts``), the ECO in
                                     ``eco/counts/``
========  ===========  ============  ================================================

A child reference is 21 bits. Bit 20 set marks a leaf, and bits 19:0 then
hold its primitive ID. Bit 20 clear marks an internal node, and bits 10:0
hold its node index with bits 19:11 at 0.

The root is node 0 and is never a child, so an internal reference to node 0
means that there is no child. It occurs only in the single node of a
one-record job, whose right reference and right box are then 0 and must be
ignored by the consumer. In revision 0x02 that node carries a left count of
1 and a right count of 0.

7 Node indices
==============

Records are numbered 0 to N-1 in arrival order. A node covers a contiguous
range of records [f, l]. The root covers [0, N-1] and has index 0. When a node
is split into [f, s-1] and [s, l], the left child, if internal, has index s-1
and the right child, if internal, has index s. Every index from 0 to N-2 is
then used exactly once, and the output can be checked node by node against a
model whatever the order.

8 Tree rules
============

The tree depends only on the records. Let k[i] be the key of record i after
the order clamp of 5.2, p(f, l) the number of equal leading bits of k[f] and
k[l] (30 when they are equal), and c = l-f+1 the count of a range. Each range
of two or more records is split as follows.

1. All keys equal (k[f] = k[l]): s = f + floor(c/2).
2. c of 64 or less: s is the first record in (f, l] whose key has bit
   29-p(f, l) set (the highest differing bit).
3. c above 64: binned surface-area split, below.

The binned split sorts the range's records into 16 bins by the four key bits
below the common prefix. With r = 30-p bits below the prefix, the bin of a
record is bits 29-p down to 26-p of its key when r is 4 or more, and
otherwise its r low bits shifted left by 4-r. Because the keys are sorted,
each bin holds a contiguous run of records. Boundary b (1 to 15) puts bins 0
to b-1 on the left and bins b to 15 on the right. A boundary with an empty
side is never chosen. The cost of a boundary is

  cost(b) = SA(left box) x (left count) + SA(right box) x (right count)

where SA(box) = ex*ey + ey*ez + ez*ex, and e is an extent, maximum minus
minimum, taken as 0 where the maximum is below the minimum. The boundary of
lowest cost is chosen, and ties go to the lower boundary. s is then f plus the
left count.

A child's box is the union of its records' boxes: the smallest minimum and
largest maximum on each axis. A child of one record is a leaf holding that
record's primitive ID and box.

9 Memory test
=============

9.1 Operation
-------------

A test runs March C- over all 22 memories at the core clock. ``mbist_start``
sampled high at edge S, while the test logic is armed, acts at S+1. The test
starts there unless a job is busy after S+1, a START that takes effect at S+1
included, in which case it is held pending (section 5.3). The test logic is
armed after reset, and after ``mbist_start`` has been sampled low at any edge
after S, also while the test is pending or running.

``mbist_done`` is low from the start of a test until its end, then high until
the next test starts or a reset. ``mbist_fail`` is high with ``mbist_done``
when any memory failed. A test takes at most 6,000 cycles from the edge that
samples ``mbist_start`` to the rise of ``mbist_done``, or, for a start held
pending behind a job, from the job's last node. A test overwrites every
memory, so a job started afterwards must load all its records again, as every
job does.

Two controllers run the test side by side and start at the same edge. The
first steps through addresses 0 to 255 of the 16 record banks, the second
through addresses 0 to 127 of the task and node staging memories, and a
64-word memory is not accessed at addresses 64 to 127 but keeps the same
step count. Each controller issues one read or one write a cycle to all its
memories at once, with the same data bit in every bit of the word (a solid
background). The march has the following elements, in this order, where
up runs from address 0 and down from the last address.

=======  =========  ==============================
Element  Order      Operations at each address
=======  =========  ==============================
0        up         write 0
1        up         read 0, write 1
2        up         read 1, write 0
3        down       read 0, write 1
4        down       read 1, write 0
5        up         read 0
=======  =========  ==============================

A fault is found by the first read that returns a wrong bit. Two faults are
found in the same cycle when their reads are issued in the same cycle, by one
controller or by both. The path from a read to the report is equally long
for both controllers.

9.2 Macro numbers
-----------------

The first fault found is reported by macro number and word address. When two
memories fail in the same cycle, the lower number is reported. A fault found
later in the same test is not reported.

========  =====================================================================
Number    Memory
========  =====================================================================
0 to 15   record bank b, half h (number 2b+h; h = 0 holds record bits 63:0)
16        binned task stack
17        linear task queue
18 to 21  node staging, slice 0 to 3 (node bits 63:0 to 255:192)
========  =====================================================================

9.3 Wide-bank derivative
------------------------

In ``kenitra_bvh_wide`` each record bank is one 256x128 macro that holds
all 128 bits of its records, so the block has 14 memories. The first
controller steps through addresses 0 to 255 of the eight bank memories, the
second through addresses 0 to 127 of the six task and node staging
memories, and everything else in sections 9.1 and 9.2 holds: the element
order, one operation a cycle, solid backgrounds, equal paths to the report,
the lower number on a tie and the 6,000-cycle limit. The macro numbers are
given in the following table.

========  =====================================================================
Number    Memory
========  =====================================================================
0 to 7    record bank b (number b, all record bits 127:0)
8         binned task stack
9         linear task queue
10 to 13  node staging, slice 0 to 3 (node bits 63:0 to 255:192)
========  =====================================================================

Numbers 14 to 31 are never reported. A bank's fault at any of its 128 bits
is reported with the bank's number and the word address.

10 Scan
=======

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``. While
``scan_en`` is high every chain shifts by one register a cycle, every clock
gate is open, and every memory's enables are held off. Functional behaviour
with ``scan_en`` high is undefined. ``scan_en`` changes only while ``clk``
runs at the shift period of 5 ns, and is held low in functional and MBIST
operation. Each change of ``scan_en`` falls between two rising edges of
``clk`` 5 ns apart, and ``clk`` runs at 5 ns for one further period on each
side, during which ``scan_en`` holds. The chain order, with each inverting register, is delivered with
the layout.
