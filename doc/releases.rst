.. ----------------------------------------------------------------------
.. releases.rst
.. Kenitra-BVH releases and their sign-off figures
.. ----------------------------------------------------------------------

============================
Kenitra-BVH release history
============================

Kenitra-BVH is one flat ASAP7 block, a BVH builder at 943 ps with 22 SRAM
macros, memory BIST and full scan. Every release is built from the same
RTL and scripts, and each later one leaves the released layouts as they
were. Releases are named by their commits. The repository carries no
tags, and a tag such as ``v1.1``, where one was made, is local to a
checkout. Figures marked (est.) rest on the memories' typical-only timing
views or on their stated power.

1 Releases
==========

The releases, their commits and the runs that signed them off are listed
in the following table.

=======  =======  ====================================================  =============
Release  Commit   Added                                                 Signed off in
=======  =======  ====================================================  =============
1.0      5c80ec8  ``kenitra_bvh`` at 943 ps                             run 13
1.1      cdb76ca  speed grade ``kenitra_bvh_1g2`` at 833 ps             run 17
1.2      080bf36  child counts as an ECO on both grades,                runs 18 to 20
                  ``kenitra_bvh_counts``, ``kenitra_bvh_1g2_counts``
1.2.1    e994039  the counts as patches, memory test faults             run 23
1.3      456ce1d  compact derivative ``kenitra_bvh_compact``            runs 26, 27
1.4      46cba53  power-recovery derivative ``kenitra_bvh_lp``          runs 30, 31
1.5      0102733  spare-cell base ``kenitra_bvh_lp_spare`` and its      runs 33, 35,
                  metal revision 1 ``kenitra_bvh_lp_metal``             36
1.6      b8cbab4  wide-bank derivative ``kenitra_bvh_wide``; metal      run 43
                  revision 1 on five masks
=======  =======  ====================================================  =============

2 Release 1.0
=============

Release 1.0 is commit 5c80ec8. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--record`` ended **SIGNOFF PASS** (28 checks
passed, none pending) with every own check passing, and ``signoff run
--release`` on the same layout ended **SIGNOFF PASS** (29 passed), in run
13 (``runs/13_release_1_0.rst``). The RTL was frozen at commit 5618bc7
and changed once since, for the equivalence proof (commit 206e367). Its
figures are given with the speed grade's in section 3.

3 Release 1.1
=============

Release 1.1 is commit cdb76ca and adds the speed grade 1g2 at 833 ps
(1.20 GHz) in the same outline and pin order (specification, section
Speed grade 1g2). From a clean checkout of it, with an empty build folder
and an empty ``HOME``, ``make signoff GRADE=1g2`` and ``make signoff``
both ended **SIGNOFF PASS** (29 checks passed each, none pending) with
every own check passing, and ``signoff run signoff/kenitra_bvh_1g2.toml
--release`` on the grade's layout ended **SIGNOFF PASS**, in run 17
(``runs/17_release_1_1.rst``). Release 1.0's routed DEF in that run is
byte-identical to run 13's, so its figures stand. Both grades are signed
off, and each meets every target in the table below.

The following table gives each target of the specification against its
measured figure, for release 1.0 in run 13 (commit 5c80ec8) and for the
speed grade in run 17 (commit cdb76ca). Run 23 (commit e994039) measured
the same figures on the same layouts. The grade's limits file is locked
like release 1.0's, and where the table gives one limit, both share it.

==============================  =====================  =============================  =============================  =======================
Target                          Limit, 1.0 and 1g2     1.0 at 943 ps, run 13          1g2 at 833 ps, run 17          Source
==============================  =====================  =============================  =============================  =======================
Setup, func and mbist, SS, OCV  >= 0                   +56.1 ps                       +40.2 ps                       sign-off slack
Hold, all modes, SS and FF      >= 0                   +4.4 ps (FF), +14.0 ps (SS)    +8.3 ps (FF), +31.2 ps (SS)    sign-off slack
Shift setup at 5 ns             >= 0                   +3.38 ns                       +3.32 ns                       sign-off slack
Port budgets, north, south      377, 470 ps;           met                            met                            sign-off slack
                                333, 415 ps
