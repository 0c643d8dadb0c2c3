.. ----------------------------------------------------------------------
.. 06_clean_signoff.rst
.. make signoff from a clean checkout of commit b6c4f4c
.. ----------------------------------------------------------------------

=====================================
06 make signoff from a clean checkout
=====================================

A fresh clone of commit b6c4f4c, with an empty build folder and an empty
``HOME``, ran ``make signoff``: synthesis, the layout flow to GDS, the
whole sign-off in ``func``, ``shift`` and ``mbist``, then the project's own
checks. It took 56 minutes (the layout about 10, the sign-off 49). The
clone stood in a folder with no locked limits beside it, so the command's
``lock`` check had nothing to compare and was not applicable; the
configuration includes the locked limits file, which this commit carries.

1 Verdict
=========

The sign-off command ended::

    SIGNOFF PASS kenitra_bvh: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The rebuilt layout equals that of runs 04 and 05: setup +44.0 ps, hold
+6.2 ps, IR drop 2.87%, DRC 0, LVS matched; ``record`` passed its 17
items within 2% of ``runs/signoff.csv``.

2 The project's own checks
==========================

Every own check passed except the clock report:

* scan shift simulation of the final netlist: ``SCAN PASS: 16 chains,
  19617 flops, 3778 shifts``;
* four-state reset simulation of the final netlist: ``RESET XCHECK PASS``;
* threshold voltages: SLVT 0.0% of cells (at most 25%);
* floorplan and layout checks on the placed DEF: all 24 passed;
* clock report: ``FAIL  slow: a port register is -33.9 ps from the mean``.

3 Diagnosis
===========

The clock report in ``make signoff`` read the tree's database with the
placement estimate (-33.9 to +22.9 ps), not the routed block, where the
extracted figures were -33.4 to +34.2 ps (run 04). Either way it is the
miss that ``signoff/pending`` held. The target now reads the final
database with the sign-off's parasitics (commit 16e1103), and the miss
itself is taken up in run 07.
