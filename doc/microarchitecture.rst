.. ----------------------------------------------------------------------
.. microarchitecture.rst
.. Units, their interfaces and pipeline timing
.. ----------------------------------------------------------------------

===============================
Kenitra-BVH microarchitecture
===============================

1 Conventions
=============

Every unit runs on ``clk`` and is reset by ``rst``, the active-high output of
the reset pipeline (``cell_reset_pipe``), which is synchronous. Every register
that holds control state is reset; wide data registers need not be. Every
unit that contains a clock gate takes ``scan_en`` and passes it to the gate's
test enable. A gated register group's enable includes ``rst``, so that the
reset reaches it.

Interfaces between units are valid/ready handshakes unless a fixed latency is
stated. "Cycle t" is the clock cycle in which a register output first shows a
value; that register captured it at the rising edge that ends cycle t-1.

The formats (``record_t``, ``task_t``, ``node_t``, ``box_t``,
``mbist_bus_t``) and the helper functions ``box_union``, ``leaf_ref``,
``node_ref`` and ``prefix_len`` are those of ``bvh_pkg``.

Record i is stored in bank i[2:0] at row i[10:3]. A row holds records 8r to
8r+7, one in each bank. Each bank holds a record in two macros, the low half
(bits 63:0) and the high half (bits 127:64).

The ingest writes the reserved bits of each stored record (``record_t.delta``)
with the common prefix length of its clamped key and the clamped key of the
record before it (30 when equal, 0 for record 0). The gap between records g
and g+1 therefore has the prefix length stored with record g+1.

2 Unit map
==========

The units and their instance names in ``kenitra_bvh`` are listed below.

======================  ==================  =========================================
Module                  Instance            Function
======================  ==================  =========================================
``cell_reset_pipe``     ``u_reset``         two registers on ``rst_n``, drives ``rst``
``bvh_regs``            ``u_regs``          register port, job control, test control
``bvh_ingest``          ``u_ingest``        input slice, clamp, deltas, bank writes,
                                            root binning feed, root task
``bvh_bank``            ``u_bank0`` .. 7    two macros, channel registers, collars
``bvh_read_sched``      ``u_read_sched``    row issue, emitter first, reservations
``bvh_merge_tree``      ``u_merge``         transport register, bin index, segments
``bvh_bins``            ``u_bins``          16 bins, one-cycle accumulate
``bvh_split``           ``u_split``         snapshot, sweep, SAH, node, child tasks
``bvh_task_queue``      ``u_queue``         binned stack and linear FIFO (2 macros)
``bvh_linear_emit``     ``u_emit``          linear emission of ranges of 64 or fewer
``bvh_node_asm``        ``u_node_asm``      node arbitration, staging (4 macros),
                                            output slice, last-node flag
``mbist_ctrl``          ``u_mbist_bank``    March C- over the 16 bank macros
``mbist_ctrl``          ``u_mbist_queue``   March C- over the 6 regfile macros
======================  ==================  =========================================

Each macro sits in a wrapper (``sram_sp_256x64``, ``sram_1r1w_128x64``,
``sram_1r1w_64x64``, instance ``u_ram`` or ``u_ram_lo``/``u_ram_hi``) beside
its collar (``mbist_collar``, instance ``u_collar`` or
``u_collar_lo``/``u_collar_hi``) in the unit that uses it.

3 Bank read pipeline
====================

The read scheduler issues at most one row a cycle. A row read is a row
address broadcast to all eight banks. The timing is fixed:

=====  ===========================================================
Cycle  Event
=====  ===========================================================
t      ``rd_en``, ``rd_row`` at the read scheduler's output register
t+1    bank channel register holds the address; macro pins see it
t+2    macro output (read at the edge that ends t+1)
t+3    collar read register: ``rd_data`` of every bank
t+4    merge tree transport register (``lane_q``), seen by the emitter
t+5    merge stage 1
t+6    merge stage 2
t+7    merge stage 3 (segment tails)
t+8    bins hold the row; at a range's last row the split holds the snapshot
=====  ===========================================================

