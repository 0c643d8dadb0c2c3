.. ----------------------------------------------------------------------
.. 43_release_1_6.rst
.. Release 1.6 from a clean checkout
.. ----------------------------------------------------------------------

=====================================
43 Release 1.6 from a clean checkout
=====================================

The release commit was cloned into a new folder beside the project's, so
that the sign-off's lock check applies, the limits were copied in from
the locked set (no file changed), the build folder was a new empty
folder and ``HOME`` an empty one. The released configurations were built
two at a time, then the wide-bank derivative and metal revision 1 were
signed off with the release bars one after the other, and ``.ci/run``
ran last. The times below are from the run's own log.

1 First attempt
===============

The first attempt, on commit fc21f30, rebuilt every layout as in the
table below and ended the wide-bank derivative's sign-off **SIGNOFF
PASS** with ``--release`` (31 passed, lock and record included), but two
of the project's own checks failed: the scan shift and the four-state
reset simulations of its netlist found no model for the 256x128 macro,
since they read the frozen bench's model list. The same had happened,
unnoticed, in run 41. While the run went on, the machine's disk filled
with the development builds beside it, so metal revision 1's sign-off
and ``.ci/run`` stopped on the first write (``No space left on device``).
The netlist simulations now take the derivative's own model list
(commit b8cbab4), the development builds were cleared, and the release
was run again from the start on that commit.

2 Routed layouts
================

The routed DEFs of the second attempt are given in the following table
with their sha256 prefixes; the first attempt gave the same.

============================  ==========================  =========================  =======
Configuration                 ``make final`` options      DEF                        Time
============================  ==========================  =========================  =======
``kenitra_bvh``               none                        e32c8da9, as runs 23, 36   171 s
``kenitra_bvh_compact``       ``VARIANT=compact``         19c938bd, as runs 27, 36   225 s
``kenitra_bvh_1g2``           ``GRADE=1g2``               d8c1515c, as runs 23, 36   225 s
``kenitra_bvh_lp``            ``VARIANT=lp``              76940311, as runs 31, 36   257 s
``kenitra_bvh_counts``        ``ECO=counts``              fe1dd0ca, as runs 23, 36   121 s
``kenitra_bvh_1g2_counts``    ``GRADE=1g2 ECO=counts``    6d2ed72b, as runs 23, 36   124 s
``kenitra_bvh_lp_spare``      ``VARIANT=lp_spare``        62acd2c1, as runs 33, 36   215 s
``kenitra_bvh_wide``          ``VARIANT=wide``            f31483d9, as run 42        254 s
``kenitra_bvh_lp_metal``      ``VARIANT=lp_spare``        048eee4a, as run 37        106 s
                              ``ECO=metal``
============================  ==========================  =========================  =======

The seven released DEFs other than metal revision 1's are byte-identical
to the runs that signed them off, so they keep their sign-offs. Metal
revision 1's new DEF, laid within its plan of M1 to M3 (run 37), is
signed off below. The wide-bank derivative's GDS equals run 42's byte for
byte.

3 Sign-off
==========

``make VARIANT=wide signoff SIGNOFF_FLAGS=--release`` (2,441 s with the
extraction and views before it, the hand-off check and the own checks)
exited 0. The lock check applied and passed, and the committed hand-off
views equalled the fresh ones::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  faults       2 of 2 items passed, 210 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_wide: 31 passed; not applicable: frozen, antenna, levels

Every own check passed: the scan shift (``SCAN PASS: 16 chains, 19472
flops``), the four-state reset of the netlist, the clock report (every
macro at least 49.6 ps ahead of its channel registers at FF), the
threshold share (SLVT 0%), the layout checks on the placed and routed
design, the pin order against the abstract, the memory test map (14
macros), the falling-edge write, the routed netlist's proof against the
derivative's RTL and the hand-off model checks. Its figures are 66.74 mW
on the workload, setup +61.0 ps, hold +27.7, +25.0 and +13.6 ps at SS, TT
and FF, and 1.47% of drop, within 2% of run 41's recorded rows.

``make VARIANT=lp_spare ECO=metal signoff SIGNOFF_FLAGS=--release``
(1,973 s) ended the sign-off itself **SIGNOFF PASS**, with every layer
above the plan frozen and the cell goals met::

    PASS  frozen       17 of 17 items passed, 418 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_lp_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 35's within the recorded rows (setup +63.9 ps, hold
+13.0 ps at FF, 77.93 mW), with ``cells_removed`` 0, and ``make
metal-diff`` read 0 cells changed or added, 9 nets with new wiring and
five layers (M1, V1, M2, V2, M3). One own check failed: the patch's paths
on the base's side (``make eco-paths ECO_PATHS_SIDE=base``) read the
base's sign-off extraction, which this run had not made, since the base's
DEF kept its sign-off (``SS.spef is missing``). In the same checkout the
base was then extracted alone (``signoff run
signoff/kenitra_bvh_lp_spare.toml --only parasitics``) and the step
passed: the patch endpoint's setup goes from +210.3 ps on the base to
+133.6 ps on the revision at SS, and its hold from +44.5 to +60.3 ps at
FF, with the block's worst paths the base's (+63.4 ps, +12.2 ps). Every
other own check passed.

4 CI
====

``.ci/run`` ran twice on the release checkout. The first run, while the
base's extraction and path report ran beside it, ended ``67 passed, 1
failed``: the lp's proof against release 1.0 stopped because the
checker's first job reported one differing point and none of the list
that the step checks (``the whole design lists 0 of None differing
points``). Run alone on the same build, the step proved its 2,551
points. The second ``.ci/run``, with nothing beside it, ended ``68 passed,
0 failed`` in about 14 minutes, its ten new ``wide-*`` steps among them.
The whole release took from 00:58 to 03:04, the first attempt
(23:56 to 00:56) aside.
