.. ----------------------------------------------------------------------
.. 35_lp_metal_signoff.rst
.. Metal revision 1: whole sign-off with the base layers frozen
.. ----------------------------------------------------------------------

===============================================================
35 Metal revision 1: whole sign-off with the base layers frozen
===============================================================

``make VARIANT=lp_spare ECO=metal signoff`` signed off run 34's layouts
against the power-recovery derivative's locked limits, with the
configuration's ``[frozen]`` table on the base's routed DEF (``keep``
holding ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``) and goals of no added, moved or resized cell.

1 First try
===========

The first sign-off read the layout of the unproved term (run 34) and
failed where that term is wrong, and on the frozen layers::

    FAIL  frozen       13 of 14 items passed
            fail layer/M1: 7 changes: eco_metal_net_0 (VIA12 new at 118.395 25.839), ...
    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 19645 registers' next states differ from the synthesised netlist: u_regs.job_done_flag
    FAIL  gatesim      23 of 24 items passed
            fail final/test=done_write,cases=cases: ... write of 1 to DONE, last node at offset 0 from its edge:
            register 08 reads 00000200, expected 00000202
    FAIL  rtl          5 of 6 items passed

It was stopped before its own checks. The patch is now proved before it
is used, and the frozen layers are those that the layer difference
leaves untouched (run 34).

2 Recorded sign-off
===================

The second, recorded run read the final layout (DEF sha256 fbf8d6b4)::

    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS kenitra_bvh_lp_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items ``base_layers``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and the layers M7, M8, M9, V6, V7 and V8 each read 0
changes. Its figures are 0 cells added, moved and resized, 9 nets
rerouted, and 1 cell removed, which was not traced; ``base_layers``,
which compares the cells and fill in place, reads no change, and ``make
metal-diff`` finds every component of the two DEFs equal. The bench ran
the patched copy with its new run ``done_write``, on the RTL and the
routed netlist; coverage is 99.7% of lines and the mutants 30 of 30 and
19 of 20 (the survivor is release 1.3's root timer mutant, as for the
base). The routed netlist was proved equal to the patched RTL by the
sign-off (``rtl``) and by ``make equiv-final``.

Of the own checks, the paths through the patch failed as first written,
reading no extraction, since the sign-off folder was named before make
had set it; the target now reads it when it runs. Every other own check
passed on the first run, the layout check with the three used spares
exempted from the unused-spare rules among them.

3 Paths through the patch
=========================

``make eco-paths`` times the revision's paths through the patch's cells
and, with ``ECO_PATHS_SIDE=base``, the base's paths to the same endpoint,
each with its own sign-off's extraction, in the following table.

=======================  ==================  ==================  ==================
Check                    Block               Endpoint, base      Endpoint, revision
=======================  ==================  ==================  ==================
setup, SS, func, mbist   +63.4 ps            +210.3 ps           +137.7 ps
hold, FF, every mode     +12.2 ps            +44.5 ps            +56.1 ps
=======================  ==================  ==================  ==================

The endpoint is ``u_regs.job_done_flag``'s D pin; the revision's worst
setup path runs through the three spares, 73 ps longer than the base's.
The block's worst paths are the base's. Against the base's models, the
revision's moved by at most 0.7 ps on any arc.

4 Figures
=========

The sign-off figures equal the base's (run 33) but for wire, 676,210 um
against 676,155 um, power 77.93 mW either way, synthesized cells 62,589
against 62,546 (the revision's own netlist, which the layout does not
use), and shift setup +3.56 ns. Setup is +63.9 ps, hold +25.0, +24.2 and
+13.0 ps at SS, TT and FF, the drop 1.39% and 1.49%.
