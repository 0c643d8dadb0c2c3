.. ----------------------------------------------------------------------
.. 09_equivalence.rst
.. Equivalence with unknown reference bits held to every value
.. ----------------------------------------------------------------------

==================================================
09 Equivalence of the placed and routed netlists
==================================================

The equivalence job proves a netlist of the layout against a reference
that synthesis writes from the RTL, with the synthesis stages as hints.
Until this run the job let an unknown bit of the reference stand for any
value whenever the reference's findings named one, and those of the
frozen RTL did, so the netlist could hold any value there and still pass.
The job now always requires the netlist to agree whatever an unknown bit
of the reference holds, and a second target proves the final routed
netlist. The checker's own lines for each result below are kept in the
team tools document, section 4 (Equivalence).

1 Cause
=======

The reference of the frozen RTL (commit 5618bc7, unchanged until commit 206e367) held three kinds of
unknown value: constants, an index, and the net ``u_emit.run_next``. Its
findings warned of two reads that can pass the end of their arrays, both
in the linear emitter, at lines 226 and 628 of ``rtl/bvh_linear_emit.sv``.

The run-queue head ``run_head`` is 6 bits wide against 42 entries, so
``run_view[run_head]`` can name entries 42 to 63. The item shift
``item_q[i + take]`` sits under a guard that synthesis does not use to
bound the index. Simulation gives an unknown value there, and the netlist
whatever synthesis picked. With every unknown bit held to every value,
the job on the frozen RTL against its own synthesized netlist (that of
run 08) found no proof within its budget of 1,800 s. It left 40 register
inputs open, with ``u_emit.run_segment`` among the suspects.

2 RTL change
============

Commit 206e367 changes the linear emitter after RTL freeze. The reason is
this equivalence report and nothing else. The head entry is now selected
by compare (0 for a head past the end), and each shifted item from a
constant index, so no read passes the end of its array. The commit records
that every bench run passes with the figures of run 08 (job 4,361, split
32, memory test 2,568 cycles).

The reference of the new RTL holds unknown values only as constants, and
no read past an end is reported. There are 26 of them, each the default
input of a one-hot select that enable extraction builds. The select's
output reaches its register only through the register's own enable or
the reset, so the register never takes the unknown value while no select
input is set. A pass with every unknown bit held to every value shows
that none of them reaches a register or an output.

3 Job change
============

``make equiv`` now works as follows:

* the netlist must agree for every value of an unknown bit of the
  reference, in every run;
* before the proof, the findings are read. An unknown value of any kind
  but a constant, an undriven net, a case pragma, a three-state value, a
  latch or a reference that could not be written fails the job, which
  prints the findings and the source lines behind them;
* tap, fill and decap cells, which have no pins and no model in the job's
  libraries, are taken off the netlist copy, and one that is left (with a
  pin, or written over several lines) fails the job;
* ``EQUIV_RTL`` names the source list (``rtl/files.f`` by default).

``make equiv-final`` runs the same job on ``build/flow/final/kenitra_bvh.v``
in ``build/checks/equiv-final``. The flow writes that netlist without its
physical-only cells, and it is the netlist of the hand-off.

4 Results
=========

The flow was rebuilt from the new RTL, and every proof used the synthesis
stages of the same RTL at 4 threads. The following table gives each
proof's netlist and result.

=====================================  =================  ===========  ======
Netlist                                Cells proved       Result       Time
=====================================  =================  ===========  ======
Synthesized                            63,709             equivalent   35 s
Placed, ``3_6_place_repair_timing``    73,594 (6,750      equivalent   36 s
                                       tap cells off)
Routed, ``final/kenitra_bvh.v``        88,744             equivalent   38 s
Routed, written from ``6_final.odb``   88,744 (125,307    equivalent   38 s
                                       physical off)
=====================================  =================  ===========  ======

Each pass is a certificate accepted by the checker, for registers that
may be merged or moved, from a reset of six cycles with ``scan_en`` held
at 0, and with the 22 macros compared at their pins. None of the passes
lets an unknown bit of the reference take a chosen value.

The following table compares the job before and after the change.

=======================================  =====================  ==================
Figure                                   Frozen RTL             New RTL
=======================================  =====================  ==================
Kinds of unknown value in the findings   constant, index, net   constant
Reads past an array's end                2                      0
Unknown bits of the reference            any value passes       every value
Placed proof                             passed                 passed
Routed proof                             not run                passed
=======================================  =====================  ==================

5 Checks seen to fail
=====================

One gate of a copy of the routed netlist was changed, the AND2 that drives
``reg_rdata[3]`` through its output buffer, by its cell name alone::

    sed -E 's/^ AND2x2_ASAP7_75t_R _15405_ \(/ OR2x2_ASAP7_75t_R _15405_ (/' \
      build/flow/final/kenitra_bvh.v > build/equiv/fault_gate/kenitra_bvh.v
    make -f tools/tools.mk equiv EQUIV_NETLIST=build/equiv/fault_gate/kenitra_bvh.v \
      EQUIV_DIR=build/equiv/fault_gate/run EQUIV_THREADS=4

A ``diff`` against the original showed exactly one changed line. The job
failed after 2 min 55 s, with the checker reporting the netlist not
equivalent at output ``reg_rdata[3]`` and exiting with 1.

The findings check was run with ``EQUIV_RTL`` naming a source list in
which the emitter is that of the frozen RTL. It stopped the job before
the proof and printed the index and net findings and the two warnings of
reads past an end.

The check of physical-only cells was run on a copy of the placed netlist
with one decap cell written over two lines with a supply pin. It stopped
the job at that line.

6 Not covered
=============

The fault was put into the routed netlist only, and into one gate. The
passes hold under the job's own terms, which this run leaves as they
were: comparison after six reset cycles with ``scan_en`` at 0, the
macros compared at their pins, and no clock-crossing sign-off.
