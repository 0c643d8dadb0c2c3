.. ----------------------------------------------------------------------
.. 25_compact_grid_hold.rst
.. Compact derivative: grid over the macros and hold on the routed wires
.. ----------------------------------------------------------------------

==========================================================================
25 Compact derivative: grid over the macros and hold on the routed wires
==========================================================================

Run 24's layout met every target but two: the drop at the staging macros
(3.05% and 3.08%) and the hold margin at FF (+10.0 ps against at least
+10 ps, with nothing to spare). Three layouts followed on the same
floorplan, each built from the start at eight threads. B and C were
timed by the sign-off command (``--only slack,electrical`` with ``power``
and ``ir`` for B, ``clocks`` for C).

1 Tries
=======

The following table gives each try. Hold is at FF, where it binds; the
flow's figure is its final report.

=====  ==============================================  ==================  =====================  ==============================
Try    Change against run 24                           Hold at FF          Hold buffers           Other findings
=====  ==============================================  ==================  =====================  ==============================
A      M5 straps at 1.35 um over the macros            8.2 ps (flow)       3,301 after the tree   not timed by the sign-off
       (``PDN_MACRO_M5_STRAPS``); hold aim 15 ps
       after the tree
B      A's straps; aim 10 ps after the tree, then      +9.9 ps             2,872 after the tree,  IR 2.56% VDD, 2.76% VSS;
       13 ps on the routed, extracted wires                                38 on the wires        power 130.8 mW (est.);
       (``flow/route_hold.tcl``)                                                                  setup +56.1 ps
C      B with a 16 ps aim on the routed wires          +14.5 ps            2,872 after the tree,  setup +56.1 ps; hold
                                                                           364 on the wires       +30.5 ps (SS), +23.2 ps (TT)
=====  ==============================================  ==================  =====================  ==============================

2 Grid
======

The straps over the macros cross each M4 supply pin of a staging macro
about six times per net instead of once or twice, as in the speed grade
(run 15). The worst drop stayed at a staging macro, the one at the east
edge, and fell below the limit and below release 1.0's 2.77%::

    PASS  ir           2 of 2 items passed
    drop/VDD: 2.5604 % (at most 3), 17.9 mV at u_node_asm.g_slice[3].u_ram.u_macro (236.65, 145.68)
    drop/VSS: 2.7614 % (at most 3), 19.3 mV at u_node_asm.g_slice[3].u_ram.u_macro (236.65, 145.68)

The core's own straps (M5 and M6 at 5.4 um, M8 and M9 at 10.8 um) did
not change, since the standard cells dropped at most 1.8% in run 24 with
the same power on 80% of the area.

3 Hold
======

A raised the hold aim of the repair after the tree. It added 429 buffers
there, and the flow's final report still read 8.2 ps at FF. That report
times the constraints that the final step writes out, in which the
input delays of the ports are fixed to one reference pin. On B's
layout, its worst path, from ``scan_in[4]``, read 6.2 ps with them and
10.9 ps with the repair constraints read afresh. A was not timed further.

B keeps release 1.0's aim of 10 ps after the tree and adds a last hold
repair after detailed routing, in a hook of the route step. It extracts
the routed wires with the kit's rules, buffers every endpoint under the
margin whose setup slack leaves 50 ps, routes the changed nets again and
extracts once more. With a 13 ps margin it buffered 38 endpoints and the
flow read 13.0 ps at FF, but the sign-off read +9.9 ps on a scan
connection between two leaves of one gated branch, 37 ps apart::

    u_merge.lane_q[763]$_DFF_P_/CLK   0.2052
    u_merge.lane_q[765]$_DFF_P_/SI    0.2433  data arrival
    u_merge.lane_q[765]$_DFF_P_/CLK   0.2425
                                      0.0099  slack (MET)

Read with the same constraints in a timing session of the project's,
that path has 13.1 ps on the flow's extraction and 9.95 ps on the
sign-off's; both extractions use the same rules file. Over the 19,334
endpoints under 30 ps at FF, the sign-off's extraction read -5.0 to
+3.3 ps against the flow's (median -0.4 ps), and -3.2 ps at worst where
it read under 16 ps. The margin on the flow's extraction was therefore
set to 10 ps, plus 5 ps for that spread, plus 1 ps (C). C buffered 359
endpoints in a first round and 5 in a second, left none for want of
setup room, and the sign-off read +14.5 ps at FF:

=========  ============  ============  ============
Mode       Setup, SS     Hold, SS      Hold, FF
=========  ============  ============  ============
func       +56.1 ps      +30.5 ps      +14.5 ps
shift      +3.61 ns      +30.5 ps      +14.5 ps
mbist      +56.1 ps      +30.5 ps      +14.5 ps
=========  ============  ============  ============

The worst hold path at FF is now a scan connection in the emitter's
stack (``u_emit.g_stack[24].entry[94]`` to ``entry[79]``). The worst
setup path is in the split unit's cost sum, as in release 1.0
(``u_merge.stage3[246]`` to ``u_split.bin_plen[65]``).

4 Outcome
=========

C's settings are the derivative's (``flow/config_compact.mk``). Counted
in the routed layout, it holds 5,103 hold buffers from the repairs up to
routing (403.3 um2) and 364 from the last repair (26.5 um2), 5,467 in
all (429.8 um2), against 11,264 (879.3 um2) in release 1.0. The layout
went on to the whole sign-off of run 26.
