.. ----------------------------------------------------------------------
.. 05_signoff_record.rst
.. Second whole sign-off, recording its figures
.. ----------------------------------------------------------------------

===================================
05 Second whole sign-off, recorded
===================================

The layout of run 04 was signed off again with ``--record``, after the
``structure`` allow list (the format's reserved bits) went into the
configuration. It took 47 minutes. The run ended::

    SIGNOFF FAIL kenitra_bvh (not signed off): 28 passed; failed: record
    fail pending/*: nothing fails under the pending row kenitra_bvh:record: remove the row
    note: 15 figures were written to runs/signoff.csv, not compared

Every check of the command passed in all three modes except ``record``,
whose only failure is the pending row that had stood for it: the run wrote
``runs/signoff.csv`` and so no longer failed under that row. The row was
removed and the figures file committed. The figures equal those of run 04
(setup +44.0 ps, hold +6.2 ps, IR drop 2.87%, 130.9 mW).

A run of ``--only record`` cannot stand in for the whole run, because it
computes no figures (``error run: the checks that ran gave no figure``). The
next whole run is therefore the first one that can give SIGNOFF PASS; it has
not been made.