The read scheduler delays its row sideband by three cycles so that it is
valid in cycle t+3 beside ``rd_data``.

4 Interfaces
============

4.1 Register block (``bvh_regs``)
---------------------------------

==================  ====  ===============================================
Signal              Dir   Meaning
==================  ====  ===============================================
``job_start``       out   one-cycle pulse at an accepted START
``job_n[11:0]``     out   record count of the job, held from START
``job_busy``        out   a job is armed or running
``first_beat``      in    pulse when the first input beat transfers
``key_error``       in    pulse when a key was clamped
``node_sent``       in    pulse for each output beat that transfers
``job_done``        in    pulse when the last node transfers
``lat_valid``       in    pulse with ``lat_cycles[7:0]`` from the split
``mbist_run``       out   one-cycle pulse that starts both controllers
``mbist_busy``      out   a test is pending or running (holds ``in_ready`` low)
==================  ====  ===============================================

Each controller returns ``done``, ``fail``, ``fail_macro[4:0]`` and
``fail_addr[7:0]`` (its first fault, held until the next run). The register
block keeps the first fault of either controller; in the same cycle the
lower macro number wins.

4.2 Ingest (``bvh_ingest``)
---------------------------

The ingest owns the north input port. Each beat is checked, clamped and
split into two records. It writes the banks over a write bus with two
register stages (the second is placed in the centre of the die):

=====================  ==========================================================
Signal                 Meaning
=====================  ==========================================================
``wr_en[7:0]``         bank write enables, two adjacent banks a beat
``wr_row[7:0]``        row of both records
``wr_data[255:0]``     even record (bits 127:0) for the even bank, odd record above
=====================  ==========================================================

During ingest of a job of more than 64 records it also feeds the root's bins
through the merge tree's second input (``ing_valid``, ``ing_rec[1:0]``,
``ing_lane_valid[1:0]``, ``ing_base`` as the index of record 0 of the pair,
``ing_task`` with ``plen`` 0). After the last beat it decides the root:

* N of 64 or less: the root task (first 0, count N, node 0,
  ``plen`` = prefix length of the first and last key) is pushed to the
  linear FIFO.
* N above 64 and the first and last key differ in bit 29: the bins already
  hold the root. The ingest sends a marker with ``last`` set and the root
  task, takes the reservations (``rsv_take``) and pulses ``lat_start``.
* Otherwise the ingest sends a marker with ``discard`` set, which empties the
  bins, and pushes the root task to the stack.

The root task is pushed no earlier than four cycles after the last bank
write leaves the ingest, so that the write has reached its macro before any
read of that row.

4.3 Bank (``bvh_bank``, parameter ``BANK``)
-------------------------------------------

The bank registers ``wr_en[BANK]``, ``wr_row`` and its half of ``wr_data``,
and ``rd_en``/``rd_row``, in its channel registers, and drives both macros
through their collars. ``rd_data[127:0]`` is the collar read registers'
output (timing in section 3). A write and a read never meet in one cycle.
It takes ``mbist_bus_t`` from ``u_mbist_bank`` and returns ``fail[1:0]``
(low half, high half).

4.4 Read scheduler (``bvh_read_sched``)
---------------------------------------

Inputs are the emitter's row requests and binned tasks popped from the stack.

===========================  ====  ================================================
Signal                       Dir   Meaning
===========================  ====  ================================================
``em_req``, ``em_row[7:0]``  in    emitter asks for a row (held until granted)
``em_gnt``                   out   the row issues this cycle
``stk_valid``, ``stk_task``  in    top of the binned stack
``stk_ready``                out   pop
``stk_space_ok``             in    stack has two unreserved free entries
``fifo_space_ok``            in    linear FIFO has two unreserved free entries
``stg_space_ok``             in    staging has one unreserved free entry
``rsv_take``                 out   reserve 2 stack, 2 FIFO and 1 staging entries
``split_free_in[5:0]``       in    cycles until the split can take a snapshot
``lat_start``                out   pulse in the issue cycle of a range's last row
``rd_en``, ``rd_row[7:0]``   out   row read, to all banks
``side_bin``                 out   cycle t+3: row belongs to the binned path
``side_em``                  out   cycle t+3: row belongs to the emitter
``side_first``               out   cycle t+3: first row of the range
``side_last``                out   cycle t+3: last row of the range
``side_row[7:0]``            out   cycle t+3: the row
``side_task``                out   cycle t+3: the range's ``task_t``
===========================  ====  ================================================

