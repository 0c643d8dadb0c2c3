.. ----------------------------------------------------------------------
.. 31_release_1_4.rst
.. Release 1.4 from a clean checkout
.. ----------------------------------------------------------------------

====================================
31 Release 1.4 from a clean checkout
====================================

Release 1.4 is commit 46cba53. It was cloned into a new folder, the
locked limits were copied in (``git status`` showed no change), the
build folder was a new empty folder and ``HOME`` an empty one. The steps
ran in the order given below, at eight threads each.

1 Two make calls side by side
=============================

``make final`` (release 1.0) and ``make VARIANT=compact final`` started
together on the empty build folder. Both reach ``build/synth``. The
compact call synthesized release 1.0's netlist under the lock; the other
waited on it and then found the netlist up to date::

    flock build/synth/synth.lock bash -o pipefail -c 'if test build/synth/kenitra_bvh.v -nt build/synth/stamp.sha; then ...
    synth: build/synth/kenitra_bvh.v is up to date

Both ran to the end with status 0, in 3 minutes 20 seconds for the pair.

2 Released layouts
==================

The released configurations were then built in turn (``make GRADE=1g2
final``, ``make ECO=counts final``, ``make GRADE=1g2 ECO=counts final``).
The following table gives the routed DEFs. All five are byte-identical
to those of runs 23 and 27, so every released configuration keeps its
sign-off.

==========================  ==============================  ==========
Configuration               Routed DEF, sha256              Run
==========================  ==============================  ==========
kenitra_bvh                 e32c8da9                        13, 23
kenitra_bvh_1g2             d8c1515c                        17, 23
kenitra_bvh_counts          fe1dd0ca                        21, 23
kenitra_bvh_1g2_counts      6d2ed72b                        21, 23
kenitra_bvh_compact         19c938bd                        26, 27
==========================  ==============================  ==========

3 Sign-off of the derivative
============================

``make VARIANT=lp signoff SIGNOFF_FLAGS=--release`` ended with status 0.
The sign-off ended::

    SIGNOFF PASS kenitra_bvh_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed

The lock check has nothing to compare in a checkout outside the
project's own folder; the limits had been copied in before the build.
The hand-off views, their model check in every mode at both corners and
every own check passed: scan shift through 16 chains, four-state reset,
clock report, threshold share, layout and pin checks, memory test map,
falling-edge write (-116.1 ps), the routed netlist's proof against the
lp RTL, the clock gate test with its six wrong-enable runs, the proof
against release 1.0's RTL with its 170 pins left out, and the hold
spread. The routed DEF (76940311) is byte-identical to run 30's, and so
are the views but for the date in the SPEF headers and the GDS, which
has the same size and differs in 1,236 bytes that were not traced
further; the DEF it is streamed from is the same. The surviving mutant
is again number 100 (section 1 of run 30).

4 Continuous integration
========================

``.ci/run`` on that checkout ended ``46 passed, 0 failed`` in about 7.5
minutes.
