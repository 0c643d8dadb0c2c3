.. ----------------------------------------------------------------------
.. 36_release_1_5.rst
.. Release 1.5 from a clean checkout
.. ----------------------------------------------------------------------

=====================================
36 Release 1.5 from a clean checkout
=====================================

Commit 0102733 was cloned into a new folder, the limits were copied in
from the locked set (no file changed), the build folder was a new empty
folder and ``HOME`` an empty one. The released configurations were built
two at a time, then the spare-cell base and its metal revision 1, then
both were signed off with the release bars one after the other, and
``.ci/run`` ran last. The times below are from the run's own log.

1 Routed layouts
================

The routed DEFs are given in the following table with their sha256
prefixes.

============================  ==========================  =========================  =======
Configuration                 ``make final`` options      DEF                        Time
============================  ==========================  =========================  =======
``kenitra_bvh``               none                        e32c8da9, as runs 23, 27   187 s
``kenitra_bvh_compact``       ``VARIANT=compact``         19c938bd, as run 27        199 s
``kenitra_bvh_1g2``           ``GRADE=1g2``               d8c1515c, as runs 23, 27   242 s
``kenitra_bvh_lp``            ``VARIANT=lp``              76940311, as runs 30, 31   218 s
``kenitra_bvh_counts``        ``ECO=counts``              fe1dd0ca, as runs 23, 27   115 s
``kenitra_bvh_1g2_counts``    ``GRADE=1g2 ECO=counts``    6d2ed72b, as runs 23, 27   107 s
``kenitra_bvh_lp_spare``      ``VARIANT=lp_spare``        62acd2c1, as run 33        201 s
``kenitra_bvh_lp_metal``      ``VARIANT=lp_spare``        fbf8d6b4, as run 35        105 s
                              ``ECO=metal``
============================  ==========================  =========================  =======

The six released DEFs are byte-identical to the runs that signed them
off, so they keep their sign-offs. The GDS of the spare-cell base and of
the revision are byte-identical to runs 33 and 35 as well, since every
GDS now carries fixed dates. Release 1.4's GDS had differed from run
30's in 1,236 bytes on a byte-identical DEF: all of them were the time
stamps that the GDS merge writes into the library and into each of the
205 structures (6 bytes each), the geometry being equal.

2 Sign-off
==========

``make VARIANT=lp_spare signoff SIGNOFF_FLAGS=--release`` (1,851 s with
hand-off, hand-off check and own checks) and ``make VARIANT=lp_spare
ECO=metal signoff SIGNOFF_FLAGS=--release`` (1,907 s) both exited 0::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_lp_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  frozen       11 of 11 items passed, 338 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kenitra_bvh_lp_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in a checkout outside the project
folder; the limits had been copied in from the locked set before. Every
own check passed on both: the layout check with the spare-cell plan, the
pin order, scan shift (16 chains, 19,617 flops), four-state reset, clock
report, memory test map, falling-edge write, routed proofs (and the
base's proof against the lp's RTL), hold spread (-4.4 ps at register
pins), the paths through the patch on both sides (+210.3 to +137.7 ps of
setup, +44.5 to +56.1 ps of hold at the endpoint) and the layer
difference. The hand-off views of the base equal those of run 33 byte
for byte but for the date line of the extraction files, and the
revision's timing models equal run 35's.

3 CI
====

``.ci/run`` on the same checkout ended ``58 passed, 0 failed`` in 653 s,
with the twelve new steps of the spare-cell base (its bench, synthesis,
placement, placed timing, supply, layout and pin checks, early sign-off
and both proofs) and of metal revision 1 (its patched sources, the
model's tests there, its bench and the register block's unit test). The
whole run took 88 minutes from the clone to the end of CI.