The emitter always wins a cycle that both want. A binned range is started
(its task popped and its first row issued) only when ``stk_space_ok``,
``fifo_space_ok`` and ``stg_space_ok`` are all high, and ``rsv_take`` pulses
then. Its last row is issued only when ``split_free_in`` is at most 8, the
cycles from issue to the snapshot, and no other last row is in flight, so
that the snapshot is free when the row reaches the bins. Rows of the next
range may follow the last row at once. With ``LANES`` below 8, binned rows
issue at most once every 8/``LANES`` cycles.

4.5 Merge tree (``bvh_merge_tree``, parameter ``LANES``)
--------------------------------------------------------

The transport register captures ``rd_data`` of all banks and the sideband in
cycle t+3, or the ingest's input. It exports ``lane_q`` (eight
``record_t``), ``lane_em_valid`` and ``lane_row`` to the emitter in cycle
t+4.

For a binned row it finds each lane's validity (inside the range) and its
bin: with ``plen`` = 30 (all keys equal) bin 0 for the first floor(count/2)
records and bin 15 for the rest, otherwise the rule of the interface
specification, section 8. The key is used for nothing else. A segmented
scan over the lanes in three stages merges records of equal bin. Stage s
merges each lane whose index has bit s-1 set with the last lane of the
lower half of its block of 2^s lanes. Because the keys are sorted, the lanes
of one bin are contiguous and each bin forms one segment of the row.

Each lane carries its box and a prefix length, the common prefix length of
the records merged into it. A lane starts with its own ``delta`` if it
continues the segment of the lane below and with 30 otherwise, and a merge
takes the minimum. A segment's prefix length is then the smallest delta
between its records, which equals the prefix length of its first and last
key. With ``LANES`` of 4 a row is merged in two halves over two cycles.

The outputs in cycle t+7 are listed below.

=========================  ===================================================
Signal                     Meaning
=========================  ===================================================
``seg_row_valid``          a row or end marker is present
``seg_last``               the row ends its range (snapshot)
``seg_discard``            the row empties the bins
``seg_row_delta[4:0]``     ``delta`` of the first valid record of the row
                           (of the half row with ``LANES`` of 4)
``seg_valid[j]``           lane j holds a record of the range
``seg_tail[j]``            lane j is the last lane of its segment
``seg_bin[j]``             bin of lane j
``seg_box[j]``             box of the segment up to lane j
``seg_plen[j][4:0]``       prefix length of the segment up to lane j
=========================  ===================================================

The merge tree also holds the fields of the range whose last row it has
seen, for the split. They change only at the next range's last row.

===========================  ===================================================
Signal                       Meaning
===========================  ===================================================
``range_first``,             ``first``, ``node`` and ``plen`` of the task, taken
``range_node``,              in cycle t+3 of the last row or of the ingest's end
``range_plen``               marker
``range_first_prim``         primitive ID of the range's first record
``range_last_prim``          primitive ID of the range's last record
===========================  ===================================================

The first ID is taken from the lowest valid lane of the range's first row
(for the ingest, the first row after an end marker) and moved to
``range_first_prim`` at the last row, because the next range's first row
can follow the last row at once. The last ID is taken from the
highest valid lane of the last row, and of every ingest row, because the
ingest's end marker carries no records.

4.6 Bins (``bvh_bins``)
-----------------------