Port registers from mean clock  30 ps (plan)           15.2 ps (SS), 11.7 ps (FF)     12.5 ps (SS), 14.6 ps (FF)     ``clock-report``
Port skew (sign-off rule)       5% or 30 ps            18.1 ps                        18.4 ps                        sign-off clocks
Macro clock lead at FF          45 ps (plan)           48.2 ps or more (est.)         50.0 ps or more (est.)         ``clock-report``
Clock slew at registers (TT)    60 ps                  29.8 ps                        31.8 ps                        sign-off clocks
Job time, 2,048 uniform keys    4,600 cycles           4,361 cycles                   4,361 cycles                   bench ``workload``
Split decision                  40 cycles              32 cycles (worst of all runs)  32 cycles                      bench
Memory test                     6,000 cycles           2,568 cycles                   2,568 cycles                   bench ``mbist``
Memory test report              macro and address      22 of 22 macros, 4 fault       22 of 22 macros, 4 fault       bench ``mbist_fault``,
                                                       classes (run 22, e994039)      classes (run 22, e994039)      ``unit-mbist``
Static IR drop                  3% per rail            2.77% (est.)                   2.60% (est.)                   sign-off ir
SLVT share                      25% of cells           0%                             0%                             ``scripts/check_vt.py``
Scan chains                     16 within 5%           16, lengths within one flop    16, lengths within one flop    scan order file
Cells                           ceiling 100,000        63,687                         64,599                         sign-off size
Die area (outline goal)         49,381 um2             49,381 um2 (272.16 x 181.44)   49,381 um2 (272.16 x 181.44)   sign-off goals
Utilization                     52% at the floorplan   51.4% floorplan, 55.4% final   51.6% floorplan, 55.6% final   flow, sign-off
Signal layers                   M1 to M7               M2 to M7 used                  M2 to M7 used                  sign-off routing
DRC, LVS, router                clean                  0, matched, 0                  0, matched, 0                  sign-off
Coverage                        90% lines and          99.7% lines, 99.4% branches    99.7% lines, 99.4% branches    sign-off coverage
                                branches
Mutants                         85% and 70%            96.7% and 90%                  96.7% and 90%                  sign-off mutants
==============================  =====================  =============================  =============================  =======================

The planned size was corrected from about 50,000 to about 64,000 cells,
because every ASAP7 flip-flop has only an inverted output and about
11,000 inverters sit next to flip-flops (specification, section Planned
size). Power on the workload is 131.0 mW at the typical corner for 1.0
and 147.7 mW for the grade, 107.2 and 121.1 mW of it in the macros'
stated figures (est.). The clock reaches the flip-flops 360.8 ps after
``clk`` on average at SS for 1.0 (192.5 ps at FF), with 33.2 ps of skew,
and 308.7 ps for the grade (181.6 ps at FF), with 30.9 ps.

The grade differs from 1.0 in its netlist, synthesized at 833 ps, in LVT
clock tree buffers, more macro clock taps, M5 straps over the macros and
a larger hold margin on scan inputs (``runs/15_grade_tree_grid.rst``).
The integration notes describe the hand-off views of both. The
equivalence job proves the placed and the routed netlists equal to the
RTL with every unknown bit of the reference held to every value
(``runs/09_equivalence.rst``).

4 Release 1.2
=============

Release 1.2 is commit 080bf36. It adds each child's record count to the
node (node format revision 0x02) as a functional ECO on the released
layouts of both grades: ``make signoff ECO=counts`` and ``make signoff
GRADE=1g2 ECO=counts`` rebuild the released layout, apply the count
change to a copy of the sources, lay the netlist patch into the layout
and sign the revision off. From a clean checkout of it, with an empty
build folder and an empty ``HOME``, ``make final`` and ``make GRADE=1g2
final`` rebuilt releases 1.0 and 1.1 to routed DEFs byte-identical to
runs 13 and 17. Both ECO sign-offs ended **SIGNOFF PASS** (30 checks
passed each, the frozen-layout check and the record included, none
pending) with every own check passing, and ``signoff run --release``
ended **SIGNOFF PASS** on both revisions, in run 20
(``runs/20_release_1_2.rst``). The revisions' routed DEFs equal those of
runs 18 and 19 (``runs/18_eco_counts_1g0.rst``,
``runs/19_eco_counts_1g2.rst``).

The following table gives the targets of the two revisions against their
figures from runs 18 and 19 (commits d8a02df and 82ca480), which runs 20
(commit 080bf36) and 23 (commit e994039, the layouts with the registers
renamed) reproduced. Each is signed off against its grade's locked
limits, which are those of section 3. The frozen-layout check and its
figures are the revisions' own targets, in their sign-off
configurations.

