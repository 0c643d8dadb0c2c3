.. ----------------------------------------------------------------------
.. 20_release_1_2.rst
.. Release 1.2: both ECO revisions from one clean checkout
.. ----------------------------------------------------------------------

==========================================================
20 Release 1.2: both ECO revisions from one clean checkout
==========================================================

Release 1.2 is commit 080bf36. A fresh clone of it, beside the locked
limits, with an empty build folder (a link to a new folder outside the
checkout) and an empty ``HOME``, ran the following at 8 layout threads:

* ``make final`` and ``make GRADE=1g2 final`` side by side: releases 1.0
  and 1.1 from synthesis to GDS, 4 minutes;
* ``make signoff ECO=counts``: the patch and ECO stage on release 1.0's
  database, the whole sign-off of ``kenitra_bvh_counts`` in ``func``,
  ``shift`` and ``mbist``, ``make handoff``, ``make handoff-check`` and
  every own check, 31 minutes;
* ``make signoff GRADE=1g2 ECO=counts``: the same for
  ``kenitra_bvh_1g2_counts`` on release 1.1's database, 24 minutes;
* ``signoff run signoff/kenitra_bvh_counts.toml --release`` and ``signoff
  run signoff/kenitra_bvh_1g2_counts.toml --release`` on the two ECO
  layouts, 23 and 21 minutes.

Each sign-off ran alone. Both make targets ended with status 0, so every
own check passed.

1 Released layouts
==================

The routed DEFs of releases 1.0 and 1.1 came out byte-identical to runs 13
and 17, so those releases stand unchanged in this checkout::

    e32c8da9fc25b275f703d69861643ba6e48d1fc641767c446d6646ee81a097a9  build/flow/final/kenitra_bvh.def
    d8c1515cb35f3abe4ad6400e4914f15edd2df4e2cd0a6201585e6aff0a31e843  build/1g2/flow/final/kenitra_bvh.def

Their synthesized netlists, with ``NODE_COUNTS`` at its default of 0,
are those of releases 1.0 and 1.1 byte for byte::

    3ec7784fd4fb2de6385bf6ef9df7749846f27afd25b6ee5e705a4a01b1fe9bef  build/synth/kenitra_bvh.v
    5959324d3836c577336660db5609596d7d308d9d9084e8ebe9e2b614f2bad19d  build/1g2/synth/kenitra_bvh.v

The ECO revisions' routed DEFs came out byte-identical to runs 18 and 19::

    515e0eec0c5df9f385e2b7b2d1c1cdaedf35303e9329cf2aa1aadfaebed1a49d  build/eco_counts/flow/final/kenitra_bvh.def
    f82172229118f93a2092fe6f4cd54d31f8e760a572165db068d0e14a71a3dd1c  build/1g2/eco_counts/flow/final/kenitra_bvh.def

2 Verdicts
==========

The two make targets' sign-offs, then the two runs with the release bars,
ended::

    PASS  frozen       8 of 8 items passed, 420 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_counts: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 366 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_1g2_counts: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_counts: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_1g2_counts: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared each run's figures with ``runs/signoff.csv``, which
runs 18 and 19 wrote, and found them equal. The release bars count the
bench's mutants alone: 29 of 30 and 18 of 20 caught on both revisions,
with the survivors 17, 94 and 101 of release 1.0 (README, section 2).

The own checks printed the following.

=============================  ====================================  ====================================
Check                          1.2 at 943 ps                         1.2 1g2 at 833 ps
=============================  ====================================  ====================================
abstract against routed DEF    pins and obstructions complete        pins and obstructions complete
scan order traced              16 chains, 19,727 flops               16 chains, 19,727 flops
model check, slow and fast     -66.3 to +5.0 ps, -34.8 to +5.0 ps    -58.5 to +5.0 ps, -31.9 to +5.0 ps
scan shift simulation          SCAN PASS, 3,799 shifts               SCAN PASS, 3,799 shifts
four-state reset, netlist      RESET XCHECK PASS                     RESET XCHECK PASS
clock report, extracted        every limit met                       every limit met
SLVT share                     0.0%                                  0.0%
layout, placed and routed      all checks passed                     all checks passed
pin order, routed and LEF      all checks passed                     all checks passed
memory test map                22 macros confirmed                   22 macros confirmed
falling-edge write, func,      -76.4 ps, -222.9 ps                   -80.5 ps, -234.5 ps
mbist (must fail)
routed equivalence             equivalent                            equivalent
paths through the patch        +99.7 ps setup, +10.0 ps hold         +50.0 ps setup, +14.3 ps hold
=============================  ====================================  ====================================

3 Figures
=========

Every figure of the two sign-offs equals runs 18 and 19, as ``record``
shows, so the tables of those runs and the README's stand for release 1.2.
