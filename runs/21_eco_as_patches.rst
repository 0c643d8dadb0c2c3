.. ----------------------------------------------------------------------
.. 21_eco_as_patches.rst
.. Child counts rebuilt from patches on a copy of the sources
.. ----------------------------------------------------------------------

=============================================================
21 Child counts rebuilt from patches on a copy of the sources
=============================================================

Release 1.2 held the count change in the sources behind the parameter
``NODE_COUNTS``. The requirements keep the frozen design's sources as they
are and take any RTL or test change of an ECO as a patch that make applies
to a copy. The sources in ``rtl/``, ``tb/``, ``tests/`` and ``model/`` went
back to release 1.1's (commit cdb76ca, commit 9560968), and the change
became three patches under ``eco/counts/``.

1 Form
======

``make ECO=counts eco-sources`` copies the four folders to
``build/eco_counts/src`` (``build/1g2/eco_counts/src`` for the grade) and
applies ``1_rtl.patch``, ``2_bench.patch`` and ``3_cases.patch`` in that
order with no fuzz. Synthesis and the equivalence reference read the copy
through ``SOURCE_DIR``, and the design files of the two counts
configurations name the copy's RTL, bench, model and cases. The RTL patch
makes the change without a parameter, so the new registers lose their
generate-block prefixes (``u_emit.g_counts.counts`` is now
``u_emit.out_counts``). The bench runs from the project's root, so the
patched bench reads its cases from the folder given by ``+cases=``, which
every run of the counts configurations passes.

A stale patch stops the build. With a local edit of the ``ID`` value in
``rtl/bvh_regs.sv`` (reverted afterwards), the copy failed as follows and
the last good copy was kept::

    eco-sources: eco/counts/1_rtl.patch
    1 out of 1 hunk FAILED -- saving rejects to file rtl/bvh_regs.sv.rej
    eco-sources: eco/counts/1_rtl.patch does not apply to the frozen sources
    make: *** [Makefile:307: build/eco_counts/src.sha] Error 1

2 Layouts
=========

The patch script found the same changes as in runs 18 and 19 (266
changed endpoints, 416 new cells of which 110 registers, 46 layout sinks
moved, 110 new clock sinks). The routed DEFs differ from those of runs 18
and 19 only in names.

==============  ==============================  ==============================
Revision        Runs 18 and 19                  This run
==============  ==============================  ==============================
1.2 at 943 ps   515e0eec                        fe1dd0ca
1.2 at 833 ps   f8217222                        6d2ed72b
==============  ==============================  ==============================

Commit 080bf36 was checked out beside this one, with its own build folder,
and rebuilt both ECO revisions to DEFs byte-identical to runs 18 and 19.
With the five register prefixes of those DEFs renamed
(``u_emit.g_counts.counts``, ``u_emit.g_counts.skid_counts``,
``u_node_asm.g_wcounts.wcounts_q``, ``u_node_asm.g_out_counts.out_counts_q``
and ``u_node_asm.g_out_counts.skid_counts_q``), each holds exactly the
lines of the new DEF, 2,093,685 at 943 ps and 2,131,739 at 833 ps. Only
the order of some lines differs, where the new names sort elsewhere. The
renamed components are 117 in each, the 110 count registers and 7 tie
cells named after them. No cell, wire or via moved.

3 Sign-off
==========

A whole sign-off of the 943 ps revision on the new layout, before the
cases were read from the copy, ended::

    FAIL  bench        12 of 14 items passed, 133 s
    FAIL  frozen       6 of 8 items passed, 297 s
    PASS  slack        54 of 54 items passed, 320 s
    FAIL  gatesim      18 of 22 items passed, 914 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kenitra_bvh_counts (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, frozen

Runs ``small`` and ``generated`` stopped on ``case file missing:
tests/cases/n1_ones.memh``, since the patched bench still read the frozen
case folder; coverage and mutants failed on the same runs. ``frozen``
reported the 110 new clock sinks as changes, because its exceptions still
named the generate-block prefixes. The 15 figures that the run wrote
equal those of run 18 to the last digit, so ``runs/signoff.csv`` did not
change. The own checks passed, and ``make eco-paths`` read +56.4 ps of
setup and +4.3 ps of hold in the block and +99.7 ps and +10.0 ps through
the patch, as in run 18. The bench then took ``+cases=``, and the
exceptions the new names; run 23 signs off both revisions.