==============================  =============================  =============================  =======================
Target                          1.2 at 943 ps, run 18          1.2 1g2 at 833 ps, run 19      Source
==============================  =============================  =============================  =======================
Setup, func and mbist, SS, OCV  +56.3 ps                       +40.2 ps                       sign-off slack
Hold, all modes, SS and FF      +4.4 ps (FF), +14.1 ps (SS)    +8.3 ps (FF), +30.3 ps (SS)    sign-off slack
Shift setup at 5 ns             +3.37 ns                       +3.32 ns                       sign-off slack
Paths through the patch         +99.7 ps setup, +10.0 ps hold  +50.0 ps setup, +14.3 ps hold  ``make eco-paths``
Job, split, memory test         4,361, 32, 2,568 cycles        4,361, 32, 2,568 cycles        bench
Static IR drop                  2.77% (est.)                   2.60% (est.)                   sign-off ir
SLVT share                      0%                             0%                             ``scripts/check_vt.py``
Scan chains                     16, 1,226 to 1,234 flops       16, 1,226 to 1,234 flops       scan order file
Cells                           64,330                         65,270                         sign-off size
Die area (outline goal)         49,381 um2, unchanged          49,381 um2, unchanged          sign-off goals
DRC, LVS, router                0, matched, 0                  0, matched, 0                  sign-off
Frozen: placement, pins, pin    no change beyond the listed    no change beyond the listed    sign-off frozen
order, outline, clock tree,     sinks and removed cells        sinks and removed cells
M8 and M9
Cells added, removed, resized,  492, 9, 0, 0                   506, 9, 0, 0                   sign-off frozen
moved
Nets rerouted                   791                            830                            sign-off frozen
==============================  =============================  =============================  =======================

Both revisions are signed off against their grades' limits. What changed
for the top is given in the integration notes, section Child counts
(release 1.2).

5 Release 1.2.1
===============

Release 1.2.1 is commit e994039. It holds the count change as patches in
``eco/counts/`` on a copy of release 1.1's sources, and tests the memory
BIST with stuck-at, transition, coupling and address decoder faults in
all 22 macros (``runs/22_memory_test_faults.rst``). From a clean checkout
of it, with an empty build folder and an empty ``HOME``, all four
configurations (``kenitra_bvh``, ``kenitra_bvh_1g2``,
``kenitra_bvh_counts``, ``kenitra_bvh_1g2_counts``) were built and signed
off with ``make signoff SIGNOFF_FLAGS=--release``. Each sign-off ended
**SIGNOFF PASS** with the release bars (29 checks passed for the released
layouts, 30 for the ECO revisions with the frozen-layout check, none
pending, the record matching) and every own check passed, in run 23
(``runs/23_release_1_2_1.rst``).

Releases 1.0's and 1.1's routed DEFs are byte-identical to runs 13 and
17. The ECO revisions' DEFs differ from runs 18 and 19 only in the names
of the count registers, which lost their generate-block prefixes
(``runs/21_eco_as_patches.rst``), and every recorded figure is
unchanged, so the tables of sections 3 and 4 stand with their runs. All
four are signed off against their grades' limits.

The sources in ``rtl/``, ``tb/``, ``tests/`` and ``model/`` are those of
release 1.1 with the memory test's fault models and tests added, so
``make signoff`` and ``make signoff GRADE=1g2`` rebuild the released
layouts unchanged. Release 1.2 held the count change in the sources
behind a parameter. It is now three patches in ``eco/counts/`` (RTL,
then bench, model and case generator, then the cases that only revision
0x02 needs), which ``make ECO=counts`` applies without fuzz to a copy of
the sources in the ECO's build folder, and a patch that does not apply
stops the build. Synthesis, the equivalence reference and the counts
configurations' bench, coverage and mutants read that copy. The netlist
patch is computed by ``scripts/eco_patch.py`` from the two netlists and
laid in by the ECO stage ``flow/eco.tcl``, which starts from the saved
released database. Without the parameter the count registers lost their
generate-block prefixes, and the ECO layouts of run 21 equal those of
runs 18 and 19 line for line once those names are mapped. No cell, wire
or via moved.

6 Release 1.3
=============

