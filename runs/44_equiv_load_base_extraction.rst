.. ----------------------------------------------------------------------
.. 44_equiv_load_base_extraction.rst
.. Proof against release 1.0 under load, base extraction of metal revision 1
.. ----------------------------------------------------------------------

============================================================================
44 Proof against release 1.0 under load, base extraction of metal revision 1
============================================================================

Two findings of the review of release 1.6 were worked in this run, on
copies of release 1.6's build (the power-recovery derivative's
synthesized netlist and stages, the spare-cell base and its metal
revision) in scratch folders.

Proof under load
----------------

In run 43 the power-recovery derivative's proof against release 1.0
(``equiv-release``) failed once while CI ran beside it, and listed none of
the points that differ by design. Two copies of the target were run on
one shared core, and one of them failed in the same way. The checker's
log of the whole-design job held its verdict but none of the diagnosis
lines that list the differing points, and its report had no diagnosis::

    [info] [eqcheck] Found difference for PO: u_bank0.u_ram_lo.u_macro.clk (index 0)
    [info] [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
    Derivative lp against release 1.0: FAIL
      the whole design lists 0 of None differing points

The job used 287 s of its 1,800 s budget and 1.35 GB of memory, and the
checker ran on one thread in the passing and the failing copies alike,
so neither the budget, memory nor threads were the cause. The checker
fits its listing of the differing points into the time that its search
leaves it: alone it listed them in five rounds in about 2.4 s, on the
loaded core in one round or none. A larger time budget did not change
that; a 2 GB memory budget gave the same failure at once.

The whole-design job is now bounded by the checker's step count as well
(``budget_steps: 1000000000`` in ``tools/tools.mk``). Its search then
takes 667 to 673 million steps alone or loaded and ends well inside its
time, and the listing has its room. The proof job keeps the time budget
alone, since under the step ceiling it ends undecided. Under the load of
the failing run both copies passed with all 170 points listed, the same
points as alone. The listing still has a time limit inside the checker,
so a much heavier load could cut it again; the target then fails with a
plain line. With ``EQUIV_WALL_S=5`` it failed as it must::

    the whole design ended with exit 2, not 1 (a difference): INCONCLUSIVE no answer within the budget: the wall budget ran out
    the whole design ended without listing its differing points (the report holds no diagnosis)

The following table gives the make target's wall time and the jobs'
times, read with ``/usr/bin/time -v``.

=================================  =========  =========  =========  ===========  ==============
Run                                make       whole      proof      peak memory  result
=================================  =========  =========  =========  ===========  ==============
before, alone                      1:46       85 s       18 s       1.39 GB      pass
before, two jobs on one core       6:08       287 s      77 s       1.32 GB      one of two fail
after, alone                       0:58       35 s       21 s       1.05 GB      pass
after, two jobs on one core        3:03       106 s      73 s       0.96 GB      both pass
=================================  =========  =========  =========  ===========  ==============

Base extraction of metal revision 1
-----------------------------------

``make VARIANT=lp_spare ECO=metal signoff`` timed the base's layout in
its base-side path report with the base's own whole sign-off's
extraction, which an empty build folder does not hold. The base is now
extracted by its sign-off configuration into a folder of its own
(``build/lp_spare/signoff-parasitics``) by a file rule on the base's
final database, and the report always reads it from there, since a whole
sign-off of the base is no target of make and could be older than the
database. In a copy of the build without the base's sign-off the report
made the extraction (4 min 10 s, 2.3 GB) and passed, with the five path
lines of release 1.6::

    PASS  parasitics   3 of 3 items passed, 235 s
    eco paths: func slow setup block +63.4 ps at u_split.cost_q[46]$_DFF_P_/D, patch +210.3 ps ...

A second call did not extract again; after the database was touched it
did. The release run (run 47) gives the command from an empty folder.
