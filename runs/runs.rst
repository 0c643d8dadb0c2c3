.. ----------------------------------------------------------------------
.. runs.rst
.. Layout and sign-off runs of kenitra_bvh
.. ----------------------------------------------------------------------

====
Runs
====

The following table lists the runs that decided something. Slack is at
the slow corner with the flow's constraints, except for sign-off, and
hold at the fast corner after the tree.

==========  ==============================  =================  =========  =========  =========  ==================  =====  ==============
Date        Name                            Stage reached      WNS        TNS        Hold       Overflow            DRC    Area
==========  ==============================  =================  =========  =========  =========  ==================  =====  ==============
2026-12-22  00 synthesis, eight lanes       synthesis          -72 ps     .          .          .                   .      90,374 cells
2026-12-22  00 binned path smaller          synthesis          .          .          .          .                   .      70,953 cells
2026-12-23  00 synthesis, four lanes        synthesis          .          .          .          .                   .      65,422 cells
2026-12-23  01 placement, eight lanes       setup repair       +13.6 ps   0          ideal      .                   .      78,082 cells
2026-12-23  02 placement, four lanes        setup repair       +16.9 ps   0          ideal      .                   .      25,361 um2
2026-12-23  02 tree, macro pins on tree     clock tree         -50.0 ps   -2,635 ps  +2.1 ps    .                   .      25,602 um2
2026-12-23  02 tree, macro buffers          clock tree         +13.1 ps   0          +10.0 ps   .                   .      25,602 um2
2026-12-23  03 route, first                 detailed route     .          .          .          76 edges            327    .
2026-12-23  03 route, macro pin access      final, GDS         +35.6 ps   0          +6.1 ps    0 (1 after repair)  0      26,298 um2
2026-12-23  04 first whole sign-off         sign-off           +44.0 ps   0          +6.2 ps    .                   0      26,298 um2
2026-12-23  05 whole sign-off, recorded     sign-off           +44.0 ps   0          +6.2 ps    .                   0      26,298 um2
2026-12-23  06 make signoff, clean clone    sign-off           +44.0 ps   0          +6.2 ps    .                   0      26,298 um2
2026-12-23  07 port gates, old floorplan    clock tree         +25.2 ps   0          +9.9 ps    .                   .      .
2026-12-23  07 macros on the site grid      final, GDS         +29.8 ps   0          +6.1 ps    3 tracks, 3 edges   0      26,428 um2
2026-12-23  08 make signoff, clean clone    sign-off           +41.8 ps   0          +6.2 ps    .                   0      26,428 um2
2026-12-23  09 equivalence, emitter reads   proof              .          .          .          .                   .      63,709 cells
2026-12-23  10 models for every mode        hand-off           .          .          .          .                   .      .
2026-12-23  11 new netlist, first layout    sign-off slack     +20.3 ps   0          +5.3 ps    .                   0      26,673 um2
2026-12-23  11 macro clock tap buffers      sign-off slack     +56.1 ps   0          +4.4 ps    .                   0      26,291 um2
2026-12-23  12 release bars                 sign-off           +56.1 ps   0          +4.4 ps    .                   0      26,291 um2
2026-12-23  13 release 1.0, clean clone     sign-off, views    +56.1 ps   0          +4.4 ps    .                   0      26,291 um2
2026-12-23  14 1g2, 1.0 settings            sign-off           +46.4 ps   0          +7.9 ps    .                   0      .
2026-12-23  15 1g2 A, LVT tree              final, GDS         +42.3 ps   0          +13.1 ps   .                   .      .
2026-12-23  15 1g2 B, tap reach 120 um      final, GDS         +38.1 ps   0          +7.1 ps    .                   .      .
2026-12-23  15 1g2 C, eight taps a net      final, GDS         +24.5 ps   0          +5.7 ps    .                   .      .
2026-12-23  15 1g2 D, A and C               final, GDS         +35.8 ps   0          +13.1 ps   .                   .      .
2026-12-23  15 1g2 E, macro M5 straps       sign-off slack     +27.5 ps   0          +11.8 ps   .                   0      .
2026-12-23  15 1g2 F, scan hold aim         sign-off slack     +40.2 ps   0          +8.3 ps    .                   .      .
2026-12-23  16 1g2 whole sign-off           sign-off, views    +40.2 ps   0          +8.3 ps    .                   0      26,377 um2
2026-12-23  17 release 1.1, 1.0             sign-off, views    +56.1 ps   0          +4.4 ps    .                   0      26,291 um2
2026-12-23  17 release 1.1, 1g2             release bars       +40.2 ps   0          +8.3 ps    .                   0      26,377 um2
2026-12-23  18 ECO 1.0, counts, try A       ECO stage          .          .          .          .                   .      .
2026-12-23  18 ECO 1.0, counts, try B       sign-off           +56.3 ps   0          +4.4 ps    .                   0      .
2026-12-23  18 ECO 1.0, counts, try C       sign-off, views    +56.3 ps   0          +4.4 ps    .                   0      26,361 um2
2026-12-23  19 ECO 1g2, counts, try A       ECO stage          -43.5 ps   .          .          .                   .      .
2026-12-23  19 ECO 1g2, counts, try B       sign-off (fail)    .          .          .          .                   0      .
2026-12-23  19 ECO 1g2, counts, try C       sign-off, views    +40.2 ps   0          +8.3 ps    .                   0      26,447 um2
2026-12-23  20 release 1.2, 1.0 counts      release bars       +56.3 ps   0          +4.4 ps    .                   0      26,361 um2
2026-12-23  20 release 1.2, 1g2 counts      release bars       +40.2 ps   0          +8.3 ps    .                   0      26,447 um2
2026-12-24  21 ECO 1.0, counts, patches     sign-off (fail)    +56.3 ps   0          +4.4 ps    .                   0      26,361 um2
2026-12-24  22 memory test faults           bench, unit test   .          .          .          .                   .      .
2026-12-24  23 release 1.2.1, 1.0            release bars       +56.1 ps   0          +4.4 ps    .                   0      26,291 um2
2026-12-24  23 release 1.2.1, 1g2            release bars       +40.2 ps   0          +8.3 ps    .                   0      26,377 um2
2026-12-24  23 release 1.2.1, 1.0 counts     release bars       +56.3 ps   0          +4.4 ps    .                   0      26,361 um2
2026-12-24  23 release 1.2.1, 1g2 counts     release bars       +40.2 ps   0          +8.3 ps    .                   0      26,447 um2
2026-12-24  24 compact, first floorplan     sign-off slack     +63.4 ps   0          +10.0 ps   0                   0      .
2026-12-24  25 compact A, macro straps      final, GDS         +55.5 ps   0          +8.2 ps    0                   0      .
2026-12-24  25 compact B, hold on wires     sign-off slack     +56.1 ps   0          +9.9 ps    0                   0      .
2026-12-24  25 compact C, 16 ps on wires    sign-off slack     +56.1 ps   0          +14.5 ps   0                   0      25,590 um2
2026-12-24  26 compact C, whole sign-off    own checks (fail)  +56.1 ps   0          +14.5 ps   .                   0      25,590 um2
2026-12-24  26 compact D, whole sign-off    sign-off, views    +70.6 ps   0          +14.5 ps   0                   0      25,589 um2
2026-12-24  27 release 1.3, compact         release bars       +70.6 ps   0          +14.5 ps   .                   0      25,589 um2
2026-12-24  28 1.3 power breakdown          analysis           .          .          .          .                   .      130.7 mW
2026-12-24  29 lp, ICGx1 macro gates        clock tree         .          .          .          .                   .      .
2026-12-24  29 lp, ICGx8DC macro gates      sign-off subset    +54.9 ps   0          +14.5 ps   0 (tightest 121%)   0      25,549 um2
2026-12-24  30 lp whole sign-off            sign-off, views    +54.9 ps   0          +14.5 ps   .                   0      25,549 um2
2026-12-24  31 release 1.4, lp              release bars       +54.9 ps   0          +14.5 ps   .                   0      25,549 um2
2026-12-24  32 lp_spare first layout        final, GDS         +55.9 ps   0          +14.0 ps   0                   0      25,824 um2
2026-12-24  33 lp_spare sign-off            sign-off (fail)    +63.9 ps   0          +13.0 ps   .                   0      25,824 um2
2026-12-24  33 lp_spare, recorded           sign-off, views    +63.9 ps   0          +13.0 ps   .                   0      25,824 um2
2026-12-24  34 lp_metal, ten spares         ECO stage          +55.9 ps   0          +14.0 ps   .                   0      25,824 um2
2026-12-24  34 lp_metal, unproved term      ECO stage          +55.9 ps   0          +14.0 ps   .                   0      25,824 um2
2026-12-24  34 lp_metal, proved term        ECO stage          +55.9 ps   0          +14.0 ps   .                   0      25,824 um2
2026-12-24  35 lp_metal, unproved term      sign-off (fail)    .          .          .          .                   0      25,824 um2
2026-12-24  35 lp_metal, recorded           sign-off, views    +63.9 ps   0          +13.0 ps   .                   0      25,824 um2
2026-12-24  36 release 1.5, lp_spare        release bars       +63.9 ps   0          +13.0 ps   .                   0      25,824 um2
2026-12-24  36 release 1.5, lp_metal        release bars       +63.9 ps   0          +13.0 ps   .                   0      25,824 um2
2026-12-24  37 lp_metal, held to M1 to M3   ECO stage, checks  +63.9 ps   0          +13.0 ps   .                   0      25,824 um2
2026-12-24  38 wide floorplan A, south      global route       +1.2 ps    0          ideal      4 tracks, 4 edges   .      25,216 um2
2026-12-24  39 wide floorplan B, north      global route       +13.7 ps   0          ideal      0                   .      25,058 um2
2026-12-24  40 wide first layout            final, GDS         +47.8 ps   0          +16.0 ps   0                   0      25,574 um2
2026-12-24  41 wide sign-off, recorded      sign-off, views    +59.1 ps   0          +12.7 ps   .                   0      25,574 um2
2026-12-24  42 wide, reach 120 um           clock tree         .          .          .          .                   .      .
2026-12-24  42 wide, lead up to 125 ps      final, GDS         +52.5 ps   0          +16.0 ps   0                   0      .
2026-12-25  43 release 1.6, first, wide     sign-off (fail)    +61.0 ps   0          +13.6 ps   .                   0      25,641 um2
2026-12-25  43 release 1.6, wide            release bars       +61.0 ps   0          +13.6 ps   .                   0      25,641 um2
2026-12-25  43 release 1.6, lp_metal        release bars       +63.9 ps   0          +13.0 ps   .                   0      25,824 um2
2026-12-25  44 lp proof under load          proof, load        .          .          .          .                   .      .
2026-12-25  44 metal base extraction        base paths         .          .          .          .                   .      .
2026-12-25  45 scan test, wide, first       scan, 93.54%       .          .          .          .                   .      .
2026-12-25  46 scan test, 1.0, memory       scan, 98.74%       .          .          .          .                   .      .
2026-12-25  46 scan test, wide, memory      scan, 98.92%       .          .          .          .                   .      .
2026-12-25  47 release 1.7, scan 1.0        scan, 98.78%       .          .          .          .                   .      .
2026-12-25  47 release 1.7, scan wide       scan, 98.91%       .          .          .          .                   .      .
2026-12-25  47 release 1.7, lp_metal        release bars       +63.9 ps   0          +13.0 ps   .                   0      25,824 um2
2026-12-25  48 scan, other seven            scan, 98.68% min   .          .          .          .                   .      .
==========  ==============================  =================  =========  =========  =========  ==================  =====  ==============