Release 1.3 is commit 456ce1d. It adds the compact derivative
``kenitra_bvh_compact`` (specification, section Compact derivative), the
same netlist (3ec7784f) and function as release 1.0 in the largest 3:2
die in grid steps within 40,000 um2. It has its own floorplan, denser M5
straps over the macros, scan chains that keep each clock branch together
and a last hold repair on the routed, extracted wires
(``runs/24_compact_floorplan.rst``, ``runs/25_compact_grid_hold.rst``).
``make signoff VARIANT=compact`` lays release 1.0's netlist into the
compact outline and signs it off in ``build/compact``.

Its whole sign-off in run 26 (``runs/26_compact_signoff.rst``), on the
build inputs of commit b2c9d15, ended **SIGNOFF PASS** (28 checks passed,
none pending) with every own check passing, and wrote its rows of
``runs/signoff.csv``. From a clean checkout of release 1.3, with an empty
build folder and an empty ``HOME``, ``make VARIANT=compact signoff
SIGNOFF_FLAGS=--release`` ended **SIGNOFF PASS** with the release bars
(29 checks passed, none pending, the record matching), and every own
check and the model check of the views passed. The derivative's routed
DEF came out byte-identical to run 26's, the four released
configurations rebuilt to routed DEFs byte-identical to run 23's, and
``.ci/run`` ended ``34 passed, 0 failed``, in run 27
(``runs/27_release_1_3.rst``). The derivative is signed off against its
own limits, and releases 1.0 to 1.2.1 keep their sign-offs.

The following table gives the compact derivative beside release 1.0.
Release 1.0's figures are from run 13 (commit 5c80ec8), which run 23
(commit e994039) reproduced, and the derivative's from run 26 (build
inputs of commit b2c9d15), which run 27 (commit 456ce1d) reproduced.
Where the two configurations' limits differ, both are given. Utilization
is the project's measure (``scripts/check_layout.py``): cells and macros,
with taps, fill and decap left out, over the core's rows as the
floorplan lays them, before the macros cut them.

==============================  ======================  =============================  =============================  =======================
Figure                          Limit, 1.0; compact     1.0 at 943 ps, run 13          1.3 compact, run 26            Source
==============================  ======================  =============================  =============================  =======================
Die area (outline goal)         49,381; 40,000 um2      49,381 um2 (272.16 x 181.44)   39,366 um2 (243.00 x 162.00)   sign-off goals
Utilization, floorplan, final   52% at the floorplan;   51.3%, 55.0%                   64.6%, 68.0%                   ``check-layout``
                                under 70%
Cells, synthesized and placed   ceiling 100,000         63,687, 84,259                 63,687, 76,558                 sign-off size, placement
Standard cell area              .                       13,360 um2                     12,855 um2                     sign-off placement
Hold buffers                    .                       11,264 (879 um2)               5,360 (415 um2), 444 of them   routed DEF
                                                                                       after routing
Wire length, routed             .                       674,651 um                     676,837 um                     sign-off routing
Power on the workload, TT       .                       131.0 mW (est.)                130.7 mW (est.)                sign-off power
Setup, func and mbist, SS, OCV  >= 0                    +56.1 ps                       +70.6 ps                       sign-off slack
Shift setup at 5 ns             >= 0                    +3.38 ns                       +3.63 ns                       sign-off slack
Hold, SS, TT and FF, all modes  >= 0; >= +10 ps         +14.0, +11.6, +4.4 ps          +28.1, +22.4, +14.5 ps         sign-off slack, goals
Static IR drop, VDD and VSS     3% per rail             2.77%, 2.74% (est.)            2.58%, 2.76% (est.)            sign-off ir
Mean clock insertion, SS, FF    .                       360.8, 192.5 ps                408.8, 214.3 ps                sign-off clocks
Clock skew, port skew           port 5% or 30 ps        33.2 ps, 18.1 ps               31.9 ps, 18.9 ps               sign-off clocks
Scan chains                     16 within 5%            16, 1,226 to 1,227 flops       16, 1,226 to 1,227 flops       scan order file
Links between clock branches    .                       10,737                         560                            ``check-layout``
SLVT share                      25% of cells            0%                             0%                             ``scripts/check_vt.py``
Job, split, memory test         4,600, 40, 6,000        4,361, 32, 2,568 cycles        4,361, 32, 2,568 cycles        bench
DRC, LVS, router                clean                   0, matched, 0                  0, matched, 0                  sign-off
==============================  ======================  =============================  =============================  =======================