Sixteen bins, each a box (72 bits), a count (12 bits) and the common prefix
length of its keys (5 bits). Each bin takes at most one segment a cycle, from
the lane whose tail flag is set and whose bin matches, and accumulates it in
one cycle. The box is the union, the count grows by the number of valid lanes
of that bin, and the prefix length is the minimum. Because the keys are
sorted, only a row's first segment can meet a bin that already holds records,
and ``seg_row_delta`` (the gap between the two) then enters the minimum too.

A bin whose count is 0 is empty whatever its box and prefix length hold, so
only the count is cleared. The bins' next state (``snap_take``,
``snap_box``, ``snap_count``, ``snap_plen``) goes to the split. At a row with
``seg_last`` set the split captures it as its snapshot and the bins clear in
the same edge. ``seg_discard`` clears them without a snapshot.

4.7 Split (``bvh_split``)
-------------------------

The split owns the snapshot and runs one task at a time, with a fixed
schedule and no stall.

===================================  ====  ======================================
Signal                               Dir   Meaning
===================================  ====  ======================================
``snap_take``, ``snap_box``,         in    bins' next state, held as the
``snap_count``, ``snap_plen``              snapshot when ``snap_take`` is high
``range_first``, ``range_node``,     in    range fields from the merge tree
``range_plen``,
``range_first_prim``,
``range_last_prim``
``node_valid``, ``node``             out   the task's node, to the node assembler
``stk_push``, ``stk_push_task``      out   child task to the binned stack
``fifo_push``, ``fifo_push_task``    out   child task to the linear FIFO
``split_done``                       out   pulse after the last write; releases
                                           the reservations
``split_free_in[5:0]``               out   cycles until the next snapshot may
                                           be held, 0 when idle
``lat_start``                        in    from the read scheduler or the ingest
``lat_valid``, ``lat_cycles[7:0]``   out   latency of the task just finished
===================================  ====  ======================================

Cycles below count from the one in which the split holds the snapshot
(cycle 0). A left sweep (bins 0 upwards) and a right sweep (bins 15
downwards) run side by side, one bin a cycle, and a four-stage pipeline
costs each side of each boundary. The side that is ready first waits in a
stack of seven, and from cycle 12 two boundaries are compared a cycle. The
boundary is chosen in cycle 20, and the child tasks are written in cycle 21,
the right one in cycle 22 when both go to the same queue. The sweeps then
run a second time and stop at the chosen boundary, so that the two boxes
need no storage per boundary, and the node leaves in cycle 36, after the
second sweep. ``split_free_in`` is 36 in cycle 0 and counts down, and the
next snapshot may be held in the cycle after it shows 1.

Children of one record are leaves. A left leaf is the range's first record
and a right leaf its last, so ``range_first_prim`` and ``range_last_prim``
name them. A child of 2 to 64 records goes to the FIFO and a larger one to
the stack. Its ``node`` is s-1 (left) or s (right), ``side`` is 0 for left
and 1 for right, and its ``plen`` is the prefix length of its first and last
key. The sweeps find it without keys. A child whose records lie in one bin
takes that bin's prefix length. A child over several bins takes the range's
``plen`` plus the number of equal leading bits of the indices of its
outermost and innermost non-empty bins, because its first and last keys
first differ in the bin bits.

The split reads the range fields up to cycle 20 and does not copy them. The
next range's last row replaces them, and its ``lat_start`` cannot come before
``split_done``, which an assertion checks. The leaf's ID is kept from cycle
20 for the node.

The latency counts the cycles from ``lat_start`` (counted as 1) to the cycle
of the last child write, inclusive. With ``LANES`` of 8 it is 30 cycles after
a bank row and 27 after the ingest's end marker, one more when both children
go to the same queue, and one more after a bank row with ``LANES`` of 4. An
assertion holds it to 40.

4.8 Task queue (``bvh_task_queue``)
-----------------------------------