Area is the cell and macro area (macros 12,734 um2). Rows marked 1g2 are
the speed grade at 833 ps; their slacks are the flow's final report for
run 15's tries A to D and run 19's try A, and the sign-off's otherwise.
Rows marked ECO are the child counts laid into the released layouts.
Run 21's layout equals run 18's but for the count registers' names; its
sign-off failed on the bench's case folder and the frozen check's names,
both mended before run 23. Rows marked compact are the derivative in its
own outline; run 25's try A gives the flow's final report, whose hold
figure times the written constraints of the final step (run 25).
Rows marked lp are the power-recovery derivative: run 29's first try
stopped in the tree step, since no macro clock tap found its lead, and
run 28's area column gives the workload power that it broke down.
Rows marked lp_spare and lp_metal are the spare-cell base and its metal
revision 1; the ECO stage rows give the flow's final report, which
times the base's layout and the patch alike, and run 35's first sign-off
failed on the unproved term and was stopped before its figures were
kept.
Rows marked wide are the wide-bank derivative: runs 38 and 39 give
placement slack after setup repair and the area reported there, run 41's
sign-off passed while the project's clock report failed on three staging
macros, run 42's first try was stopped at the tree, and run 43's first attempt
passed the sign-off but failed the netlist simulations' model list. Run 37 gives the
metal revision's checks run with ``--only``. Rows 45 to 48 marked scan
give the stuck-at test coverage of the collapsed faults of their
run's last generation; run 46's figures rest on a fault simulator bug
that its forced faults showed, and the release run's stand.