The derivative gives up no target of release 1.0. Its standard cells
take 505 um2 less, since fewer than half as many hold buffers are needed
with the chains kept within clock branches, and its wires are 0.3%
longer. The clock reaches the flip-flops 48 ps later at SS, which the
top's tree must allow for (integration notes, section Compact derivative
(release 1.3)).

7 Release 1.4
=============

Release 1.4 is commit 46cba53. It adds the power-recovery derivative
``kenitra_bvh_lp`` (specification, section Power-recovery derivative),
release 1.0's function in the compact outline. Release 1.3's power was
broken down in run 28 (``runs/28_power_breakdown.rst``). The kit's macro
views charge their clock energy at every edge whatever the enables hold,
and the macros' clock pins drew 80.1 mW of 130.7 mW. The derivative
gates each macro's clock by its access enable, the collars' read
registers by their load enable, and the queue's write registers, which
loaded every cycle, by the write. The patch stands in
``variant/lp/1_rtl.patch``, so the RTL in ``rtl/`` and every released
netlist are unchanged. ``make signoff VARIANT=lp`` applies it to a copy
of the RTL, synthesizes the copy into its own folder, lays it into the
compact outline and signs it off in ``build/lp``.

Its first layout met every target (``runs/29_lp_first_layout.rst``), and
its whole sign-off in run 30 (``runs/30_lp_signoff.rst``), on the build
inputs of commit 1444610, ended **SIGNOFF PASS** (28 checks passed, none
pending) at 77.8 mW against the goal of 117.6 mW, with every own check
passing, and wrote its rows of ``runs/signoff.csv``. The clock gate test
passes with each of its six wrong-enable runs caught, and the proof
against release 1.0's RTL passes on every point but the 170 macro pins
that differ by design, which it lists.

From a clean checkout of release 1.4, with an empty build folder and an
empty ``HOME``, ``make final`` and ``make VARIANT=compact final`` ran
side by side to their end on the one synthesis folder that both use.
The five released configurations rebuilt to routed DEFs byte-identical
to runs 23 and 27 (e32c8da9, d8c1515c, fe1dd0ca, 6d2ed72b, 19c938bd). ``make
VARIANT=lp signoff SIGNOFF_FLAGS=--release`` ended **SIGNOFF PASS** with
the release bars (28 checks passed, none pending, the record matching)
and every own check, on a routed DEF byte-identical to run 30's, and
``.ci/run`` ended ``46 passed, 0 failed``, in run 31
(``runs/31_release_1_4.rst``). The derivative is signed off against its
own limits, the power goal included, and releases 1.0 to 1.3 keep their
sign-offs. Its limits file, ``signoff/kenitra_bvh_lp.limits.toml``, is
the compact derivative's locked file with the header changed and the
power goal added. It is not yet among the locked files, so the sign-off
judges it as the configuration's own.

The following table gives the power-recovery derivative beside releases
1.3 and 1.0. Release 1.0's figures are from run 13 (commit 5c80ec8), and
release 1.3's from run 26 (build inputs of commit b2c9d15, reproduced by
run 27 at commit 456ce1d) with the power breakdown of run 27's sign-off
(run 28). Release 1.4's are from run 30 (build inputs of commit
1444610). Release 1.0's power was not broken down. The derivative's
limits are release 1.3's with the power goal added, and power is at TT
on the workload.

