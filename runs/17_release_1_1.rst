.. ----------------------------------------------------------------------
.. 17_release_1_1.rst
.. Release 1.1: both grades from one clean checkout
.. ----------------------------------------------------------------------

=====================================================
17 Release 1.1: both grades from one clean checkout
=====================================================

Release 1.1 is commit cdb76ca. A fresh clone of it, beside the locked
limits, with an empty build folder (a link to a new folder outside the
checkout) and an empty ``HOME``, ran the following at 8 layout threads:

* ``make final`` and ``make GRADE=1g2 final`` side by side: synthesis to
  GDS for both, 3 minutes;
* ``make GRADE=1g2 signoff``: the grade's whole sign-off in ``func``,
  ``shift`` and ``mbist``, ``make handoff``, ``make handoff-check`` and
  every own check, 21 minutes;
* ``make signoff``: the same for release 1.0, 20 minutes;
* ``signoff run signoff/kenitra_bvh_1g2.toml --release`` on the grade's
  layout, 16 minutes.

Each sign-off ran alone. Both make targets ended with status 0, so every
own check passed.

1 Verdicts
==========

The three sign-offs ended::

    SIGNOFF PASS kenitra_bvh_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kenitra_bvh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The last line is the run with the release bars, whose mutants count the
bench alone (29 of 30 and 18 of 20 caught). ``record`` compared each
run's figures with ``runs/signoff.csv`` and found them equal.

The own checks printed the following.

=============================  ====================================  ====================================
Check                          1.0                                   1g2
=============================  ====================================  ====================================
abstract against routed DEF    pins and obstructions complete        pins and obstructions complete
scan order traced              16 chains, 19,617 flops               16 chains, 19,617 flops
model check, slow and fast     -71.3 to +5.0 ps, -36.6 to +5.0 ps    -57.4 to +5.0 ps, -33.8 to +5.0 ps
                               of the block (bounds met)             of the block (bounds met)
scan shift simulation          SCAN PASS, 3,778 shifts               SCAN PASS, 3,778 shifts
four-state reset, netlist      RESET XCHECK PASS                     RESET XCHECK PASS
clock report, extracted        every limit met                       every limit met
SLVT share                     0.0%                                  0.0%
layout, placed and routed      all checks passed                     all checks passed
pin order, routed and LEF      all checks passed                     all checks passed
memory test map                22 macros confirmed                   22 macros confirmed
falling-edge write, func,      -75.8 ps, -222.8 ps                   -77.0 ps, -233.7 ps
mbist (must fail)
routed equivalence             equivalent                            equivalent
=============================  ====================================  ====================================

2 Figures
=========

Release 1.0's routed DEF is byte-identical to run 13's (SHA-256 begins
e32c8da9), and every figure of its sign-off equals run 13's. The grade's
routed DEF is byte-identical to run 16's (d8c1515c), and every figure of
its two sign-offs equals run 16's, except the simulator's run time. The
main figures are given in the following table.

==================================  ======================  ======================
Figure                              1.0, 943 ps             1g2, 833 ps
==================================  ======================  ======================
Setup, func and mbist, SS           +56.1 ps                +40.2 ps
Hold, every mode, FF and SS         +4.4 ps, +14.0 ps       +8.3 ps, +31.2 ps
Shift setup, SS                     +3.38 ns                +3.32 ns
Static IR drop                      2.77% (est.)            2.60% (est.)
Power on the workload, TT           131.0 mW (est.)         147.7 mW (est.)
Synthesized cells                   63,687                  64,599
Cell area, utilization              13,360 um2, 55.4%       13,446 um2, 55.6%
DRC, router                         0, 0                    0, 0
==================================  ======================  ======================

3 Model ranges
==============

The integration notes give each model's hold and clock to output ranges,
read from this run's views. For 1.0, the figures that the notes gave
before for run 12's views (193 to 322 ps of hold at SS, 117 to 172 ps at
FF) could not be reproduced from this run's views, whose layout and
extraction are the same, by reading the largest entry of each input's
hold tables, which gives 227 to 330 ps and 127 to 181 ps. The clock to
output range moved less, from 429 to 608 ps to 428 to 611 ps at SS, by
reading the first entry of every delay table. The notes now
give the figures of that reading, and say how they were read.

4 Not checked
=============

The release bars were run on the grade's layout only; 1.0 passed them in
run 13 with the same layout. ``make ci`` was run separately on the
development checkout.