The stack and the FIFO each sit in one ``fakeregfile_128x64`` macro (64-bit
entries, ``task_t`` in bits 39:0). Push ports take one entry a cycle each,
from the split or the ingest (never both). Pop ports are valid/ready with the
head held in a register. ``stk_space_ok`` and ``fifo_space_ok`` are high
while free entries minus reserved entries are at least 2; ``rsv_take`` adds
two reserved entries to each, and ``split_done`` removes them. The stack is
macro 16 and the FIFO macro 17 for ``u_mbist_queue``.

4.9 Linear emitter (``bvh_linear_emit``)
----------------------------------------

===================================  ====  ======================================
Signal                               Dir   Meaning
===================================  ====  ======================================
``task_valid``, ``task``             in    from the linear FIFO
``task_ready``                       out   pop
``em_req``, ``em_row``, ``em_gnt``   --    row requests to the read scheduler
``lane_q``, ``lane_em_valid``,       in    rows in cycle t+4
``lane_row``
``node_valid``, ``node``             out   to the node assembler
``node_ready``                       in    node accepted
``idle``                             out   no task in progress
===================================  ====  ======================================

The emitter walks its range one gap at a time with a stack of open nodes
ordered by the gap's prefix length. Open nodes have distinct prefix lengths
from 0 to 29, so the stack has 30 entries. A node leaves when it is closed.
Runs of equal keys are held as one entry and queued (42 entries) to be
re-read and emitted by the midpoint rule after the task's main pass. A task
starts only with the run queue empty, and a task with ``plen`` 30 goes
straight to the midpoint pass. A task of one record (a one-record job) emits
the root with a single leaf.

A row granted in cycle g issues in cycle g+1 (cycle t of section 3) and
reaches ``lane_q`` in cycle g+5. The emitter keeps two row buffers and takes
rows in request order on ``lane_em_valid``, so it does not depend on the
latency.

4.10 Node assembler (``bvh_node_asm``)
--------------------------------------

It takes the split's node with priority (always accepted, under a
reservation) and the emitter's by valid/ready, writes them to a 64-entry
staging FIFO in four ``fakeregfile_64x64`` macros (macros 18 to 21), and
reads them out through a registered output slice. It sets the last-node flag
on the job's final beat (``NODE_COUNT`` reaching max(N-1, 1)), pulses
``node_sent`` and ``job_done``, and gives ``stg_space_ok`` (free minus
reserved entries at least 1, with ``rsv_take`` adding one and the split's
node write removing it). The emitter writes only while free minus reserved
entries are at least 2, so that a reservation and an emitter write in the
same cycle both fit. A job is never armed while a memory test is pending or
running, so the ingest does not look at ``mbist_busy``.

4.11 Memory test (``mbist_ctrl``, ``mbist_collar``)
---------------------------------------------------

A controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0) over ``WORDS`` addresses, one operation a cycle, and drives
``mbist_bus_t`` to its collars. Each collar registers the bus, drives its
macro's pins from that register when ``mode`` is set (from the unit's channel
registers otherwise), blocks enables at addresses at or above its ``DEPTH``
and while ``scan_en`` is high, owns the read register, compares the read
data with the expected background, and returns one registered fail bit. The
controller knows the collar's latency, keeps the address of each operation
in a matching delay line, and holds the first fault (lowest macro number in a
cycle) and its address.

The collar's ports, for a single-port macro (``TWO_PORT`` = 0):

============================================  ===============================
Signal                                        Meaning
============================================  ===============================
``bus`` (``mbist_bus_t``)                     from the controller
``func_ce``, ``func_we``, ``func_addr``,      functional pins, already
``func_wdata``                                registered by the unit
``ram_ce``, ``ram_we``, ``ram_addr``,         to the wrapper
``ram_wdata``, ``ram_rdata``
``rdata``                                     read register
``fail``                                      registered fail bit
============================================  ===============================

A two-port collar (``TWO_PORT`` = 1) has ``func_ren``, ``func_raddr``,
``func_wen``, ``func_waddr``, ``func_wdata`` and the matching ``ram_``
pins in their place. Both take ``clk``, ``rst`` and ``scan_en``.