==============================  ===================  ===========================  ===========================  ===========================
Figure                          Limit, 1.3; 1.4      1.0 at 943 ps, run 13        1.3 compact, runs 26, 28     1.4 lp, run 30
==============================  ===================  ===========================  ===========================  ===========================
Power on the workload           .; 117.6 mW          131.0 mW (est.)              130.7 mW (est.)              77.8 mW (est.)
Macros, Liberty and fixed       .                    107.2 mW                     83.1 and 24.0 mW             32.3 and 24.0 mW
figure
Macro clock pins                .                    .                            80.1 mW                      29.3 mW
Flip-flops (clock pins, est.)   .                    .                            11.3 mW (8.1 mW)             10.1 mW (6.8 mW)
Clock tree buffers, gates       .                    .                            6.08 mW, 0.06 mW             5.16 mW, 0.30 mW
Other cells, hold buffers       .                    .                            5.59 mW, 0.58 mW             5.14 mW, 0.86 mW
Leakage (macros)                .                    .                            2.86 mW (2.84 mW)            2.86 mW (2.84 mW)
Cells, synthesized and placed   ceiling 100,000      63,687, 84,259               63,687, 76,558               62,488, 76,670
Standard cell area              .                    13,360 um2                   12,855 um2                   12,815 um2
Hold buffers                    .                    11,264 (879 um2)             5,360 (415 um2)              5,898 (469 um2)
Clock tree buffers, gates       .                    .                            1,307, 120                   1,414, 172
(with macro taps)
Mean clock insertion, SS, FF    .                    360.8, 192.5 ps              408.8, 214.3 ps              405.6, 215.0 ps
Setup, func and mbist, SS, OCV  >= 0                 +56.1 ps                     +70.6 ps                     +54.9 ps
Hold, SS, TT and FF, all modes  >= +10 ps            +14.0, +11.6, +4.4 ps        +28.1, +22.4, +14.5 ps       +26.3, +24.8, +14.5 ps
Static IR drop, VDD and VSS     3% per rail          2.77%, 2.74% (est.)          2.58%, 2.76% (est.)          1.38%, 1.49% (est.)
Utilization, floorplan, final   under 70%            51.3%, 55.0%                 64.6%, 68.0%                 64.3%, 67.9%
SLVT and LVT share of cells     25%; .               0%, 12.1%                    0%, 14.6%                    0%, 14.6%
Die area                        40,000 um2           49,381 um2                   39,366 um2                   39,366 um2
Job, split, memory test         4,600, 40, 6,000     4,361, 32, 2,568 cycles      4,361, 32, 2,568 cycles      4,361, 32, 2,568 cycles
Coverage, mutants               90%; 85% and 70%     99.7%, 96.7% and 90%         99.7%, 96.7% and 90%         99.7%, 100% and 95%
DRC, LVS, router                clean                0, matched, 0                0, matched, 0                0, matched, 0
==============================  ===================  ===========================  ===========================  ===========================

The gain is almost all in the macros' clock pins (-50.9 mW, against
-50.9 mW expected). The newly gated registers gave -1.2 mW (-1.5 mW
expected) and the clock tree -0.7 mW (-0.7 mW expected), while the
layout took 538 more hold buffers (+0.28 mW). Leakage at TT is the
macros' alone, so no threshold swap was made. The derivative leaves the
top 1.51% of drop, against 0.24% for release 1.3 (integration notes,
section Power-recovery derivative (release 1.4)).

8 Release 1.5
=============

Release 1.5 is commit 0102733. It adds the spare-cell base
``kenitra_bvh_lp_spare``, the power-recovery derivative with 104 clusters
of spare cells fixed on a grid of 15 by 10 tiles and a ``REVISION``
register at 0x20 driven by pairs of tie cells, and its metal revision 1
``kenitra_bvh_lp_metal``, in which ``STATUS.DONE`` also clears on a write
of 1 and ``REVISION`` reads 1 (specification, section Spare cells and
metal revisions; interface, section Metal revisions). The change is
``variant/lp_spare/1_revision.patch`` for the base and ``eco/metal/`` for
the revision, on copies of the sources, so every released netlist and
layout is unchanged. The plan was reviewed before the base's layout
(design review, section 7).

The base's layout was the first tried (run 32). Its whole sign-off ended
**SIGNOFF PASS** (28 checks passed, run 33), at a cost of 1,456 spare and
tie cells (189.5 um2, 0.11 uW of leakage), 0.8 points of utilization and
0.09 mW of workload power. The revision reconnects three spares of one
cluster and one tie pair in the base's routed database, adds, moves and
resizes no cell, and changes M1 to M6 and V1 to V5 (run 34). Its whole
sign-off, with the base layers, pins, pin order, outline, clock tree and
M7 to M9 frozen, ended **SIGNOFF PASS** (29 checks passed, run 35).

From a clean checkout of release 1.5, with an empty build folder and an
empty ``HOME``, the six released configurations rebuilt to routed DEFs
byte-identical to runs 23, 27 and 31 (e32c8da9, d8c1515c, fe1dd0ca,
6d2ed72b, 19c938bd, 76940311), both new ones to the DEFs and GDS of runs
33 and 35, both ended **SIGNOFF PASS** with ``--release`` and every own
check, and ``.ci/run`` ended ``58 passed, 0 failed`` (run 36).

The figures of both are given in the following table.

