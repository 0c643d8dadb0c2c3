.. ----------------------------------------------------------------------
.. 26_compact_signoff.rst
.. Compact derivative: whole sign-off, views and own checks
.. ----------------------------------------------------------------------

===========================================================
26 Compact derivative: whole sign-off, views and own checks
===========================================================

Run 25's layout C went through ``make signoff VARIANT=compact
SIGNOFF_FLAGS=--record``: the whole sign-off, the hand-off views, their
model check and the project's own checks. The sign-off passed, and two
own checks failed. Both were mended in the layout scripts, and the
second layout, D, went through the same run (build inputs of commit
b2c9d15, with ``tools/README.rst`` and documents changed after it).

1 First layout (C)
==================

The sign-off ended ``SIGNOFF PASS kenitra_bvh_compact: 28 passed`` (hold
+14.5 ps at FF, setup +56.1 ps). The own checks failed twice:

- The pin order check, on the routed layout and its pin list::

      FAIL  south edge west to east in the pin order (113 pins)
              reg_wdata[18] at x 116.268 is not west of reg_wdata[19] at x 116.176

  The derivative's south gap is 24.6 um wide, so its 113 pins stand
  0.18 um apart, closer than an M5 strap with its clearance is wide
  (0.43 um). The pin script moves an M5 pin off a strap to the nearest
  track either way, and here that crossed its neighbour.
  ``flow/pins.tcl`` now moves such a pin only to a track east of the pin
  before it. Release 1.0's and the grade's pins stand 0.28 um or more
  apart and never met the case: their floorplans, rebuilt from commit
  b2c9d15, are byte-identical to run 23's.

- The clock report, on the sign-off's extraction::

      FAIL  u_bank0.u_ram_hi.u_macro/clk: clock 43.0 ps before its registers at fast

  The specification asks each macro's clock to lead its channel
  registers by 45 ps at FF. The tree step places each macro's tap for a
  lead of 50 to 85 ps on its own estimate, which read 7 ps more than the
  extraction at this macro. The derivative's aim starts at 55 ps
  (``MACRO_CLOCK_LEAD``); on D's layout, with the sign-off's extraction
  of run 26 read by the clock report, every macro leads by 58.2 ps or
  more at FF.

2 Second layout (D)
===================

D differs from C in the pin positions of the south edge and the macro
clock taps; the tree and the repairs after it followed from the new
taps. The sign-off ended::

    SIGNOFF PASS kenitra_bvh_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=39366 ... cell_area_um2=12855 wire_length_um=6.7684e+05 power_mw=130.73
             period_ns=0.943 setup_slack_ns=0.07057 hold_slack_ns=0.014506 ...

and ``--record`` wrote the derivative's 15 rows of ``runs/signoff.csv``.
The following table gives D's figures beside release 1.0's (run 13).

==============================  ======================  ======================
Figure                          Release 1.0, run 13     Compact D, run 26
==============================  ======================  ======================
Die area                        49,381 um2              39,366 um2
Utilization, project's measure  51.3%, 55.0%            64.6%, 68.0%
(floorplan, final)
Placed cells, cell area         84,259, 13,360 um2      76,558, 12,855 um2
Hold buffers                    11,264 (879 um2)        5,360 (415 um2)
Wire length, vias               674,651 um, 831,197     676,837 um, 803,627
Power, TT (est.)                131.0 mW                130.7 mW
Setup, SS, func and mbist       +56.1 ps                +70.6 ps
Shift setup                     +3.38 ns                +3.63 ns
Hold, SS, TT, FF                +14.0, +11.6, +4.4 ps   +28.1, +22.4, +14.5 ps
IR drop, VDD, VSS (est.)        2.77%, 2.74%            2.58%, 2.76%
Mean clock arrival, SS, FF      360.8, 192.5 ps         408.8, 214.3 ps
Clock skew, port skew           33.2, 18.1 ps           31.9, 18.9 ps
Clock slew at registers (TT)    29.8 ps                 32.2 ps
Coverage, mutants               99.7%, 99.4%; 96.7%,    the same
                                90%
==============================  ======================  ======================

The worst setup path is the split unit's cost sum, as in release 1.0::

    Startpoint: u_split.area_q[9]$_DFF_P_
    Endpoint: u_split.cost_q[53]$_DFF_P_
      0.4437 ^ u_split.area_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      1.2561 ^ u_split.cost_q[53]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)    data arrival time
      1.3267                                                        data required time
      0.0706   slack (MET)

The worst hold path at FF is a scan connection where a chain passes from
one gated branch of the emitter's stack to the next, 34 ps later::

    Startpoint: u_emit.g_stack[19].entry[106]$_DFF_P_
    Endpoint: u_emit.g_stack[18].entry[83]$_DFF_P_
      0.1936 ^ u_emit.g_stack[19].entry[106]$_DFF_P_/CLK
      0.2384 v u_emit.g_stack[18].entry[83]$_DFF_P_/SI              data arrival time
      0.2273 ^ u_emit.g_stack[18].entry[83]$_DFF_P_/CLK
      0.2239                                                        data required time
      0.0145   slack (MET)

The drop on ``VDD`` now peaks at a repair buffer beside unit 5's west
macro, and on ``VSS`` still at the staging macro at the east edge::

    PASS  ir           2 of 2 items passed
    drop/VDD: 2.5777 % (at most 3), 18 mV at rebuffer21233 (184.815, 46.17)
    drop/VSS: 2.7614 % (at most 3), 19.3 mV at u_node_asm.g_slice[3].u_ram.u_macro (236.65, 145.68)

3 Views and own checks
======================

Every own check passed on D, and the views were written and checked.
The scan shift simulation flushed all 16 chains through the final netlist
(``SCAN PASS: 16 chains, 19617 flops, 3778 shifts``), the four-state reset
simulation of the final netlist passed, and the routed netlist was proved
equal to the RTL (``make equiv-final``). The clock report met every
limit, with the port registers within 10.7 ps (SS) and 6.7 ps (FF) of the
mean and every macro clock 58.2 ps or more ahead of its registers at FF.
The layout checks (with the outline, utilization and clock branch items
of run 24), the pin order of the routed layout and of the abstract, the
memory test map against the specification's table, the SLVT share (0%)
and the falling-edge write check (the write pins miss setup at the
falling edge by 46.9 ps in ``func`` and 273.6 ps in ``mbist``) passed.

``make handoff-check`` timed each corner's model in a top of one
instance in every mode against the flat block and passed. The ranges of
the new models, read by ``scripts/compare_views.py`` against release
1.0's views of run 23, are given in the following table.

===============================================  ================  ================
Figure                                           SS                FF
===============================================  ================  ================
Hold requirement at an input, largest entry      316 to 389 ps     182 to 204 ps
Clock to output at the smallest load             480 to 700 ps     252 to 356 ps
===============================================  ================  ================

They lie later than release 1.0's (227 to 330 and 428 to 611 ps at SS),
since the clock reaches the flip-flops 48 ps later. The mode constraints
hold the same commands as release 1.0's, with the port budgets counted
from ``u_bins.g_bin[0].box_q[49]`` instead of ``u_ingest.beat[47]``, the
register nearest the mean arrival of this layout. The routed layout is
``doc/layout_compact.png``.