==============================  ===================  ===========================  ===========================
Item                            Limit                Spare-cell base (run 33)     Metal revision 1 (run 35)
==============================  ===================  ===========================  ===========================
``REVISION``, ``DONE`` write    .                    0, ignored                   1, clears ``DONE``
Power on the workload, TT       117.6 mW             77.9 mW (est.)               77.9 mW (est.)
Cells, synthesized and placed   ceiling 100,000      62,546, 78,567               62,589, 78,567
Spare cells, share, clusters    1% at least          1,248, 1.59%, 104            1,245 free, 3 used
Worst register to a cluster     about 15 um          10.6 um                      10.6 um
Standard cell area              .                    13,090 um2                   13,090 um2
Hold buffers                    .                    6,947 (554 um2)              6,947 (554 um2)
Setup, func and mbist, SS, OCV  >= 0                 +63.9 ps                     +63.9 ps
Hold, SS, TT and FF, all modes  >= +10 ps            +25.0, +24.2, +13.0 ps       +25.0, +24.2, +13.0 ps
Static IR drop, VDD and VSS     3% per rail          1.39%, 1.49% (est.)          1.39%, 1.49% (est.)
Mean clock insertion, SS, FF    .                    374.5, 206.9 ps              374.5, 206.9 ps
Cells added, moved, resized     0 (revision)         .                            0, 0, 0
Layers changed                  M7 to M9 frozen      .                            M1 to M6, V1 to V5
Job, split, memory test         4,600, 40, 6,000     4,361, 32, 2,568 cycles      4,361, 32, 2,568 cycles
Coverage, mutants               90%; 85% and 70%     99.7%, 100% and 95%          99.7%, 100% and 95%
DRC, LVS, router                clean                0, matched, 0                0, matched, 0
==============================  ===================  ===========================  ===========================

9 Release 1.6
=============

Release 1.6 is commit b8cbab4. It adds the wide-bank derivative
``kenitra_bvh_wide``, the spare-cell base with each record bank on one
256x128 macro, so that the block holds 14 macros instead of 22 and half
the bank macros' clock edges (specification, section Wide-bank
derivative; interface, section Memory test). The change is
``variant/wide/`` on copies of the RTL, the bench and the cases, so every
released netlist is unchanged. Its plan was reviewed before the layout
(design review, section 8). Two floorplans were judged at global route,
and the bank row on the north edge was chosen (runs 38, 39). The first
layout's sign-off passed, while the project's clock report found three
staging macros under the 45 ps clock lead (runs 40, 41); their taps now
reach the root net (run 42). Metal revision 1 was laid again within its
plan of M1 to M3, which changes 5 masks instead of 11, with its new DEF
048eee4a (run 37).

From a clean checkout of release 1.6, placed so that the sign-off's lock
check applies, with an empty build folder and an empty ``HOME``, the seven released
configurations other than metal revision 1 rebuilt to routed DEFs
byte-identical to runs 23, 27, 31 and 36 (e32c8da9, d8c1515c, fe1dd0ca,
6d2ed72b, 19c938bd, 76940311, 62acd2c1), metal revision 1 to its new DEF
048eee4a, and the wide-bank derivative to f31483d9. The wide-bank
derivative ended **SIGNOFF PASS** with ``--release`` (31 checks, the lock
check and the committed views' rebuilt check among them) and every own
check, and metal revision 1 **SIGNOFF PASS** with ``--release`` (30
checks, 17 frozen items); its base-side path report passed once the base
had been extracted in the same checkout. ``.ci/run`` ended ``68 passed, 0 failed`` on its second run; its first, beside the base extraction, failed the lp's proof against release 1.0 once (run 43).
A first attempt on commit fc21f30 had failed the derivative's netlist
simulations, which read the frozen bench's model list, and then filled
the disk (run 43).

The wide-bank derivative's figures against the spare-cell base's are
given in the following table.

==============================  ===================  ===========================  ===========================
Item                            Limit                Spare-cell base (run 33)     Wide-bank (run 43)
==============================  ===================  ===========================  ===========================
Macros, memory test numbers     .                    22, 0 to 21                  14, 0 to 13
Power on the workload, TT       70.1 mW (wide)       77.9 mW (est.)               66.7 mW (est.)
of it in the macros' views      .                    32.3 mW                      22.0 mW
Leakage                         .                    2.86 mW                      1.83 mW
Cells, synthesized and placed   ceiling 100,000      62,546, 78,567               62,269, 77,883
Hold buffers                    .                    6,947                        7,006
Setup, func and mbist, SS, OCV  >= 0                 +63.9 ps                     +61.0 ps
Hold, SS, TT and FF, all modes  >= +10 ps            +25.0, +24.2, +13.0 ps       +27.7, +25.0, +13.6 ps
Static IR drop, worst rail      3% per rail          1.49% (est.)                 1.47% (est.)
Mean clock insertion, SS, FF    .                    374.5, 206.9 ps              411.9, 218.9 ps
Routed wire                     .                    676,155 um                   673,576 um
Job, split, memory test         4,600, 40, 6,000     4,361, 32, 2,568 cycles      4,361, 32, 2,568 cycles
Coverage, mutants               90%; 85% and 70%     99.7%, 100% and 95%          99.7%, 100% and 95%
DRC, LVS, router                clean                0, matched, 0                0, matched, 0
==============================  ===================  ===========================  ===========================

The power was worked out by class before the layout and measured on it,
as given in the following table (mW, from the power breakdown of each
sign-off).

=====================================  ===========  ========
Class                                  Expected     Measured
=====================================  ===========  ========
macros' views (clock pins, leakage)    -10.20       -10.28
flip-flops                             -0.05        -0.29
clock tree buffers and gates           -0.06        -0.76
hold buffers                           .            +0.19
other cells                            0.00         -0.04
total                                  -10.3        -11.19
=====================================  ===========  ========

The macros' share came within 0.1 mW of the estimate. The flip-flops lost
143 registers with the eight collars, and the tree, rebuilt on the new
floorplan, has 230 fewer buffers (1,159), which the estimate, counting
only the eight macro gates and taps, left out.


10 Release 1.7
==============

Release 1.7 is commit 7960c81. It adds the scan test: stuck-at patterns
for the routed netlists from the project's own pattern generator and
fault simulator (``tools/atpg``), their simulation on the routed netlist
and a cross-check of the detected faults (specification, section Scan
test; integration notes, section Scan test), with no layout changed. The
specification's section was reviewed before the first full generation
(design review, section 9). The first full run reached 93.54% on the
wide-bank derivative (run 45), and three attempts followed: memory
patterns over three pulses with the macros modelled, pseudo-random
chain test loads, and the unload of the memory patterns for the scan
enables stuck at 0 (run 46). The release also closes two findings of
release 1.6's review: the lp's proof against release 1.0 is bounded by
steps, since under load its time budget left no room to list the
differing points, and metal revision 1's base-side path report extracts
the base itself (run 44).

From a clean checkout of release 1.7, placed so that the sign-off's lock
check applies, with an empty build folder and an empty ``HOME``, the nine
released configurations rebuilt to routed DEFs byte-identical to their
runs (e32c8da9, d8c1515c, fe1dd0ca, 6d2ed72b, 19c938bd, 76940311,
62acd2c1, 048eee4a, f31483d9). ``make scan-test`` passed for release 1.0
and the wide-bank derivative, as given in the following table (run 47).

=================================  ==================  ====================  ====================
Item                               Target              Release 1.0           Wide-bank
=================================  ==================  ====================  ====================
Stuck-at test coverage, collapsed  98.0%               98.78%                98.91%
uncollapsed                        .                   97.83%                97.60%
Fault coverage, collapsed          .                   93.03%                92.33%
Faults, collapsed (uncollapsed)    .                   492,441 (664,084)     479,267 (627,298)
Patterns, of them three-pulse      .                   9,213, 875            9,245, 430
Tester time at 200 MHz             .                   56.6 ms               56.3 ms
Masked bits a pattern              .                   278 to 5,043          87 to 4,772
Sample in the netlist simulation   0 mismatches        222 patterns,         222 patterns,
                                                       4,076,979 bits, 0     4,049,413 bits, 0
Forced detected faults             all caught          200 of 200            200 of 200
Planted change                     harness fails       375 mismatches        152 mismatches
Generation, 7 threads              .                   24.6 min              20.5 min
=================================  ==================  ====================  ====================

Metal revision 1 ended **SIGNOFF PASS** with ``--release`` (30 checks,
17 frozen items) and every own check in the same checkout, whose build
folder held no sign-off of the base; its base-side path report made the
base's extraction itself. ``.ci/run`` ended ``69 passed, 0 failed``, the
pattern generator's tests among them. The whole release took 80 minutes
(run 47).
